#!/usr/bin/env python3
"""Obstructions of the abstract"""

import argparse
import sys
from decimal import Decimal


def fail(message):
    sys.exit(f"obstructions: {message}")


def to_dbu(text, units):
    value = Decimal(text) * units
    if value != value.to_integral_value():
        fail(f"coordinate {text} is off the {units} units grid")
    return int(value)


def to_microns(value, units):
    digits = len(str(units)) - 1
    whole, part = divmod(value, units)
    return f"{whole}.{part:0{digits}d}".rstrip("0").rstrip(".")


def read_abstract(lines):
    """Units, size, pin rectangles by layer, and where the OBS block lies."""
    units = None
    size = None
    pin_shapes = {}
    obs_begin = obs_end = macro_end = None
    macro = None
    section = None
    layer = None
    for number, line in enumerate(lines):
        words = line.replace(";", " ").split()
        if not words or words[0].startswith("#"):
            continue
        keyword = words[0]
        if section == "obs":
            if keyword == "END":
                obs_end = number
                section = None
            continue
        if keyword == "DATABASE" and words[1] == "MICRONS":
            units = int(words[2])
        elif keyword == "MACRO":
            if macro is not None:
                fail(f"more than one macro ({macro}, {words[1]})")
            macro = words[1]
        elif keyword == "ORIGIN" and (Decimal(words[1]) != 0 or Decimal(words[2]) != 0):
            fail(f"origin {words[1]} {words[2]} is not at 0 0")
        elif keyword == "SIZE":
            size = (to_dbu(words[1], units), to_dbu(words[3], units))
        elif keyword == "PIN":
            section = "pin"
        elif keyword == "LAYER" and section == "pin":
            layer = words[1]
        elif keyword == "RECT" and section == "pin":
            box = [to_dbu(word, units) for word in words[1:5]]
            pin_shapes.setdefault(layer, []).append((min(box[0], box[2]), min(box[1], box[3]),
                                                     max(box[0], box[2]), max(box[1], box[3])))
        elif keyword in ("POLYGON", "VIA") and section == "pin":
            fail(f"line {number + 1}: {keyword} in a pin is not handled")
        elif keyword == "OBS":
            obs_begin = number
            section = "obs"
        elif keyword == "END" and len(words) > 1 and words[1] == macro:
            macro_end = number
            section = None
    if units is None or size is None or macro_end is None:
        fail("no units, size or macro end in the abstract")
    if obs_begin is not None and obs_end is None:
        fail("OBS block without END")
    return units, size, pin_shapes, obs_begin, obs_end, macro_end


def read_obstruction_layers(lines):
    """Lines of each layer in the writer's OBS block, in order."""
    layers = {}
    layer = None
    for line in lines:
        words = line.replace(";", " ").split()
        if words and words[0] == "LAYER":
            layer = words[1]
            layers[layer] = []
        elif words and layer is not None:
            layers[layer].append(line)
        elif words:
            fail(f"obstruction line outside a layer: {line.strip()}")
    return layers


def subtract(die, holes):
    """Rectangles that cover die outside holes: vertical slabs, joined where alike."""
    width, height = die
    holes = [(max(x0, 0), max(y0, 0), min(x1, width), min(y1, height))
             for x0, y0, x1, y1 in holes]
    holes = [box for box in holes if box[0] < box[2] and box[1] < box[3]]
    edges = sorted({0, width} | {box[0] for box in holes} | {box[2] for box in holes})
    slabs = []
    for left, right in zip(edges, edges[1:]):
        covered = sorted((box[1], box[3]) for box in holes if box[0] <= left and box[2] >= right)
        free = []
        bottom = 0
        for low, high in covered:
            if low > bottom:
                free.append((bottom, low))
            bottom = max(bottom, high)
        if bottom < height:
            free.append((bottom, height))
        if slabs and slabs[-1][1] == left and slabs[-1][2] == free:
            slabs[-1][1] = right
        else:
            slabs.append([left, right, free])
    return [(left, low, right, high) for left, right, free in slabs for low, high in free]


def main():
    parser = argparse.ArgumentParser(description="Replace the obstructions of a block abstract.")
    parser.add_argument("--cover", default="", metavar="LAYERS",
                        help="comma-separated layers blocked over the whole block")
    parser.add_argument("--around-pins", default="", metavar="LAYERS",
                        help="comma-separated layers blocked over the whole block but for the pin shapes")
    parser.add_argument("input")
    parser.add_argument("output")
    args = parser.parse_args()

    with open(args.input) as stream:
        lines = stream.read().splitlines()
    units, size, pin_shapes, obs_begin, obs_end, macro_end = read_abstract(lines)
    if obs_begin is None:
        before, writer_layers, after = lines[:macro_end], {}, lines[macro_end:]
    else:
        before, after = lines[:obs_begin], lines[obs_end + 1:]
        writer_layers = read_obstruction_layers(lines[obs_begin + 1:obs_end])

    # build the new layers, keep the writer's other layers as they were
    die = (0, 0, size[0], size[1])
    obstructions = {}
    cover = [layer for layer in args.cover.split(",") if layer]
    around_pins = [layer for layer in args.around_pins.split(",") if layer]
    for layer in cover:
        obstructions[layer] = [die]
    if cover:
        print(f"obstructions: {' '.join(cover)} over the whole block")
    for layer in around_pins:
        pins = pin_shapes.get(layer, [])
        obstructions[layer] = subtract(size, pins)
        count = len(obstructions[layer])
        print(f"obstructions: {layer} around {len(pins)} pin shapes, {count} rectangle{'s' if count != 1 else ''}")
    kept = [layer for layer in writer_layers if layer not in obstructions]
    if kept:
        print(f"obstructions: kept as written {' '.join(kept)}")

    # write the OBS block, with pins on a cover layer left under it as the writer leaves them
    block = ["  OBS"]
    for layer in list(writer_layers) + [name for name in obstructions if name not in writer_layers]:
        block.append(f"    LAYER {layer} ;")
        if layer in obstructions:
            for box in obstructions[layer]:
                block.append("     RECT  " + " ".join(to_microns(value, units) for value in box) + " ;")
        else:
            block.extend(writer_layers[layer])
    block.append("  END")

    with open(args.output, "w") as stream:
        stream.write("\n".join(before + block + after) + "\n")


if __name__ == "__main__":
    main()
