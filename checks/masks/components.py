#!/usr/bin/env python3
"""Compare the placed cells of two DEF files: name, master, place and orientation."""

import argparse
import re
import sys

COMPONENT = re.compile(r"^\s*-\s+(\S+)\s+(\S+)\s+.*?\+\s+(PLACED|FIXED|COVER)\s+\(\s*(-?\d+)\s+(-?\d+)\s*\)\s+(\S+)")


def read_components(path):
    try:
        text = open(path).read()
    except OSError as error:
        sys.exit(f"components: FAIL cannot read {path}: {error}")
    start = text.find("\nCOMPONENTS ")
    end = text.find("\nEND COMPONENTS", start)
    if start < 0 or end < 0:
        sys.exit(f"components: FAIL {path} has no COMPONENTS section")
    declared = int(text[start:].split()[1])
    cells = {}
    for line in text[start:end].split(";"):
        line = " ".join(line.split())
        if not line.startswith("- "):
            continue
        match = COMPONENT.match(line)
        if not match:
            sys.exit(f"components: FAIL cannot read a component of {path}: {line[:120]}")
        name, master, _, x, y, orient = match.groups()
        cells[name] = (master, int(x), int(y), orient)
    if len(cells) != declared:
        sys.exit(f"components: FAIL {path} declares {declared} components, {len(cells)} read")
    return cells


def main():
    parser = argparse.ArgumentParser(description=__doc__)
    parser.add_argument("before")
    parser.add_argument("after")
    parser.add_argument("--move", help="write AFTER as a copy of BEFORE with this cell moved one site right")
    args = parser.parse_args()

    # make the failing case's copy
    if args.move:
        text = open(args.before).read()
        pattern = re.compile(r"(\n\s*-\s+" + re.escape(args.move) + r"\s+\S+\s+.*?\+\s+(?:PLACED|FIXED)\s+\(\s*)(-?\d+)")
        text, count = pattern.subn(lambda match: match.group(1) + str(int(match.group(2)) + 54), text, count=1)
        if count != 1:
            sys.exit(f"components: FAIL no placed cell {args.move} in {args.before}")
        open(args.after, "w").write(text)
        print(f"components: wrote {args.after} with {args.move} one site right")
        return

    before = read_components(args.before)
    after = read_components(args.after)
    print(f"components: {len(before)} cells in {args.before}, {len(after)} in {args.after}")
    added = sorted(set(after) - set(before))
    removed = sorted(set(before) - set(after))
    changed = sorted(name for name in set(before) & set(after) if before[name] != after[name])
    for name in added[:10]:
        print(f"components: added {name} {after[name][0]}")
    for name in removed[:10]:
        print(f"components: removed {name} {before[name][0]}")
    for name in changed[:10]:
        print(f"components: changed {name} {before[name]} to {after[name]}")
    print(f"components: {len(added)} added, {len(removed)} removed, {len(changed)} moved, turned or resized")
    if added or removed or changed:
        sys.exit("components: FAIL the placed cells differ")
    print("components: PASS every cell keeps its name, master, place and orientation")


if __name__ == "__main__":
    main()
