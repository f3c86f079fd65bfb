#!/usr/bin/env python3
"""Copy of a DEF with spare tie nets changed"""

import argparse
import re
import sys


def fail(text):
    print(f"spares: FAIL {text}")
    sys.exit(1)


def net_statements(lines):
    """Line ranges of the NETS section's statements, by net name."""
    statements = {}
    section = False
    start = name = None
    for index, line in enumerate(lines):
        words = line.split()
        if not words:
            continue
        if words[0] == "NETS" and len(words) == 3:
            section = True
            continue
        if not section:
            continue
        if words[0] == "END":
            break
        if name is None and words[0] == "-":
            name, start = words[1], index
        if name is not None and words[-1] == ";":
            statements[name] = (start, index + 1)
            name = None
    if not statements:
        fail("no NETS section")
    return statements


def main():
    parser = argparse.ArgumentParser(description="Copy a DEF with two groups' tie nets joined, or with one pin "
                                     "moved back to its group's tie net and, if asked, dropped from the plan.")
    parser.add_argument("--def", dest="layout", required=True)
    parser.add_argument("--join", nargs=2, metavar="GROUP", help="join the second group's tie net into the first's")
    parser.add_argument("--tie-pin", metavar="CELL/PIN", help="move a spare pin to its group's tie net")
    parser.add_argument("--out", required=True)
    parser.add_argument("--plan", help="with --tie-pin, also copy this plan without the pin")
    parser.add_argument("--plan-out")
    args = parser.parse_args()
    if bool(args.join) == bool(args.tie_pin):
        fail("give exactly one of --join and --tie-pin")
    if bool(args.plan) != bool(args.plan_out) or (args.plan and not args.tie_pin):
        fail("give --plan and --plan-out together, with --tie-pin")

    with open(args.layout) as stream:
        lines = stream.readlines()
    statements = net_statements(lines)

    # join two tie nets: the second's pins go onto the first, which keeps its wires
    if args.join:
        keep, drop = (f"{group}_tie_net" for group in args.join)
        for net in (keep, drop):
            if net not in statements:
                fail(f"no net {net} in {args.layout}")
        start, end = statements[drop]
        body = " ".join(lines[start:end]).split("+", 1)[0].split(";", 1)[0]
        moved = re.findall(r"\(\s*\S+\s+\S+\s*\)", body.split(None, 2)[2] if len(body.split()) > 2 else "")
        first = statements[keep][0]
        lines[first] = lines[first].replace(f"- {keep} ", f"- {keep} {' '.join(moved)} ", 1)
        del lines[start:end]
        for index, line in enumerate(lines):
            if re.match(r"NETS \d+ ;", line):
                lines[index] = f"NETS {int(line.split()[1]) - 1} ;\n"
                break
        summary = f"the {len(moved)} pins of {drop} joined onto {keep}"

    # move one pin: take it off its net and put it on the tie net
    if args.tie_pin:
        cell, _, pin = args.tie_pin.partition("/")
        group = re.match(r"(spare_g\d{2})_\w+$", cell)
        if not group or not pin:
            fail(f"{args.tie_pin} is not a spare cell's pin")
        tie_net = f"{group.group(1)}_tie_net"
        connection = re.compile(rf"\(\s*{re.escape(cell)}\s+{re.escape(pin)}\s*\)")
        owners = [name for name, (start, end) in statements.items()
                  if any(connection.search(lines[index]) for index in range(start, end))]
        if len(owners) != 1 or owners[0] == tie_net or tie_net not in statements:
            fail(f"{args.tie_pin} is on {owners or 'no net'}, so it cannot be moved to {tie_net}")
        start, end = statements[owners[0]]
        for index in range(start, end):
            lines[index] = connection.sub("", lines[index], count=1)
        first = statements[tie_net][0]
        lines[first] = lines[first].replace(f"- {tie_net} ", f"- {tie_net} ( {cell} {pin} ) ", 1)
        summary = f"{args.tie_pin} moved from {owners[0]} to {tie_net}"

    # drop the pin from its cell's line of the plan
    if args.plan:
        with open(args.plan) as stream:
            plan_lines = stream.readlines()
        assignment = re.compile(rf"\s{re.escape(pin)}=\S+")
        found = [index for index, line in enumerate(plan_lines)
                 if line.split("#", 1)[0].split()[:2] == ["spare", cell] and assignment.search(line.split("#", 1)[0])]
        if len(found) != 1:
            fail(f"{args.plan} has {len(found)} spare lines that name {args.tie_pin}")
        plan_lines[found[0]] = assignment.sub("", plan_lines[found[0]], count=1)
        with open(args.plan_out, "w") as stream:
            stream.writelines(plan_lines)
        print(f"spares: wrote {args.plan_out} without {args.tie_pin} on line {found[0] + 1} of {args.plan}")

    with open(args.out, "w") as stream:
        stream.writelines(lines)
    print(f"spares: wrote {args.out} with {summary}")


if __name__ == "__main__":
    main()
