#!/usr/bin/env python3
"""Mask layers that differ between two GDS files"""

import argparse
import collections
import os
import sys
import time
import traceback
import xml.etree.ElementTree as ElementTree

import klayout.db as kdb

STACK = ["V0"] + [name for level in range(1, 10) for name in (f"M{level}", f"V{level}")]
MARKERS = {"BOUNDARY", "TEXT", "DIEAREA", "SRAMDRC"}
BLACK_BOX_ROW = "black boxes"


class CompareError(Exception):
    pass


def log(message):
    print(f"masks: {message}", flush=True)


def read_layer_names(path):
    """Layer/datatype to (layer name, purpose) from the layer properties file."""
    names = {}
    root = ElementTree.parse(path).getroot()
    for properties in root.iter("properties"):
        source = properties.findtext("source") or ""
        name = properties.findtext("name") or ""
        if "/" not in source or "/" not in name:
            continue
        layer, datatype = source.split("@")[0].split("/")
        words = name.split("/", 1)[1].split()[1:]
        if words == ["Die", "Area"]:
            words = ["DIEAREA", "drawing"]
        if words:
            names[(int(layer), int(datatype))] = (words[0], " ".join(words[1:]) or "drawing")
    return names


def mask_of(names, layer):
    """Mask name of a layer number, from its named datatypes."""
    labels = {label for (number, _), (label, _) in names.items() if number == layer}
    return sorted(labels)[0] if labels else None


def layer_label(names, key):
    if key == BLACK_BOX_ROW:
        return BLACK_BOX_ROW
    if key in names:
        label, purpose = names[key]
        return f"{label} {purpose}"
    mask = mask_of(names, key[0])
    return f"{mask} datatype {key[1]}" if mask else "unknown"


def level_of(names, key):
    if key == BLACK_BOX_ROW:
        return "macro"
    mask = mask_of(names, key[0])
    if mask is None:
        return "unknown"
    if mask in STACK:
        return "metal"
    if mask.upper() in MARKERS:
        return "marker"
    return "base"


def layer_numbers(names):
    numbers = {}
    for (number, _), (label, _) in sorted(names.items()):
        numbers.setdefault(label, number)
    return numbers


def parse_allowed(text, names):
    """Layer numbers from names (M2), ranges in stack order (V1-M7) or numbers (21, 21/0)."""
    numbers = layer_numbers(names)
    allowed = set()
    for token in text.replace(",", " ").split():
        if "-" in token:
            first, last = token.split("-", 1)
            if first not in STACK or last not in STACK:
                raise CompareError(f"allowed range {token} is not in the stack {STACK[0]}..{STACK[-1]}")
            start, end = STACK.index(first), STACK.index(last)
            allowed.update(numbers[name] for name in STACK[start:end + 1] if name in numbers)
        elif token.split("/")[0].isdigit():
            allowed.add(int(token.split("/")[0]))
        elif token in numbers:
            allowed.add(numbers[token])
        else:
            raise CompareError(f"allowed layer {token} is not in the layer map")
    return allowed


def read_layout(path, top_name):
    if not os.path.isfile(path):
        raise CompareError(f"cannot read {path}: no such file")
    layout = kdb.Layout()
    try:
        layout.read(path)
    except RuntimeError as error:
        raise CompareError(f"cannot read {path}: {error}")
    top = layout.cell(top_name)
    if top is None:
        raise CompareError(f"{path} has no cell {top_name}")
    tops = [cell.name for cell in layout.top_cells()]
    if tops != [top_name]:
        raise CompareError(f"{path} has top cells {tops}, expected only {top_name}")
    return layout, top


def shape_key(shape):
    if shape.is_box():
        return ("box", shape.box.left, shape.box.bottom, shape.box.right, shape.box.top)
    if shape.is_path():
        return ("path", shape.path.to_s())
    return ("polygon", shape.polygon.to_s())


def instance_key(instance, names):
    if instance.is_regular_array() or instance.is_complex():
        return (names[instance.cell_index], instance.cplx_trans.to_s(), instance.a.to_s(),
                instance.b.to_s(), instance.na, instance.nb)
    trans = instance.trans
    return (names[instance.cell_index], trans.rot, trans.disp.x, trans.disp.y)


