#!/usr/bin/env python3
"""Abstract pins against the layout"""

import argparse
import collections
import os
import re
import sys
import xml.etree.ElementTree as ElementTree
from decimal import Decimal

import klayout.db as kdb


class Unparsed(Exception):
    pass


def read_layer_map(technology):
    """Name to (layer, datatype) from the kit's LEF/DEF layer map."""
    root = ElementTree.parse(technology).getroot()
    text = root.findtext("reader-options/lefdef/layer-map") or ""
    layers = {name: (int(layer), int(datatype))
              for name, layer, datatype in re.findall(r"'(\S+)\s*:\s*(\d+)/(\d+)'", text)}
    if not layers:
        raise Unparsed(f"no LEF/DEF layer map in {technology}")
    return layers


def read_abstract(path, macro_name, gds_units):
    """Size and pin rectangles of one macro, in GDS database units."""
    with open(path) as stream:
        lines = stream.read().splitlines()
    lef_units = None
    macro = None
    size = None
    pins = {}
    obstructions = collections.defaultdict(list)
    pin = layer = None
    section = "top"

    def to_units(word, number):
        value = Decimal(word) * gds_units
        if value != value.to_integral_value():
            raise Unparsed(f"{path}:{number}: {word} is off the layout's grid")
        return int(value)

    def box(words, number):
        if len(words) != 5:
            raise Unparsed(f"{path}:{number}: RECT with {len(words) - 1} values")
        x0, y0, x1, y1 = (to_units(word, number) for word in words[1:5])
        return (min(x0, x1), min(y0, y1), max(x0, x1), max(y0, y1))

    for number, line in enumerate(lines, 1):
        words = line.replace(";", " ").split()
        if not words or words[0].startswith("#"):
            continue
        keyword = words[0]
        if section == "top":
            if keyword == "DATABASE":
                lef_units = int(words[2])
            elif keyword == "MACRO" and words[1] == macro_name:
                macro = words[1]
                section = "macro"
        elif section == "macro":
            if keyword == "SIZE":
                size = (to_units(words[1], number), to_units(words[3], number))
            elif keyword == "ORIGIN" and (Decimal(words[1]), Decimal(words[2])) != (0, 0):
                raise Unparsed(f"{path}:{number}: origin {words[1]} {words[2]} is not handled")
            elif keyword == "PIN":
                pin = words[1]
                if pin in pins:
                    raise Unparsed(f"{path}:{number}: pin {pin} appears twice")
                pins[pin] = collections.Counter()
                section = "pin"
            elif keyword == "OBS":
                section = "obs"
            elif keyword == "END" and len(words) > 1 and words[1] == macro:
                section = "done"
            elif keyword not in ("FOREIGN", "CLASS", "SYMMETRY", "SITE", "ORIGIN", "PROPERTY"):
                raise Unparsed(f"{path}:{number}: {line.strip()}")
        elif section == "pin":
            if keyword == "PORT":
                section = "port"
            elif keyword == "END" and len(words) > 1 and words[1] == pin:
                section = "macro"
            elif keyword not in ("DIRECTION", "USE", "SHAPE") and not keyword.startswith("ANTENNA"):
                raise Unparsed(f"{path}:{number}: {line.strip()}")
        elif section == "port":
            if keyword == "LAYER":
                layer = words[1]
            elif keyword == "RECT":
                pins[pin][(layer, box(words, number))] += 1
            elif keyword == "END" and len(words) == 1:
                section = "pin"
            else:
                raise Unparsed(f"{path}:{number}: {line.strip()}")
        elif section == "obs":
            if keyword == "LAYER":
                layer = words[1]
            elif keyword == "RECT":
                obstructions[layer].append(box(words, number))
            elif keyword == "END" and len(words) == 1:
                section = "macro"
            else:
                raise Unparsed(f"{path}:{number}: {line.strip()}")
    if macro is None or section != "done":
        raise Unparsed(f"{path}: no complete macro {macro_name}")
    if lef_units is None or size is None:
        raise Unparsed(f"{path}: no units or size")
    return size, pins, obstructions


def read_layout(path, top_name, layer_map, routing_layers):
    """Die box, pin rectangles by name, and label problems of the top cell."""
    layout = kdb.Layout()
    layout.read(path)
    top = layout.cell(top_name)
    if top is None:
        raise Unparsed(f"{path}: no cell {top_name}")
    problems = []

    die_index = layout.find_layer(*layer_map["DIEAREA"])
    dies = [] if die_index is None else [shape.box for shape in top.shapes(die_index).each() if shape.is_box()]
    if len(dies) != 1:
        raise Unparsed(f"{path}: {len(dies)} die area boxes in {top_name}, expected 1")
    die = dies[0]
    if not top.bbox().inside(die):
        problems.append(f"layout {top.dbbox()} extends past the die area {die.to_dtype(layout.dbu)}")

    # Name each pin shape by the label inside it, or else by the net name
    # that the DEF reader attaches, since the supply pins get one label per net.
    pins = collections.defaultdict(collections.Counter)
    shapes = 0
    labels = 0
    for layer in routing_layers:
        pin_index = layout.find_layer(*layer_map[f"{layer}.PIN"])
        label_index = layout.find_layer(*layer_map[f"{layer}.LABEL"])
        texts = [] if label_index is None else list(top.shapes(label_index).each())
        boxes = [] if pin_index is None else list(top.shapes(pin_index).each())
        named = []
        for shape in boxes:
            if not shape.is_box():
                raise Unparsed(f"{path}: {layer} pin shape {shape.dpolygon} is not a rectangle")
            inside = {text.text.string for text in texts
                      if text.is_text() and shape.box.contains(text.text.trans.disp)}
            net = shape.property(1)
            if len(inside) > 1:
                problems.append(f"{layer} pin shape {shape.dbox} has labels {sorted(inside)}")
                continue
            if inside and net is not None and net not in inside:
                problems.append(f"{layer} pin shape {shape.dbox} has label {inside.pop()} but net {net}")
                continue
            name = inside.pop() if inside else net
            if name is None:
                problems.append(f"{layer} pin shape {shape.dbox} has no label or net name")
                continue
            named.append((name, shape.box))
            pins[name][(layer, (shape.box.left, shape.box.bottom, shape.box.right, shape.box.top))] += 1
        for text in texts:
            if not text.is_text():
                continue
            point = text.text.trans.disp
            if not any(name == text.text.string and box.contains(point) for name, box in named):
                problems.append(f"{layer} label {text.text.string} at {text.dtext.trans.disp} "
                                f"is on no pin shape of that name")
        shapes += len(boxes)
        labels += len(texts)
    return layout.dbu, die, pins, shapes, labels, problems


