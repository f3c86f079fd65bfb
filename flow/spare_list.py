#!/usr/bin/env python3
"""Spare list of the routed layout"""

import argparse
import os
import re
import sys

sys.dont_write_bytecode = True
sys.path.insert(0, os.path.join(os.path.dirname(os.path.dirname(os.path.abspath(__file__))), "checks", "spares"))

from plan import PlanError, read_plan  # noqa: E402

SPARE_CELL = re.compile(r"spare_g(\d{2})_(\w+)$")
OUTPUT_PINS = {"Y", "QN", "L", "H"}
HEADER = """\
# spare groups: name, tie cell x and y in um, seed, cells
# Each cell reads instance:free, or instance:used:function for a cell that a
# metal-only change put to use. A free cell has every input on its group's
# tie net and its output open.
"""


class ListError(Exception):
    pass


def read_layout(path):
    """Units, spare cell places, and the net on every spare pin."""
    units = None
    places = {}
    pins = {}
    section = None
    net = None
    heading = False
    with open(path) as stream:
        for line in stream:
            words = line.split()
            if not words:
                continue
            if section is None:
                if words[:3] == ["UNITS", "DISTANCE", "MICRONS"]:
                    units = int(words[3])
                elif words[0] in ("COMPONENTS", "NETS") and len(words) == 3:
                    section = words[0]
                continue
            if words[0] == "END":
                section = None
                continue
            if section == "COMPONENTS":
                if words[0] == "-" and SPARE_CELL.match(words[1]):
                    if "PLACED" not in words and "FIXED" not in words:
                        raise ListError(f"spare cell {words[1]} is not placed")
                    at = words.index("(")
                    places[words[1]] = (int(words[at + 1]), int(words[at + 2]))
                continue
            if words[0] == "-":
                net = words[1]
                heading = True
            if heading:
                connections = line.split("+", 1)[0] if words[0] != "+" else ""
                for cell, pin in re.findall(r"\(\s*(\S+)\s+(\S+)\s*\)", connections):
                    if SPARE_CELL.match(cell):
                        pins[(cell, pin)] = net
                if words[0] == "+" or "+" in words or words[-1] == ";":
                    heading = False
    if units is None or not places:
        raise ListError(f"{path} has no units or no spare cells")
    return units, places, pins


def read_groups(path):
    """Seed and cell order of every group in the list that added them."""
    groups = {}
    with open(path) as stream:
        for number, line in enumerate(stream, 1):
            words = line.split("#", 1)[0].split()
            if not words:
                continue
            if len(words) < 5 or not re.fullmatch(r"spare_g\d{2}", words[0]):
                raise ListError(f"{path}:{number}: unparsed line")
            cells = [word.split(":", 1)[0] for word in words[-1].split(",")]
            groups[words[0]] = (" ".join(words[3:-1]), cells)
    return groups


def main():
    parser = argparse.ArgumentParser(description="Write the spare list, with each cell's state, from a routed DEF.")
    parser.add_argument("--def", dest="layout", required=True)
    parser.add_argument("--list", required=True, help="the spare list of the release that added the groups")
    parser.add_argument("--plan", help="plan of the metal-only change that put spares to use")
    parser.add_argument("--out", required=True)
    args = parser.parse_args()

    try:
        plan = read_plan(args.plan) if args.plan else {"spares": {}}
        listed = read_groups(args.list)
        print(f"views: spare list from {args.layout}, seeds from {args.list}"
              + (f", functions from {args.plan}" if args.plan else ""), flush=True)
        units, places, pins = read_layout(args.layout)

        # group the cells in the order of the list
        groups = {}
        for cell in places:
            number, role = SPARE_CELL.match(cell).groups()
            groups.setdefault(f"spare_g{number}", []).append(cell)
        if sorted(groups) != sorted(listed):
            raise ListError(f"the layout has {len(groups)} groups, {args.list} {len(listed)}, and they differ")

        # tell a used cell from a free one by its pins
        lines = []
        used = []
        for group in sorted(groups):
            tie_net = f"{group}_tie_net"
            tie = f"{group}_tie"
            if tie not in places:
                raise ListError(f"group {group} has no tie cell")
            seed, order = listed[group]
            if sorted(order) != sorted(groups[group]) or order[0] != tie:
                raise ListError(f"group {group} has other cells in the layout than in {args.list}")
            entries = []
            for cell in order:
                on = {pin: net for (name, pin), net in pins.items() if name == cell}
                if cell == tie:
                    free = set(on.values()) == {tie_net}
                else:
                    free = all(net == tie_net for pin, net in on.items() if pin not in OUTPUT_PINS) \
                        and not any(pin in OUTPUT_PINS for pin in on)
                planned = plan["spares"].get(cell)
                if free and planned:
                    raise ListError(f"{cell} is free in the layout, the plan uses it as {planned['function']}")
                if not free and not planned:
                    raise ListError(f"{cell} is used in the layout and in no plan")
                entries.append(f"{cell}:free" if free else f"{cell}:used:{planned['function']}")
                if not free:
                    used.append(cell)
            x, y = (value / units for value in places[tie])
            lines.append(f"{group} {x:.3f} {y:.3f} {seed} {','.join(entries)}\n")
        missing = sorted(set(plan["spares"]) - set(places))
        if missing:
            raise ListError(f"the plan uses {missing[0]}, which is not in the layout")
    except (ListError, PlanError, OSError, ValueError, IndexError) as error:
        print(f"views: spare list FAIL {error}")
        sys.exit(1)

    with open(f"{args.out}.new", "w") as stream:
        stream.write(HEADER)
        stream.writelines(lines)
    os.replace(f"{args.out}.new", args.out)
    print(f"views: wrote {args.out}, {len(groups)} groups of {len(places)} cells, {len(used)} used")


if __name__ == "__main__":
    main()
