#!/usr/bin/env python3
"""Reduce a probe log of run 029 to its tables.

Isolated blocks: cycles from the edge that takes a block's last beat to the
edge that raises res_valid, by the parity of that edge counted from the
core's release edge, and whether the block fetched its matrix. Steady runs:
cycles a block between first beats after the first four blocks, and the
number of fetches. Exits non-zero on a log that did not pass or that it
cannot read.
"""
import collections
import sys


def fail(text):
    sys.exit(f"reduce: {sys.argv[1]}: {text}")


def main():
    lines = open(sys.argv[1]).read().splitlines()
    if "BENCH PASS" not in lines:
        fail("no BENCH PASS line")
    release = None
    seg = None
    isolated = collections.defaultdict(collections.Counter)
    steady = []
    for line in lines:
        w = line.split()
        if len(w) >= 3 and w[0] == 'P' and w[2] == 'RELEASE':
            release = int(w[1])
        elif len(w) >= 2 and w[0] == 'M' and w[1] == 'BEGIN':
            if len(w) != 7:
                fail(f"unparsed line: {line}")
            seg = dict(label=w[2], size=int(w[3]), comp=int(w[4]), count=int(w[5]),
                       extra=int(w[6]), takes=[], recs=[], fetches=0, reads=[])
        elif len(w) >= 2 and w[0] == 'M' and w[1] == 'END':
            if seg is None:
                fail("END without BEGIN")
            if seg['label'] == 'steady':
                steady.append(seg)
            elif seg['label'] not in ('warm', 'skip'):
                if len(seg['recs']) != 1 or not seg['takes'] or not seg['reads'] or release is None:
                    fail(f"segment {seg['label']} has {len(seg['recs'])} records")
                last = seg['takes'][-1]
                parity = 'odd' if (last - release) % 2 else 'even'
                key = (seg['label'], seg['size'],
                       seg['count'] if seg['label'] in ('nofetch', 'fetch') else 1, parity,
                       'fetch' if seg['fetches'] else 'none')
                isolated[key][(seg['recs'][0] - last, seg['recs'][0] - seg['reads'][-1])] += 1
            seg = None
        elif seg is not None and w and w[0] == 'P':
            kind = w[2]
            if kind == 'TAKE':
                seg['takes'].append(int(w[1]))
            elif kind == 'REC':
                seg['recs'].append(int(w[1]))
            elif kind == 'FETCH':
                seg['fetches'] += 1
            elif kind == 'RD':
                seg['reads'].append(int(w[1]))
    if not isolated and not steady:
        fail("no segments")
    if isolated:
        print("block      size count parity fetch  latency:blocks (last read to record)")
        for key in sorted(isolated):
            label, size, count, parity, fetch = key
            figures = ' '.join(f"{lat}:{n} ({chain})" for (lat, chain), n in sorted(isolated[key].items()))
            print(f"{label:<10} {4 << size:>4} {count:>5} {parity:<6} {fetch:<6} {figures}")
    patterns = {0: 'one matrix', 1: 'two alternating', 2: 'two in pairs', 3: 'three in turn'}
    for s in steady:
        beats = (4 << s['size']) ** 2 // 8
        firsts = s['takes'][::beats][4:]
        recs = s['recs'][4:]
        if len(firsts) < 2 or len(recs) < 2:
            fail("steady run too short")
        per_input = (firsts[-1] - firsts[0]) / (len(firsts) - 1)
        per_record = (recs[-1] - recs[0]) / (len(recs) - 1)
        print(f"steady {4 << s['size']}x{4 << s['size']} {patterns[s['comp']]:<16} blocks {len(s['takes']) // beats:>3} "
              f"fetches {s['fetches']:>3} cycles a block {per_input:.2f} at the input, {per_record:.2f} at the records")


if __name__ == '__main__':
    main()