def main():
    parser = argparse.ArgumentParser(description="Compare a block abstract's size and pins with its GDS.")
    parser.add_argument("--lef", required=True)
    parser.add_argument("--gds", required=True)
    parser.add_argument("--top", required=True)
    parser.add_argument("--platform", required=True, help="the kit's platform folder, for its layer map")
    parser.add_argument("--layers", default="M1,M2,M3,M4,M5,M6,M7,M8,M9", help="routing layers with pins")
    parser.add_argument("--cover", default="", help="layers that the abstract must block over the whole block")
    parser.add_argument("--around-pins", default="",
                        help="layers that the abstract must block over the whole block but its pins")
    args = parser.parse_args()
    routing_layers = [layer for layer in args.layers.split(",") if layer]
    differences = []

    try:
        layer_map = read_layer_map(os.path.join(args.platform, "KLayout", "asap7.lyt"))
        missing = [name for layer in routing_layers for name in (f"{layer}.PIN", f"{layer}.LABEL")
                   if name not in layer_map]
        if missing or "DIEAREA" not in layer_map:
            raise Unparsed(f"layer map lacks {' '.join(missing or ['DIEAREA'])}")
        print(f"lef_pins: reading {args.gds}")
        dbu, die, layout_pins, shapes, labels, problems = read_layout(args.gds, args.top, layer_map, routing_layers)
        gds_units = round(1 / dbu)
        print(f"lef_pins: layout has {len(layout_pins)} pins in {shapes} shapes with {labels} labels")
        print(f"lef_pins: reading {args.lef}")
        size, lef_pins, obstructions = read_abstract(args.lef, args.top, gds_units)
        shape_count = sum(sum(shapes.values()) for shapes in lef_pins.values())
        print(f"lef_pins: abstract has {len(lef_pins)} pins in {shape_count} shapes")
    except (Unparsed, OSError, KeyError, ValueError, RuntimeError) as error:
        print(f"lef_pins: FAIL cannot compare: {error}")
        return 1
    differences += problems

    def microns(value):
        return f"{Decimal(value) / gds_units:f}"

    def square_microns(value):
        return f"{value / gds_units ** 2:.3f}"

    def describe(entry):
        layer, (x0, y0, x1, y1) = entry
        return f"{layer} ({microns(x0)} {microns(y0)}) ({microns(x1)} {microns(y1)})"

    # size against the die area
    if (die.left, die.bottom) != (0, 0) or (die.width(), die.height()) != size:
        differences.append(f"size {microns(size[0])} by {microns(size[1])} but the die area is "
                           f"({microns(die.left)} {microns(die.bottom)}) ({microns(die.right)} {microns(die.top)})")

    # pins by name, layer and rectangle
    for name in sorted(set(lef_pins) | set(layout_pins)):
        if name not in layout_pins:
            differences.append(f"pin {name} is in the abstract only")
        elif name not in lef_pins:
            differences.append(f"pin {name} is in the layout only")
        elif lef_pins[name] != layout_pins[name]:
            only_lef = lef_pins[name] - layout_pins[name]
            only_layout = layout_pins[name] - lef_pins[name]
            differences.append(f"pin {name} differs: abstract only {', '.join(map(describe, only_lef)) or '-'}; "
                               f"layout only {', '.join(map(describe, only_layout)) or '-'}")

    # obstruction layers, where asked
    whole = kdb.Region(kdb.Box(0, 0, size[0], size[1]))
    expected = {layer: whole for layer in args.cover.split(",") if layer}
    for layer in (name for name in args.around_pins.split(",") if name):
        pin_region = kdb.Region([kdb.Box(*box) for pins in lef_pins.values()
                                 for (pin_layer, box) in pins if pin_layer == layer])
        expected[layer] = whole - pin_region
    for layer, region in expected.items():
        drawn = kdb.Region([kdb.Box(*box) for box in obstructions.get(layer, [])])
        extra = (drawn - region).area()
        short = (region - drawn).area()
        if extra or short:
            differences.append(f"obstruction {layer} leaves {square_microns(short)} um2 open and "
                               f"covers {square_microns(extra)} um2 too much")
        else:
            count = len(obstructions[layer])
            print(f"lef_pins: obstruction {layer} as required, {count} rectangle{'s' if count != 1 else ''}")

    for line in differences:
        print(f"lef_pins: {line}")
    if differences:
        count = len(differences)
        print(f"lef_pins: FAIL {count} difference{'s' if count != 1 else ''} between {args.lef} and {args.gds}")
        return 1
    print(f"lef_pins: PASS size {microns(size[0])} by {microns(size[1])} and {len(lef_pins)} pins "
          f"in {shape_count} shapes agree")
    return 0


if __name__ == "__main__":
    sys.exit(main())
