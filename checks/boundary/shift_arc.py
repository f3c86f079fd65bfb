#!/usr/bin/env python3
"""Copy a timing model with one arc's table moved by a fixed time, for the boundary check's fault run."""

import argparse
import os
import sys

sys.path.insert(0, os.path.join(os.path.dirname(os.path.abspath(__file__)), "..", "..", "flow"))
from model_modes import parse, pins  # noqa: E402


def main():
    parser = argparse.ArgumentParser(description=__doc__)
    parser.add_argument("--pin", required=True)
    parser.add_argument("--related", required=True)
    parser.add_argument("--type", required=True, help="timing_type of the arc")
    parser.add_argument("--mode", help="mode value of the arc, if it has one")
    parser.add_argument("--table", required=True, help="table of the arc, such as rise_constraint")
    parser.add_argument("--by", type=float, required=True, help="time added to every entry, in the model's unit")
    parser.add_argument("model")
    parser.add_argument("out")
    args = parser.parse_args()

    with open(args.model) as stream:
        text = stream.read()
    library = parse(text, args.model)

    # find exactly one table of the named arc
    found = []
    for cell in library.groups("cell"):
        for name, pin in pins(cell):
            if name != args.pin:
                continue
            for timing in pin.groups("timing"):
                modes = [child.args[1] for child in timing.children if child.kind == "complex" and child.name == "mode"]
                if (timing.attribute("related_pin") == args.related and timing.attribute("timing_type") == args.type
                        and (modes[0] if modes else None) == args.mode):
                    found.extend(table for table in timing.groups(args.table))
    if len(found) != 1:
        print(f"boundary: FAIL {len(found)} tables {args.table} of {args.type} {args.pin} to {args.related} "
              f"in mode {args.mode} in {args.model}")
        return 1

    # rewrite its values with the time added
    values = [child for child in found[0].children if child.kind == "complex" and child.name == "values"][0]
    rows = [[float(item) + args.by for item in row.replace("\\", "").split(",") if item.strip()] for row in values.args]
    written = ",\\\n ".join('"' + ",".join(f"{value:g}" for value in row) + '"' for row in rows)
    text = text[:values.start] + f"values({written});" + text[values.end:]
    with open(args.out, "w") as stream:
        stream.write(text)
    print(f"boundary: {args.out} has {args.table} of {args.type} {args.pin} to {args.related}"
          f"{' in mode ' + args.mode if args.mode else ''} moved by {args.by:+g}")
    return 0


if __name__ == "__main__":
    sys.exit(main())
