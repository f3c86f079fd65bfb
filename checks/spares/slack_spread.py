#!/usr/bin/env python3
"""Spread of sign-off's setup slack at one corner, by clock and pin kind."""

import argparse
import statistics
import sys


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("sta_tsv", help="timing/MODE/CORNER/sta.tsv of a sign-off run")
    args = parser.parse_args()

    # read the sinks' clocks and the setup slack of every endpoint
    clock_of = {}
    slacks = []
    try:
        with open(args.sta_tsv) as stream:
            for line in stream:
                fields = line.rstrip("\n").split("\t")
                if fields[0] == "sink":
                    clock_of[fields[2].rsplit("/", 1)[0]] = fields[1]
                elif fields[0] == "slack" and fields[1] == "max":
                    slacks.append((fields[3], float(fields[4]) * 1000.0, fields[5]))
    except (OSError, IndexError, ValueError) as error:
        sys.exit(f"slack_spread: FAIL cannot read {args.sta_tsv}: {error}")
    if not slacks:
        sys.exit(f"slack_spread: FAIL no setup slack in {args.sta_tsv}")

    # group the endpoints
    groups = {}
    for port, slack, end in slacks:
        if port == "1":
            key = "output ports"
        else:
            inst, pin = end.rsplit("/", 1)
            clock = clock_of.get(inst)
            if clock is None:
                key = "clock gates" if pin == "ENA" else "SRAM pins"
            else:
                key = f"{clock} {'SI' if pin == 'SI' else 'D'}"
        groups.setdefault(key, []).append(slack)
    groups["all"] = [slack for _, slack, _ in slacks]

    # report each group's spread in ps
    for key, values in sorted(groups.items()):
        values.sort()
        count = len(values)
        quantile = lambda share: values[min(count - 1, int(share * count))]
        print(f"{key:13s} endpoints {count:6d} min {values[0]:8.1f} quarter {quantile(0.25):8.1f} "
              f"median {statistics.median(values):8.1f} three quarters {quantile(0.75):8.1f}")


if __name__ == "__main__":
    main()
