#!/usr/bin/env python3
"""List the nets whose pins or wires differ between two DEF files, against the change's own list."""

import argparse
import re
import sys


def read_nets(path):
    try:
        text = open(path).read()
    except OSError as error:
        sys.exit(f"nets: FAIL cannot read {path}: {error}")
    start = re.search(r"\nNETS (\d+) ;", text)
    end = text.find("\nEND NETS", start.end() if start else 0)
    if not start or end < 0:
        sys.exit(f"nets: FAIL {path} has no NETS section")
    nets = {}
    for block in text[start.end():end].split("\n    - ")[1:]:
        name = block.split(None, 1)[0]
        nets[name.replace("\\", "")] = " ".join(block.split())
    if len(nets) != int(start.group(1)):
        sys.exit(f"nets: FAIL {path} declares {start.group(1)} nets, {len(nets)} read")
    return nets


def main():
    parser = argparse.ArgumentParser(description=__doc__)
    parser.add_argument("before")
    parser.add_argument("after")
    parser.add_argument("touched", help="file of the nets that the change makes or whose pins it moves")
    parser.add_argument("--goal", type=int, help="the most nets that may differ")
    args = parser.parse_args()

    try:
        touched = {line.strip() for line in open(args.touched) if line.strip() and not line.startswith("#")}
    except OSError as error:
        sys.exit(f"nets: FAIL cannot read {args.touched}: {error}")
    before = read_nets(args.before)
    after = read_nets(args.after)
    differ = {name for name in set(before) | set(after) if before.get(name) != after.get(name)}
    print(f"nets: {len(before)} nets in {args.before}, {len(after)} in {args.after}, {len(differ)} differ, "
          f"{len(touched)} in the change's list")
    unplanned = sorted(differ - touched)
    unchanged = sorted(touched - differ)
    for name in unplanned[:20]:
        print(f"nets: {name} differs but is not in the change's list")
    for name in unchanged[:20]:
        print(f"nets: {name} is in the change's list but does not differ")
    failed = bool(unplanned or unchanged)
    if args.goal is not None and len(differ) > args.goal:
        print(f"nets: {len(differ)} nets differ, the goal allows {args.goal}")
        failed = True
    if failed:
        sys.exit(f"nets: FAIL {len(unplanned)} nets differ outside the change's list, {len(unchanged)} listed nets unchanged")
    print("nets: PASS the nets that differ are exactly the change's list")


if __name__ == "__main__":
    main()
