#!/usr/bin/env python3
"""Rename flip-flop instances of a netlist copy to the RTL registers they hold."""

import argparse
import re
import sys


def escaped(name):
    if re.fullmatch(r"[A-Za-z_][A-Za-z0-9_$]*", name):
        return name
    return "\\" + name + " "


def main():
    parser = argparse.ArgumentParser(description=__doc__)
    parser.add_argument("netlist")
    parser.add_argument("output")
    parser.add_argument("map", nargs="+", help="INSTANCE=REGISTER_INSTANCE")
    args = parser.parse_args()

    text = open(args.netlist).read()
    for entry in args.map:
        old, sep, new = entry.partition("=")
        if not sep or not old or not new:
            sys.exit(f"rename: FAIL cannot read map entry {entry}")
        if escaped(new).strip() in text:
            sys.exit(f"rename: FAIL {new} exists already in {args.netlist}")
        pattern = re.compile(r"(\n\s*\S+\s+)" + re.escape(escaped(old)) + r"(\s*\()")
        text, count = pattern.subn(lambda match: match.group(1) + escaped(new) + match.group(2), text)
        if count != 1:
            sys.exit(f"rename: FAIL {old} found {count} times in {args.netlist}")
        print(f"rename: {old} as {new}")
    open(args.output, "w").write(text)


if __name__ == "__main__":
    main()