class Summary:
    """Per-layer contents of one file, with the top cell's children kept by key."""

    def __init__(self, path, top_name):
        start = time.time()
        self.path = path
        self.layout, self.top = read_layout(path, top_name)
        layout = self.layout
        self.layers = {}
        for index in layout.layer_indexes():
            info = layout.get_info(index)
            self.layers[(info.layer, info.datatype)] = index
        self.names = [layout.cell(index).name for index in range(layout.cells())]
        log(f"read {path} ({layout.cells()} cells) in {time.time() - start:.1f} s")

        # content of every cell below the top, per layer
        self.cell_content = {}
        self.cell_shapes = {}
        self.cell_texts = {}
        for cell_index in layout.each_cell_bottom_up():
            cell = layout.cell(cell_index)
            if cell_index == self.top.cell_index():
                continue
            content, shapes, texts = {}, {}, {}
            for key, index in self.layers.items():
                items = sorted(shape_key(shape) for shape in cell.shapes(index).each() if not shape.is_text())
                text_count = sum(1 for shape in cell.shapes(index).each() if shape.is_text())
                count = len(items)
                children = []
                for instance in cell.each_inst():
                    child = self.names[instance.cell_index]
                    if self.cell_content[child].get(key):
                        children.append((instance_key(instance, self.names), self.cell_content[child][key]))
                        repeat = instance.na * instance.nb if instance.is_regular_array() else 1
                        count += repeat * self.cell_shapes[child].get(key, 0)
                        text_count += repeat * self.cell_texts[child].get(key, 0)
                if items or children:
                    content[key] = (tuple(items), tuple(sorted(children)))
                if count:
                    shapes[key] = count
                if text_count:
                    texts[key] = text_count
            self.cell_content[cell.name] = content
            self.cell_shapes[cell.name] = shapes
            self.cell_texts[cell.name] = texts

        # children and own shapes of the top cell
        self.instances = collections.Counter()
        self.instance_cells = collections.Counter()
        for instance in self.top.each_inst():
            self.instances[instance_key(instance, self.names)] += 1
            repeat = instance.na * instance.nb if instance.is_regular_array() else 1
            self.instance_cells[self.names[instance.cell_index]] += repeat
        self.top_shapes = {}
        self.top_texts = collections.Counter()
        for key, index in self.layers.items():
            shapes = collections.Counter()
            for shape in self.top.shapes(index).each():
                if shape.is_text():
                    self.top_texts[key] += 1
                else:
                    shapes[shape_key(shape)] += 1
            self.top_shapes[key] = shapes
        log(f"indexed {sum(self.instances.values())} instances of the top cell in {time.time() - start:.1f} s")

    def flat_count(self, key):
        shapes = sum(self.top_shapes.get(key, {}).values())
        texts = self.top_texts.get(key, 0)
        for name, number in self.instance_cells.items():
            shapes += number * self.cell_shapes[name].get(key, 0)
            texts += number * self.cell_texts[name].get(key, 0)
        return shapes, texts

    def region(self, key, area):
        """Flat geometry of one layer inside the area."""
        if key not in self.layers:
            return kdb.Region()
        shapes = kdb.RecursiveShapeIterator(self.layout, self.top, self.layers[key], area, True)
        return kdb.Region(shapes) & area


def dirty_areas(before, after):
    """Boxes per layer outside which the two files hold the same flat geometry."""
    boxes = collections.defaultdict(list)
    black_boxes = []

    # cells of the same name whose content differs, and their instances
    changed_cells = collections.defaultdict(set)
    for name in set(before.cell_content) | set(after.cell_content):
        old = before.cell_content.get(name, {})
        new = after.cell_content.get(name, {})
        for key in set(old) | set(new):
            if old.get(key) != new.get(key):
                changed_cells[name].add(key)

    # instances of the top cell that only one file holds
    only = {}
    only[id(before)] = before.instances - after.instances
    only[id(after)] = after.instances - before.instances
    for summary in (before, after):
        wanted = only[id(summary)]
        for instance in summary.top.each_inst():
            name = summary.names[instance.cell_index]
            moved = wanted and instance_key(instance, summary.names) in wanted
            if not moved and name not in changed_cells:
                continue
            content = summary.cell_content.get(name, {})
            if moved and not content:
                black_boxes.append(f"{name} at {instance.cplx_trans} in {summary.path}")
            keys = set(content) if moved else set()
            keys |= changed_cells.get(name, set())
            for key in keys:
                if key in summary.layers:
                    box = instance.bbox(summary.layers[key])
                    if not box.empty():
                        boxes[key].append(box)

    # shapes of the top cell that only one file holds
    for key in set(before.top_shapes) | set(after.top_shapes):
        old = before.top_shapes.get(key, collections.Counter())
        new = after.top_shapes.get(key, collections.Counter())
        for extra in ((old - new), (new - old)):
            for item in extra:
                if item[0] == "box":
                    boxes[key].append(kdb.Box(*item[1:]))
                elif item[0] == "path":
                    boxes[key].append(kdb.Path.from_s(item[1]).bbox())
                else:
                    boxes[key].append(kdb.Polygon.from_s(item[1]).bbox())
    return boxes, black_boxes, changed_cells


