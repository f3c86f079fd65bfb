#!/usr/bin/env python3
"""Seam pins and supply straps of two abutted copies"""

import argparse
import os
import re
import sys

# DEF orientation as (xx, xy, yx, yy) of a rotation or mirror about the origin
ORIENTATIONS = {
    "N": (1, 0, 0, 1), "S": (-1, 0, 0, -1), "W": (0, -1, 1, 0), "E": (0, 1, -1, 0),
    "FN": (-1, 0, 0, 1), "FS": (1, 0, 0, -1), "FW": (0, 1, 1, 0), "FE": (0, -1, -1, 0),
}


def fail_input(text):
    print(f"abutment: FAIL input: {text}")
    sys.exit(1)


def read_pairs(settings):
    text = open(settings).read()
    found = re.search(r"set vertical_pairs \{([^}]*)\}", text)
    if not found:
        fail_input(f"no vertical_pairs in {settings}")
    names = found.group(1).split()
    if not names or len(names) % 2:
        fail_input(f"vertical_pairs in {settings} is not a list of pairs")
    return list(zip(names[0::2], names[1::2]))


def place_box(box, origin, orient):
    xx, xy, yx, yy = ORIENTATIONS[orient]
    x1, y1, x2, y2 = box
    xs = [xx * x + xy * y for x, y in ((x1, y1), (x2, y2))]
    ys = [yx * x + yy * y for x, y in ((x1, y1), (x2, y2))]
    return (min(xs) + origin[0], min(ys) + origin[1], max(xs) + origin[0], max(ys) + origin[1])


def parse_pin(tokens):
    """Name, net, direction, use and placed shapes [(layer, box)] of one PINS statement."""
    pin = {"name": tokens[1], "net": None, "direction": None, "use": "SIGNAL", "shapes": []}
    ports, port = [], None
    at = 2
    while at < len(tokens):
        token = tokens[at]
        if token != "+":
            raise ValueError(f"unexpected {token!r}")
        key = tokens[at + 1]
        at += 2
        if key == "NET":
            pin["net"] = tokens[at]
            at += 1
        elif key in ("DIRECTION", "USE"):
            pin[key.lower()] = tokens[at]
            at += 1
        elif key == "SPECIAL":
            pass
        elif key == "PORT":
            port = {"boxes": [], "place": None}
            ports.append(port)
        elif key == "LAYER":
            if port is None:
                port = {"boxes": [], "place": None}
                ports.append(port)
            layer = tokens[at]
            at += 1
            while tokens[at] in ("MASK", "SPACING", "DESIGNRULEWIDTH"):
                at += 2
            if tokens[at] != "(" or tokens[at + 3] != ")" or tokens[at + 4] != "(" or tokens[at + 7] != ")":
                raise ValueError(f"unexpected shape of layer {layer}")
            box = (int(tokens[at + 1]), int(tokens[at + 2]), int(tokens[at + 5]), int(tokens[at + 6]))
            port["boxes"].append((layer, box))
            at += 8
        elif key in ("FIXED", "PLACED", "COVER"):
            if port is None or tokens[at] != "(" or tokens[at + 3] != ")":
                raise ValueError(f"unexpected {key}")
            port["place"] = ((int(tokens[at + 1]), int(tokens[at + 2])), tokens[at + 4])
            at += 5
        else:
            raise ValueError(f"unknown pin attribute {key}")
    for port in ports:
        if port["place"] is None:
            raise ValueError("a port is not placed")
        origin, orient = port["place"]
        if orient not in ORIENTATIONS:
            raise ValueError(f"unknown orientation {orient}")
        for layer, box in port["boxes"]:
            pin["shapes"].append((layer, place_box(box, origin, orient)))
    return pin


