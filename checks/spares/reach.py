#!/usr/bin/env python3
"""Which register inputs a spare group can serve within their own slack.

For every data input of a register, the distance to the nearest spare
group's tie cell is set against the slack that sign-off measured there, and
the slack that a detour of that length through a spare costs (detour.py's
losses, a NAND2xp5 spare behind a register unless told otherwise).
"""

import argparse
import bisect
import collections
import json
import re
import sys


def fail(text):
    sys.exit(f"reach: FAIL {text}")


def read_places(def_path):
    try:
        text = open(def_path).read()
    except OSError as error:
        fail(f"cannot read {def_path}: {error}")
    units = re.search(r"UNITS DISTANCE MICRONS (\d+)", text)
    start, end = text.find("\nCOMPONENTS "), text.find("END COMPONENTS")
    if not units or start < 0 or end < 0:
        fail(f"{def_path} has no units or components")
    scale = float(units.group(1))
    places = {}
    ties = []
    for match in re.finditer(r"- (\S+) (\S+) .*?\( (-?\d+) (-?\d+) \)", text[start:end]):
        name = match.group(1).replace("\\", "")
        place = (int(match.group(3)) / scale, int(match.group(4)) / scale)
        places[name] = place
        if re.fullmatch(r"spare_g\d+_tie", name):
            ties.append(place)
    if not ties:
        fail(f"{def_path} has no spare group")
    return places, ties


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("--def", dest="def_path", required=True)
    parser.add_argument("--sta-tsv", required=True, help="timing/func/SS/sta.tsv of the sign-off run")
    parser.add_argument("--losses", required=True, help="JSON of detour.py")
    parser.add_argument("--driver", default="SDFHx1")
    parser.add_argument("--spare", default="NAND2xp5")
    parser.add_argument("--unit", action="append", default=[], help="report this unit's inputs by name prefix")
    args = parser.parse_args()

    places, ties = read_places(args.def_path)
    try:
        losses = json.load(open(args.losses))[args.driver][args.spare]
    except (OSError, KeyError, ValueError) as error:
        fail(f"no losses for {args.driver} and {args.spare} in {args.losses}: {error}")
    lengths = sorted((float(length), loss) for length, loss in losses.items())

    # interpolate the loss at a distance, and refuse to extrapolate
    def loss_at(distance):
        index = bisect.bisect_left([length for length, _ in lengths], distance)
        if index >= len(lengths):
            fail(f"a distance of {distance:.1f} um lies beyond the losses' table")
        if index == 0:
            return lengths[0][1]
        (low, low_loss), (high, high_loss) = lengths[index - 1], lengths[index]
        return low_loss + (high_loss - low_loss) * (distance - low) / (high - low)

    # read each register data input's clock and setup slack
    clock_of = {}
    inputs = []
    try:
        for line in open(args.sta_tsv):
            fields = line.rstrip("\n").split("\t")
            if fields[0] == "sink":
                clock_of[fields[2].rsplit("/", 1)[0]] = fields[1]
            elif fields[0] == "slack" and fields[1] == "max" and fields[3] != "1":
                inputs.append((fields[5], float(fields[4]) * 1000.0))
    except (OSError, IndexError, ValueError) as error:
        fail(f"cannot read {args.sta_tsv}: {error}")

    counts = collections.Counter()
    short = collections.Counter()
    worst = {}
    for end, slack in inputs:
        instance, pin = end.rsplit("/", 1)
        clock = clock_of.get(instance)
        if clock is None or pin == "SI":
            continue
        if instance not in places:
            fail(f"register {instance} of the timing report is not in the layout")
        x, y = places[instance]
        distance = min(abs(x - tie_x) + abs(y - tie_y) for tie_x, tie_y in ties)
        margin = slack - loss_at(distance)
        unit = instance.split(".")[0] if "." in instance else "top"
        counts[clock] += 1
        counts[unit] += 1
        if margin < 0:
            short[clock] += 1
            short[unit] += 1
        for prefix in args.unit:
            if instance.startswith(prefix) and (prefix not in worst or margin < worst[prefix][0]):
                worst[prefix] = (margin, instance, slack, distance)

    # report by clock and by unit
    print(f"reach: {args.spare} behind {args.driver}, detour to the nearest of {len(ties)} groups and back")
    for key in sorted(counts, key=lambda key: (key not in ("clk", "ring_clk"), key)):
        print(f"reach: {key:22s} {counts[key]:6d} inputs, {counts[key] - short[key]:6d} "
              f"({100.0 * (counts[key] - short[key]) / counts[key]:5.1f}%) within their slack")
    for prefix, (margin, instance, slack, distance) in sorted(worst.items()):
        print(f"reach: {prefix}: least margin {margin:.1f} ps at {instance}, slack {slack:.1f} ps, "
              f"group {distance:.1f} um away")


if __name__ == "__main__":
    main()