def compare(before, after, names, allowed, report):
    start = time.time()
    if before.layout.dbu != after.layout.dbu:
        raise CompareError(f"database units differ: {before.layout.dbu} and {after.layout.dbu}")
    boxes, black_boxes, changed_cells = dirty_areas(before, after)
    log(f"found {sum(len(items) for items in boxes.values())} areas to compare on {len(boxes)} layers "
        f"in {time.time() - start:.1f} s")
    for name in sorted(changed_cells):
        if name not in before.cell_content or name not in after.cell_content:
            where = "before" if name in before.cell_content else "after"
            log(f"cell {name} is only in the {where} file")
        else:
            log(f"cell {name} differs on {len(changed_cells[name])} layers")

    # exclusive-or of the flat geometry inside the areas that differ
    rows = []
    differing = []
    for key in sorted(set(before.layers) | set(after.layers)):
        (old_shapes, old_texts), (new_shapes, new_texts) = before.flat_count(key), after.flat_count(key)
        shapes, texts = (old_shapes, new_shapes), (old_texts, new_texts)
        status = "unchanged"
        if key in boxes:
            area = kdb.Region()
            for box in boxes[key]:
                area.insert(box)
            area.merge()
            difference = before.region(key, area) ^ after.region(key, area)
            if difference.is_empty():
                status = "unchanged"
            else:
                count = difference.merged().count()
                status = f"changed ({count} polygon{'s' if count > 1 else ''})"
                differing.append(key)
        elif shapes == (0, 0):
            status = "text only" if any(texts) else "empty"
        rows.append((key, shapes, texts, status))
    if black_boxes:
        differing.append(BLACK_BOX_ROW)
    log(f"compared in {time.time() - start:.1f} s")

    # report
    lines = [f"Before: {before.path}", f"After:  {after.path}", ""]
    lines.append("Text labels are counted but never compared, because they make no mask.")
    lines.append("")
    header = f"{'layer':>8}  {'name':<22} {'level':<7} {'shapes before':>14} {'shapes after':>13} {'texts':>17}  status"
    lines += [header, "-" * len(header)]
    for key, shapes, texts, status in rows:
        number = f"{key[0]}/{key[1]}"
        text_pair = f"{texts[0]}/{texts[1]}" if any(texts) else "-"
        lines.append(f"{number:>8}  {layer_label(names, key):<22} {level_of(names, key):<7} "
                     f"{shapes[0]:>14} {shapes[1]:>13} {text_pair:>17}  {status}")
    lines.append("")
    for item in black_boxes:
        lines.append(f"Black box placed differently: {item}")
    if black_boxes:
        lines.append("")

    def label(key):
        return BLACK_BOX_ROW if key == BLACK_BOX_ROW else f"{key[0]}/{key[1]} {layer_label(names, key)}"

    outside = [key for key in differing if key == BLACK_BOX_ROW or key[0] not in allowed]
    base = [key for key in differing if level_of(names, key) == "base"]
    numbers = layer_numbers(names)

    def order(mask):
        return (mask in STACK, STACK.index(mask) if mask in STACK else numbers.get(mask, 0), mask)

    masks = {mask_of(names, key[0]) or f"layer {key[0]}" for key in differing
             if key != BLACK_BOX_ROW and level_of(names, key) != "marker"}
    masks = sorted(masks, key=order)
    allowed_masks = sorted({mask_of(names, number) or str(number) for number in allowed}, key=order)
    lines.append(f"Differing layers: {', '.join(label(key) for key in differing) or 'none'}")
    lines.append(f"Base layers that differ: {', '.join(label(key) for key in base) or 'none'}")
    lines.append(f"Allowed layers: {' '.join(allowed_masks)}")
    lines.append(f"Outside the allowed layers: {', '.join(label(key) for key in outside) or 'none'}")
    if black_boxes:
        masks.append("(and every layer of the black boxes that moved, which the GDS does not hold)")
    lines.append(f"Masks for a respin: {' '.join(masks) or 'none'}")
    text = "\n".join(lines) + "\n"
    print(text, end="", flush=True)
    if report:
        with open(report, "w") as handle:
            handle.write(text)
    return not outside