def parse_special_route(tokens, wires):
    """Append the wire rectangles of one ROUTED or NEW item of SPECIALNETS to wires."""
    layer, width = tokens[0], int(tokens[1])
    at = 2
    while at < len(tokens) and tokens[at] == "+":
        at += 3 if tokens[at + 1] in ("SHAPE", "MASK", "STYLE") else 2
    points = []
    via = None
    while at < len(tokens):
        if tokens[at] == "(":
            end = tokens.index(")", at)
            values = tokens[at + 1:end]
            if len(values) != 2 and len(values) != 3:
                raise ValueError("unexpected point")
            x = points[-1][0] if values[0] == "*" else int(values[0])
            y = points[-1][1] if values[1] == "*" else int(values[1])
            points.append((x, y))
            at = end + 1
        else:
            via = tokens[at]
            at += 1
    if via is not None or width == 0:
        return
    # Special wires end flush at their points, and the M9 supply pins, which
    # cover the same straps, confirm that reading.
    half = width // 2
    for (x1, y1), (x2, y2) in zip(points, points[1:]):
        if x1 == x2:
            wires.append((layer, (x1 - half, min(y1, y2), x1 + half, max(y1, y2))))
        elif y1 == y2:
            wires.append((layer, (min(x1, x2), y1 - half, max(x1, x2), y1 + half)))
        else:
            raise ValueError("a diagonal special wire")


def read_def(path):
    """Die box, units, pins and special wires {net: [(layer, box)]} of a DEF."""
    die, units, pins, special = None, None, {}, {}
    section, statement, net = None, [], None
    with open(path) as stream:
        for number, line in enumerate(stream, 1):
            words = line.split()
            if not words:
                continue
            if section is None:
                if words[0] == "UNITS":
                    units = int(words[3])
                elif words[0] == "DIEAREA":
                    values = [int(word) for word in words if re.fullmatch(r"-?\d+", word)]
                    if len(values) != 4:
                        fail_input(f"{path}:{number}: the die is not a rectangle")
                    die = tuple(values)
                elif words[0] in ("PINS", "SPECIALNETS"):
                    section = words[0]
                elif words[0] == "NETS":
                    break
                continue
            if words[0] == "END" and words[1] == section:
                section = None
                continue
            statement += words
            if statement[-1] != ";":
                continue
            tokens, statement = statement[:-1], []
            try:
                if section == "PINS":
                    pin = parse_pin(tokens)
                    pins[pin["name"]] = pin
                else:
                    if tokens[0] == "-":
                        net = tokens[1]
                        special[net] = []
                    items, item, at = [], None, 0
                    while at < len(tokens):
                        token, following = tokens[at], tokens[at + 1] if at + 1 < len(tokens) else ""
                        if token == "NEW" or token == "+" and following in ("ROUTED", "FIXED", "COVER"):
                            item = []
                            items.append(item)
                            at += 1 if token == "NEW" else 2
                            continue
                        if token == "+" and following in ("RECT", "POLYGON", "VIA", "SHIELD"):
                            raise ValueError(f"special wiring by + {following} is not read")
                        if token == "+" and following not in ("SHAPE", "MASK", "STYLE"):
                            item = None
                        if item is not None:
                            item.append(token)
                        at += 1
                    for item in items:
                        parse_special_route(item, special[net])
            except (ValueError, IndexError) as error:
                fail_input(f"{path}: statement ending at line {number} not read: {error}")
    if die is None or units is None or not pins:
        fail_input(f"{path} has no die area, units or pins")
    return die, units, pins, special


def bus_bits(pins, base):
    """Pin names of a port, buses in bit order."""
    if base in pins:
        return [base]
    bits = []
    for name in pins:
        found = re.fullmatch(re.escape(base) + r"\[(\d+)\]", name)
        if found:
            bits.append((int(found.group(1)), name))
    return [name for _, name in sorted(bits)]


def touching(first, second):
    return first[0] <= second[2] and second[0] <= first[2] and first[1] <= second[3] and second[1] <= first[3]


