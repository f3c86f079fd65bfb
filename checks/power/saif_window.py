#!/usr/bin/env python3
"""Workload SAIF window"""

import argparse
import re
import sys

DURATION = re.compile(r"\(DURATION\s+(\d+)\)")
STATE_ZERO = re.compile(r"\(T0\s+(\d+)\)")
WINDOW_START = re.compile(r"^power: window start ([0-9.]+) ns", re.M)
WINDOW_END = re.compile(r"^power: window end ([0-9.]+) ns", re.M)
RUN_END = re.compile(r"^power: run end ([0-9.]+) ns", re.M)
TIMESCALE = re.compile(r"\(TIMESCALE\s+1\s*ps\)")
OPEN = re.compile(r"^\s*\((INSTANCE|NET|PORT)\b\s*(\S*)\s*$")
CLOSE = re.compile(r"^\s*\)\s*$")


def fail(text):
    print(f"power: FAIL {text}")
    sys.exit(1)


def read_time(pattern, log, what):
    found = pattern.findall(log)
    if len(found) != 1:
        fail(f"{len(found)} lines with the {what} in the run log, not one")
    return round(float(found[0]) * 1000.0)


def main():
    parser = argparse.ArgumentParser(description="Cut a SAIF file to the measured workload window.")
    parser.add_argument("--saif", required=True)
    parser.add_argument("--log", required=True, help="log of the run that wrote the SAIF file")
    parser.add_argument("--out", required=True)
    parser.add_argument("--instance", required=True, help="path of the design in the SAIF file, such as top/bench/dut")
    args = parser.parse_args()

    # read the window from the run log
    try:
        with open(args.log) as stream:
            log = stream.read()
    except OSError as error:
        fail(f"no run log {args.log} ({error.strerror})")
    if "BENCH PASS" not in log:
        fail(f"the workload run did not pass, see {args.log}")
    start = read_time(WINDOW_START, log, "window start")
    end = read_time(WINDOW_END, log, "window end")
    run_end = read_time(RUN_END, log, "run end")
    print(f"power: window {start / 1000.0:.1f} to {end / 1000.0:.1f} ns, run end {run_end / 1000.0:.1f} ns")

    try:
        stream = open(args.saif)
    except OSError as error:
        fail(f"no activity file {args.saif} ({error.strerror})")

    # Keep only the design's own subtree, as the one top instance, because the
    # timing tool takes a single top instance and the testbench comes first.
    # The simulator writes every net as 0 from time 0 up to the dump, so that
    # stretch comes off each net's T0 and off the duration. A net that is 1
    # when the dump starts keeps one toggle too many, which is negligible.
    wanted = args.instance.split("/")
    path = []
    nets = 0
    duration = None
    timescale_seen = False
    inside = False
    with stream, open(args.out, "w") as output:
        for line in stream:
            if duration is None:
                match = DURATION.search(line)
                if match:
                    if not timescale_seen:
                        fail(f"no time scale ahead of the duration in {args.saif}")
                    total = int(match.group(1))
                    duration = total - start
                    if abs(total - run_end) > 1 or duration <= 0:
                        fail(f"SAIF duration {total} ps does not end at the run end {run_end} ps")
                    output.write(f"(DURATION {duration})\n")
                    continue
                if line.startswith("(TIMESCALE"):
                    if not TIMESCALE.search(line):
                        fail(f"unexpected time scale in {args.saif}: {line.strip()}")
                    timescale_seen = True
                if not line.lstrip().startswith("(INSTANCE"):
                    output.write(line)
                    continue
            opening = OPEN.match(line)
            if opening:
                path.append(opening.group(2) if opening.group(1) == "INSTANCE" else None)
                if path == wanted:
                    inside = True
                    output.write(f" (INSTANCE {path[-1]}\n")
                    continue
            elif CLOSE.match(line):
                if not path:
                    output.write(line)
                    continue
                if path == wanted:
                    inside = False
                    output.write(" )\n")
                elif inside:
                    output.write(line)
                path.pop()
                continue
            if not inside:
                continue
            match = STATE_ZERO.search(line)
            if match:
                zero_time = int(match.group(1)) - start
                if zero_time < 0:
                    fail(f"a net is 1 before the window in {args.saif}: {line.strip()}")
                line = line.replace(match.group(0), f"(T0 {zero_time})", 1)
                nets += 1
            output.write(line)
    if duration is None or nets == 0:
        fail(f"no duration or no nets of {args.instance} in {args.saif}")
    print(f"power: {nets} nets of {args.instance} over {duration / 1000.0:.1f} ns written to {args.out}")


if __name__ == "__main__":
    main()