def shift_instance(source, out, top_name, site_um):
    """Copy a GDS with its lowest logic cell instance moved right by one site."""
    layout, top = read_layout(source, top_name)
    names = [layout.cell(index).name for index in range(layout.cells())]
    skip = ("FILLER", "TAPCELL", "DECAP", "VIA_")
    chosen = None
    for instance in top.each_inst():
        name = names[instance.cell_index]
        if name.startswith(skip) or layout.cell(instance.cell_index).is_empty():
            continue
        box = instance.bbox()
        if chosen is None or (box.bottom, box.left) < (chosen.bbox().bottom, chosen.bbox().left):
            chosen = instance
    if chosen is None:
        raise CompareError(f"{source} has no logic cell to move")
    step = round(site_um / layout.dbu)
    name = names[chosen.cell_index]
    log(f"moving {name} at {chosen.trans} right by {step} database units")
    chosen.transform(kdb.Trans(step, 0))
    layout.write(out)
    log(f"wrote {out}")


def add_rectangle(source, out, top_name, layer_text, width_um, height_um):
    """Copy a GDS with one rectangle added to the top cell on a free spot of one layer, near the middle."""
    try:
        layer, datatype = (int(part) for part in layer_text.split("/"))
    except ValueError:
        raise CompareError(f"layer {layer_text} is not LAYER/DATATYPE") from None
    layout, top = read_layout(source, top_name)
    index = layout.find_layer(layer, datatype)
    if index is None:
        raise CompareError(f"{source} has no layer {layer_text}")
    width, height = round(width_um / layout.dbu), round(height_um / layout.dbu)
    margin = 2 * width
    die = top.bbox()
    middle = die.center()

    # Try spots nearest the middle first. The middle can sit on a rail, so
    # the search steps across rows as well as along them.
    x_step, y_step = 4 * width, max(height // 4, 1)
    offsets = sorted(((column, row) for column in range(-200, 201) for row in range(-40, 41)),
                     key=lambda offset: (abs(offset[0]) * x_step + abs(offset[1]) * y_step, offset))
    for column, row in offsets:
        left, bottom = middle.x + column * x_step, middle.y + row * y_step
        box = kdb.Box(left, bottom, left + width, bottom + height)
        near = kdb.RecursiveShapeIterator(layout, top, index, box.enlarged(margin, margin), False)
        if near.at_end() and die.contains(box.p1) and die.contains(box.p2):
            break
    else:
        raise CompareError(f"no free spot on {layer_text} near the middle of {top_name}")
    top.shapes(index).insert(box)
    log(f"added a {width_um:g} x {height_um:g} um rectangle on {layer_text} at "
        f"({box.left * layout.dbu:.3f}, {box.bottom * layout.dbu:.3f}) um in {top_name}")
    layout.write(out)
    log(f"wrote {out}")


def main():
    parser = argparse.ArgumentParser(description="List the mask layers that differ between two GDS files.")
    parser.add_argument("--top", default="qnt")
    parser.add_argument("--layer-properties", required=True, help="KLayout .lyp file that names the layers")
    subparsers = parser.add_subparsers(dest="command", required=True)
    diff = subparsers.add_parser("diff")
    diff.add_argument("before")
    diff.add_argument("after")
    diff.add_argument("--allowed", default="V1-M7", help="layers that may differ (V1-M7, M8, 21/0)")
    diff.add_argument("--report")
    shift = subparsers.add_parser("shift")
    shift.add_argument("source")
    shift.add_argument("out")
    shift.add_argument("--site", type=float, default=0.054, help="site width in um")
    rectangle = subparsers.add_parser("rectangle")
    rectangle.add_argument("source")
    rectangle.add_argument("out")
    rectangle.add_argument("--layer", required=True, help="LAYER/DATATYPE, such as 19/0")
    rectangle.add_argument("--width", type=float, default=0.018, help="um")
    rectangle.add_argument("--height", type=float, default=0.1, help="um")
    args = parser.parse_args()

    start = time.time()
    try:
        names = read_layer_names(args.layer_properties)
        if args.command == "shift":
            shift_instance(args.source, args.out, args.top, args.site)
            return 0
        if args.command == "rectangle":
            add_rectangle(args.source, args.out, args.top, args.layer, args.width, args.height)
            return 0
        allowed = parse_allowed(args.allowed, names)
        for path in (args.before, args.after):
            if not os.path.isfile(path):
                raise CompareError(f"cannot read {path}: no such file")
        before = Summary(args.before, args.top)
        after = Summary(args.after, args.top)
        passed = compare(before, after, names, allowed, args.report)
    except (CompareError, OSError, ElementTree.ParseError) as error:
        log(f"FAIL {error}")
        return 2
    except Exception:
        traceback.print_exc()
        log("FAIL the comparison crashed")
        return 2
    log(f"finished in {time.time() - start:.1f} s")
    if passed:
        log("PASS every differing layer is allowed")
        return 0
    log("FAIL layers outside the allowed set differ")
    return 1


if __name__ == "__main__":
    sys.exit(main())
