#!/usr/bin/env python3
"""Copy of a DEF without one spare group"""

import argparse
import re
import sys


def fail(text):
    print(f"spares: FAIL {text}")
    sys.exit(1)


def main():
    parser = argparse.ArgumentParser(description="Copy a DEF without the cells and tie net of one spare group.")
    parser.add_argument("--def", dest="layout", required=True)
    parser.add_argument("--group", required=True, help="group name, such as spare_g00, or last")
    parser.add_argument("--out", required=True)
    args = parser.parse_args()

    # find the highest group number where asked for the last group
    if args.group == "last":
        numbers = set()
        with open(args.layout) as stream:
            for line in stream:
                match = re.match(r"\s*- spare_g(\d{2})_tie ", line)
                if match:
                    numbers.add(int(match.group(1)))
        if not numbers:
            fail(f"{args.layout} has no spare groups")
        args.group = f"spare_g{max(numbers):02d}"
    if not re.fullmatch(r"spare_g\d{2}", args.group):
        fail(f"{args.group} is not a group name")
    prefix = f"{args.group}_"
    tie_net = f"{args.group}_tie_net"

    # count what goes, and refuse a group that other nets still reach
    cells = 0
    nets = 0
    section = None
    current = None
    with open(args.layout) as stream:
        for number, line in enumerate(stream, 1):
            words = line.split()
            if not words:
                continue
            if words[0] in ("COMPONENTS", "NETS") and len(words) == 3:
                section = words[0]
            elif words[0] == "END":
                section = None
            elif section == "COMPONENTS" and words[0] == "-" and words[1].startswith(prefix):
                cells += 1
            elif section == "NETS":
                if words[0] == "-":
                    current = words[1]
                    nets += current == tie_net
                if current != tie_net and f"( {prefix}" in line:
                    fail(f"{args.layout}:{number}: net {current} reaches the group")
    if cells == 0 or nets != 1:
        fail(f"{args.layout} has {cells} cells and {nets} tie nets of {args.group}")

    # write the copy with both counts lowered
    section = None
    dropping = False
    with open(args.layout) as stream, open(args.out, "w") as out:
        for line in stream:
            words = line.split()
            if words and words[0] in ("COMPONENTS", "NETS") and len(words) == 3:
                section = words[0]
                count = int(words[1]) - (cells if section == "COMPONENTS" else 1)
                out.write(f"{section} {count} ;\n")
                continue
            if words and words[0] == "END":
                section = None
            if section and words and words[0] == "-":
                name = words[1]
                dropping = name.startswith(prefix) if section == "COMPONENTS" else name == tie_net
            if not (section and dropping):
                out.write(line)
            if section and dropping and words and words[-1] == ";":
                dropping = False
    with open(f"{args.out}.group", "w") as stream:
        stream.write(f"{args.group}\n")
    print(f"spares: wrote {args.out} without the {cells} cells and the tie net of {args.group}")


if __name__ == "__main__":
    main()
