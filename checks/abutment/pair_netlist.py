#!/usr/bin/env python3
"""Netlist of two abutted copies"""

import argparse
import re
import sys

# Every copy in the column takes these from one source.
SHARED = ("clk", "ring_clk", "rst_n", "ring_rst_n")


def read_ports(netlist, module):
    """[(name, direction, range or '')] of a module, in declaration order."""
    ports, inside = [], False
    with open(netlist) as stream:
        for line in stream:
            if re.match(rf"\s*module\s+{re.escape(module)}\b", line):
                inside = True
            elif inside and re.match(r"\s*endmodule\b", line):
                break
            elif inside:
                found = re.match(r"\s*(input|output|inout)\s+(\[\d+:\d+\]\s+)?(\w+)\s*;", line)
                if found:
                    ports.append((found.group(3), found.group(1), (found.group(2) or "").strip()))
    return ports


def read_renames(spef_files):
    """Names with a bus index inside them, which a SPEF read under an instance path does not find."""
    renames = {}
    for path in spef_files:
        with open(path) as stream:
            for line in stream:
                if line.startswith("*D_NET"):
                    break
                found = re.match(r"\*\d+ (\S+)$", line.rstrip("\n"))
                if found and re.search(r"(?<!\\)\[\d+(?<!\\)\]\S", found.group(1)):
                    renames[found.group(1)] = re.sub(r"[\[\]]", "_", found.group(1))
    return renames


def main():
    parser = argparse.ArgumentParser(description="Write a netlist of copy B abutted north of copy A.")
    parser.add_argument("--netlist", required=True)
    parser.add_argument("--module", default="qnt")
    parser.add_argument("--settings", default="flow/settings.tcl")
    parser.add_argument("--out", required=True)
    parser.add_argument("--spef", action="append", default=[], metavar="IN=OUT",
                        help="copy a SPEF with the same names as the netlist written")
    args = parser.parse_args()

    # ports of one copy, and the pairs that meet at the seam
    ports = read_ports(args.netlist, args.module)
    if not ports:
        sys.exit(f"abutment: no ports of module {args.module} in {args.netlist}")
    width = {name: bits for name, _, bits in ports}
    direction = {name: kind for name, kind, _ in ports}
    found = re.search(r"set vertical_pairs \{([^}]*)\}", open(args.settings).read())
    if not found:
        sys.exit(f"abutment: no vertical_pairs in {args.settings}")
    names = found.group(1).split()
    pairs = list(zip(names[0::2], names[1::2]))
    for south, north in pairs:
        if south not in width or north not in width or width[south] != width[north]:
            sys.exit(f"abutment: {south} and {north} are not ports of equal width")
        if direction[south] != "input" or direction[north] != "output":
            sys.exit(f"abutment: {south} is not an input or {north} not an output")
    for name in SHARED:
        if direction.get(name) != "input":
            sys.exit(f"abutment: {name} is not an input")
    south_of = {north: south for south, north in pairs}
    seam_inputs = set(south_of.values())

    # wrapper ports: shared inputs, A's south pins, B's north pins, the rest of each copy
    declared, lines = [], []
    for name, kind, bits in ports:
        if name in SHARED or name in seam_inputs or name in south_of:
            declared.append((name, kind, bits))
    for copy in ("a", "b"):
        for name, kind, bits in ports:
            if name not in SHARED and name not in seam_inputs and name not in south_of:
                declared.append((f"{copy}_{name}", kind, bits))
    lines.append(f"module {args.module}_pair ({', '.join(name for name, _, _ in declared)});")
    for name, kind, bits in declared:
        lines.append(f"  {kind} {bits + ' ' if bits else ''}{name};")

    # seam wires from A's north outputs to B's south inputs
    for south, north in pairs:
        bits = width[north]
        lines.append(f"  wire {bits + ' ' if bits else ''}seam_{north};")

    # the two copies
    for copy in ("a", "b"):
        connections = []
        for name, kind, bits in ports:
            if name in SHARED:
                net = name
            elif name in seam_inputs:
                net = name if copy == "a" else f"seam_{dict(pairs)[name]}"
            elif name in south_of:
                net = f"seam_{name}" if copy == "a" else name
            else:
                net = f"{copy}_{name}"
            connections.append(f"    .{name}({net})")
        lines.append(f"  {args.module} u_{copy} (\n" + ",\n".join(connections) + ");")
    lines.append("endmodule")

    # rename the names that a SPEF under an instance path misses, in the copy and its parasitics
    spefs = [pair.split("=", 1) for pair in args.spef]
    renames = read_renames([source for source, _ in spefs])
    copy = open(args.netlist).read()
    for old, new in renames.items():
        if re.search(rf"(?<![\w\\]){re.escape(new)}\b", copy):
            sys.exit(f"abutment: {new} already names an object of {args.netlist}")
        copy, count = re.subn(re.escape("\\" + old) + r"\s", new + " ", copy)
        if count == 0:
            sys.exit(f"abutment: {old} of the parasitics is not in {args.netlist}")
    for source, target in spefs:
        with open(source) as stream, open(target, "w") as out:
            in_map = True
            for line in stream:
                if in_map and line.startswith("*D_NET"):
                    in_map = False
                if in_map:
                    found = re.match(r"(\*\d+) (\S+)$", line.rstrip("\n"))
                    if found and found.group(2) in renames:
                        line = f"{found.group(1)} {renames[found.group(2)]}\n"
                out.write(line)
        print(f"abutment: wrote {target} from {source}")
    print(f"abutment: renamed {len(renames)} names with an inner bus index: "
          f"{', '.join(sorted(renames)[:3])}{' ...' if len(renames) > 3 else ''}")

    with open(args.out, "w") as stream:
        stream.write(copy)
        stream.write("\n".join(lines) + "\n")
    print(f"abutment: wrote {args.out}: u_b north of u_a, {len(pairs)} port pairs joined at the seam, "
          f"{', '.join(SHARED)} shared")


if __name__ == "__main__":
    main()