def main():
    parser = argparse.ArgumentParser(description="Check the seam of two copies abutted north to south.")
    parser.add_argument("--def", dest="def_file", required=True)
    parser.add_argument("--settings", default="flow/settings.tcl")
    parser.add_argument("--supply-layers", default="M8,M9")
    parser.add_argument("--strap-layer", default="M9")
    args = parser.parse_args()

    # read the layout
    for path in (args.def_file, args.settings):
        if not os.path.exists(path):
            fail_input(f"no file {path}")
    print(f"abutment: reading {args.def_file}")
    die, units, pins, special = read_def(args.def_file)
    die_x1, die_y1, die_x2, die_y2 = die
    height = die_y2 - die_y1
    um = lambda value: value / units
    print(f"abutment: die {um(die_x2 - die_x1):.3f} x {um(height):.3f} um, {len(pins)} pins, "
          f"copy B at y = {um(height):.3f} um")
    failures = []

    def verdict(name, problems, detail):
        if problems:
            shown = "; ".join(problems[:8]) + (f"; and {len(problems) - 8} more" if len(problems) > 8 else "")
            print(f"abutment: FAIL {name}: {detail}: {shown}")
            failures.append(name)
        else:
            print(f"abutment: pass {name}: {detail}")

    # south and north partners, bit by bit
    problems, pairs = [], []
    for south, north in read_pairs(args.settings):
        south_bits, north_bits = bus_bits(pins, south), bus_bits(pins, north)
        if not south_bits or len(south_bits) != len(north_bits):
            problems.append(f"{south} has {len(south_bits)} bits and {north} {len(north_bits)}")
            continue
        pairs += list(zip(south_bits, north_bits))
    partner_of = dict(pairs)
    for south, north in pairs:
        south_pin, north_pin = pins[south], pins[north]
        if len(south_pin["shapes"]) != 1 or len(north_pin["shapes"]) != 1:
            problems.append(f"{south}/{north} have {len(south_pin['shapes'])}/{len(north_pin['shapes'])} shapes")
            continue
        (south_layer, south_box), (north_layer, north_box) = south_pin["shapes"][0], north_pin["shapes"][0]
        if south_pin["direction"] != "INPUT" or north_pin["direction"] != "OUTPUT":
            problems.append(f"{south}/{north} are {south_pin['direction']}/{north_pin['direction']}")
        if south_box[1] != die_y1:
            problems.append(f"{south} does not touch the south edge (y {um(south_box[1]):.3f})")
        if north_box[3] != die_y2:
            problems.append(f"{north} does not touch the north edge (y {um(north_box[3]):.3f})")
        if south_layer != north_layer:
            problems.append(f"{south} on {south_layer}, {north} on {north_layer}")
        if (south_box[0], south_box[2]) != (north_box[0], north_box[2]):
            problems.append(f"{south} at x {um(south_box[0]):.3f}-{um(south_box[2]):.3f}, "
                            f"{north} at x {um(north_box[0]):.3f}-{um(north_box[2]):.3f}")
    verdict("pin_pairs", problems,
            f"{len(pairs)} south inputs, each with its north output at identical x, layer and width, both on the die edge")
    for (south, north) in pairs[:1] + pairs[-1:]:
        layer, box = pins[south]["shapes"][0]
        print(f"abutment: {south} and {north} on {layer} at x {um(box[0]):.3f} to {um(box[2]):.3f} um")

    # what lands on the seam: every shape of A on the north edge against every shape of B on the south edge
    problems, joined = [], 0
    north_edge = [(name, layer, box) for name, pin in pins.items() for layer, box in pin["shapes"] if box[3] == die_y2]
    south_edge = [(name, layer, (box[0], box[1] + height, box[2], box[3] + height))
                  for name, pin in pins.items() for layer, box in pin["shapes"] if box[1] == die_y1]
    for name in sorted({name for name, _, _ in north_edge} | {name for name, _, _ in south_edge}):
        pin = pins[name]
        if pin["use"] in ("POWER", "GROUND"):
            continue
        if name not in partner_of and name not in partner_of.values():
            problems.append(f"{name} lies on the {'north' if any(n == name for n, _, _ in north_edge) else 'south'} edge "
                            f"and pairs with nothing")
    met = {}
    for a_name, a_layer, a_box in north_edge:
        for b_name, b_layer, b_box in south_edge:
            if a_layer != b_layer or not touching(a_box, b_box):
                continue
            a_pin, b_pin = pins[a_name], pins[b_name]
            if a_pin["use"] in ("POWER", "GROUND") or b_pin["use"] in ("POWER", "GROUND"):
                if a_pin["net"] != b_pin["net"]:
                    problems.append(f"supply pin {a_name} of A meets {b_name} of B")
                continue
            met.setdefault(b_name, set()).add(a_name)
            if partner_of.get(b_name) != a_name:
                problems.append(f"{a_name} of A lands on {b_name} of B")
            else:
                joined += 1
    for south, north in pairs:
        if met.get(south) != {north}:
            problems.append(f"{south} of B meets {sorted(met.get(south, [])) or 'nothing'} of A")
    order = []
    for south, north in read_pairs(args.settings):
        if len(bus_bits(pins, south)) > 1:
            order.append(f"{south}[0:{len(bus_bits(pins, south)) - 1}]")
    verdict("pin_seam", problems,
            f"{joined} of {len(pairs)} pins of B meet their own partner of A, bit for bit in "
            f"{', '.join(order)}, and no other pin of one copy touches a pin of the other")

    # supply straps across the seam
    problems = []
    layers = args.supply_layers.split(",")
    supply_nets = [name for name, pin in pins.items() if pin["use"] in ("POWER", "GROUND")]
    if not supply_nets:
        problems.append("no supply pins")
    strap_counts, nearest = [], {}
    for net in supply_nets:
        wires = special.get(net, [])
        straps = [box for layer, box in wires if layer == args.strap_layer]
        full = [box for box in straps if box[1] <= die_y1 and box[3] >= die_y2]
        strap_counts.append(f"{len(full)} {net}")
        if not straps:
            problems.append(f"{net} has no {args.strap_layer} straps")
        for box in straps:
            if box not in full:
                problems.append(f"{net} {args.strap_layer} strap at x {um(box[0]):.3f} runs "
                                f"{um(box[1]):.3f} to {um(box[3]):.3f} um, short of an edge")
        pin_boxes = sorted(box for layer, box in pins[net]["shapes"] if layer == args.strap_layer
                           and box[1] == die_y1 and box[3] == die_y2)
        if pin_boxes != sorted(full):
            problems.append(f"{net} full-height pins ({len(pin_boxes)}) differ from its straps ({len(full)})")
        # other supply layers must stay off the edges, or they meet the other copy's
        for layer, box in wires:
            if layer == args.strap_layer:
                continue
            if box[1] <= die_y1 or box[3] >= die_y2:
                problems.append(f"{net} {layer} wire at x {um(box[0]):.3f} reaches an edge")
            if layer in layers:
                to_north, to_south = die_y2 - box[3], box[1] - die_y1
                nearest[layer, "north"] = min(nearest.get((layer, "north"), height), to_north)
                nearest[layer, "south"] = min(nearest.get((layer, "south"), height), to_south)
    # straps of A and B must meet net to net
    ends = {}
    for net in supply_nets:
        for layer, box in special.get(net, []):
            if layer == args.strap_layer and box[1] <= die_y1 and box[3] >= die_y2:
                ends[box[0], box[2]] = ends.get((box[0], box[2]), set()) | {net}
    for (x1, x2), nets in sorted(ends.items()):
        if len(nets) > 1:
            problems.append(f"straps of {', '.join(sorted(nets))} share x {um(x1):.3f}")
    spans = sorted(ends)
    for (x1, x2), (next1, next2) in zip(spans, spans[1:]):
        if next1 <= x2:
            problems.append(f"straps at x {um(x1):.3f} and {um(next1):.3f} overlap")
    pitch = sorted({spans[i + 1][0] - spans[i][0] for i in range(len(spans) - 1)})
    gap_notes = []
    for layer in layers:
        if layer == args.strap_layer or (layer, "north") not in nearest:
            continue
        gap = nearest[layer, "north"] + nearest[layer, "south"]
        gap_notes.append(f"{layer} runs parallel to the seam, its last strap {um(nearest[layer, 'north']):.3f} um "
                         f"below the north edge and its first {um(nearest[layer, 'south']):.3f} um above the south edge, "
                         f"{um(gap):.3f} um apart across the seam")
    detail = (f"{' and '.join(strap_counts)} {args.strap_layer} straps run the full height, the same x on both edges, "
              f"{'/'.join(f'{um(step):.1f}' for step in pitch)} um apart, so each meets its own net's strap in the next copy; "
              + ", ".join(gap_notes))
    verdict("supply_seam", problems, detail)

    if failures:
        print(f"abutment: {len(failures)} of 3 seam layout checks failed")
        sys.exit(1)
    print("abutment: seam layout checks passed")


if __name__ == "__main__":
    main()
