#!/usr/bin/env python3
"""Abstract with one pin moved"""

import argparse
import sys
from decimal import Decimal


def main():
    parser = argparse.ArgumentParser(description="Copy a LEF abstract with the first rectangle of one pin moved.")
    parser.add_argument("--pin", required=True)
    parser.add_argument("--dx", type=Decimal, default=Decimal(0), help="microns")
    parser.add_argument("--dy", type=Decimal, default=Decimal(0), help="microns")
    parser.add_argument("input")
    parser.add_argument("output")
    args = parser.parse_args()

    with open(args.input) as stream:
        lines = stream.read().splitlines()
    in_pin = False
    moved = None
    for number, line in enumerate(lines):
        words = line.replace(";", " ").split()
        if words[:2] == ["PIN", args.pin]:
            in_pin = True
        elif words[:2] == ["END", args.pin]:
            in_pin = False
        elif in_pin and words and words[0] == "RECT":
            x0, y0, x1, y1 = (Decimal(word) for word in words[1:5])
            indent = line[:len(line) - len(line.lstrip())]
            lines[number] = f"{indent}RECT  {x0 + args.dx} {y0 + args.dy} {x1 + args.dx} {y1 + args.dy} ;"
            moved = (line.strip(), lines[number].strip())
            break
    if moved is None:
        sys.exit(f"move_pin: no rectangle of pin {args.pin} in {args.input}")

    with open(args.output, "w") as stream:
        stream.write("\n".join(lines) + "\n")
    print(f"move_pin: {args.pin} {moved[0]} now {moved[1]} in {args.output}")


if __name__ == "__main__":
    main()
