#!/usr/bin/env python3
"""Join the functional and capture timing models of one corner into one Liberty cell with modes."""

import argparse
import re
import sys

TOKEN = re.compile(r'/\*.*?\*/|\\\n|"(?:[^"\\]|\\.)*"|[{}();:,]|[^\s{}();:,"]+|\s+', re.S)


class Node:
    def __init__(self, kind, name, args, start):
        self.kind = kind
        self.name = name
        self.args = args
        self.start = start
        self.end = start
        self.value = None
        self.children = []

    def groups(self, name):
        return [child for child in self.children if child.kind == "group" and child.name == name]

    def attribute(self, name):
        for child in self.children:
            if child.kind == "simple" and child.name == name:
                return child.value.strip('"')
        return None


def tokens(text):
    for match in TOKEN.finditer(text):
        token = match.group()
        if token.isspace() or token.startswith("/*") or token == "\\\n":
            continue
        yield token, match.start(), match.end()


def parse(text, path):
    """Tree of the file's groups and attributes."""
    stream = list(tokens(text))
    root = Node("group", "", [], 0)
    stack = [root]
    index = 0

    def fail(message):
        offset = stream[min(index, len(stream) - 1)][1]
        line = text.count("\n", 0, offset) + 1
        raise SystemExit(f"views: FAIL {path}:{line}: {message}")

    while index < len(stream):
        token, start, end = stream[index]
        if token == "}":
            if len(stack) == 1:
                fail("unmatched brace")
            stack[-1].end = end
            stack.pop()
            index += 1
            continue
        if index + 1 >= len(stream):
            fail(f"statement {token} not ended")
        following = stream[index + 1][0]
        if following == ":":
            values = []
            index += 2
            while index < len(stream) and stream[index][0] != ";":
                values.append(stream[index][0])
                index += 1
            if index >= len(stream):
                fail(f"attribute {token} not ended")
            node = Node("simple", token, [], start)
            node.value = " ".join(values)
            node.end = stream[index][2]
            stack[-1].children.append(node)
            index += 1
        elif following == "(":
            args = []
            index += 2
            while index < len(stream) and stream[index][0] != ")":
                if stream[index][0] != ",":
                    args.append(stream[index][0].strip('"'))
                index += 1
            if index >= len(stream):
                fail(f"arguments of {token} not closed")
            index += 1
            if index < len(stream) and stream[index][0] == "{":
                node = Node("group", token, args, start)
                stack[-1].children.append(node)
                stack.append(node)
                index += 1
            else:
                node = Node("complex", token, args, start)
                node.end = stream[index - 1][2]
                if index < len(stream) and stream[index][0] == ";":
                    node.end = stream[index][2]
                    index += 1
                stack[-1].children.append(node)
        else:
            fail(f"unexpected {token} {following}")
    if len(stack) != 1:
        fail("file ends inside a group")
    libraries = root.groups("library")
    if len(libraries) != 1:
        raise SystemExit(f"views: FAIL {path}: {len(libraries)} library groups")
    return libraries[0]


def templates(library):
    """Each table template's definition by name."""
    found = {}
    for group in library.groups("lu_table_template"):
        found[group.args[0]] = tuple(
            (child.name, child.value if child.kind == "simple" else ",".join(child.args))
            for child in group.children)
    return found


def pins(group, prefix=""):
    """Every pin group of the cell, with bus members."""
    for child in group.children:
        if child.kind != "group":
            continue
        if child.name == "pin":
            yield child.args[0], child
        elif child.name == "bus":
            yield from pins(child)


def numbers(text):
    items = [item for item in re.split(r"[\s,\\]+", text) if item]
    return [float(item) for item in items]


class Table:
    """One lookup table of an arc, with its axes from its template."""

    def __init__(self, group, definitions):
        template = group.args[0] if group.args else "scalar"
        definition = dict(definitions.get(template, ()))
        self.variables = tuple(definition[name] for name in ("variable_1", "variable_2") if name in definition)
        self.axes = [numbers(definition[name]) for name in ("index_1", "index_2") if name in definition]
        for child in group.children:
            if child.kind == "complex" and child.name.startswith("index_"):
                self.axes[int(child.name[-1]) - 1] = numbers(",".join(child.args))
        rows = [child for child in group.children if child.kind == "complex" and child.name == "values"]
        if len(rows) != 1:
            raise SystemExit(f"views: FAIL a {group.name} table without one values list")
        self.values = numbers(",".join(rows[0].args))
        expected = 1
        for axis in self.axes:
            expected *= len(axis)
        if len(self.values) != expected:
            raise SystemExit(f"views: FAIL a {group.name} table with {len(self.values)} values for axes of {expected}")

    def at(self, point):
        """Value at a point, linear between the entries and beyond the last."""
        if not self.axes:
            return self.values[0]
        weights = []
        for axis, coordinate in zip(self.axes, point):
            if len(axis) == 1:
                weights.append([(0, 1.0)])
                continue
            upper = 1
            while upper < len(axis) - 1 and axis[upper] < coordinate:
                upper += 1
            fraction = (coordinate - axis[upper - 1]) / (axis[upper] - axis[upper - 1])
            weights.append([(upper - 1, 1.0 - fraction), (upper, fraction)])
        total = 0.0
        if len(weights) == 1:
            for index, weight in weights[0]:
                total += weight * self.values[index]
        else:
            width = len(self.axes[1])
            for row, row_weight in weights[0]:
                for column, column_weight in weights[1]:
                    total += row_weight * column_weight * self.values[row * width + column]
        return total


def differs(first, second):
    """Largest difference of two tables over the entries of both, or None if they have other axes."""
    if first.variables != second.variables or len(first.axes) != len(second.axes):
        return None
    grids = []
    for one, other in zip(first.axes, second.axes):
        top = min(one[-1], other[-1])
        grids.append(sorted({value for value in one + other if value <= top}))
    points = [()]
    for grid in grids:
        points = [point + (value,) for point in points for value in grid]
    return max(abs(first.at(point) - second.at(point)) for point in points)


def arc_difference(first, second, first_templates, second_templates):
    """Largest difference of two arcs' tables, or None if they are not the same kind of arc."""
    def attributes(arc):
        return sorted((child.name, child.value) for child in arc.children if child.kind == "simple")

    def tables(arc, definitions):
        return {child.name: Table(child, definitions) for child in arc.children if child.kind == "group"}

    if attributes(first) != attributes(second):
        return None
    first_tables = tables(first, first_templates)
    second_tables = tables(second, second_templates)
    if sorted(first_tables) != sorted(second_tables):
        return None
    worst = 0.0
    for name, table in first_tables.items():
        difference = differs(table, second_tables[name])
        if difference is None:
            return None
        worst = max(worst, difference)
    return worst


def pair_difference(first_arcs, second_arcs, first_templates, second_templates):
    """Largest difference between two lists of arcs of one pair of ports, or None if they differ in kind."""
    def order(arc):
        return repr(sorted((child.name, child.value) for child in arc.children if child.kind == "simple"))

    if len(first_arcs) != len(second_arcs):
        return None
    worst = 0.0
    for first, second in zip(sorted(first_arcs, key=order), sorted(second_arcs, key=order)):
        difference = arc_difference(first, second, first_templates, second_templates)
        if difference is None:
            return None
        worst = max(worst, difference)
    return worst


def arcs_by_pair(library, definitions):
    cells = library.groups("cell")
    if len(cells) != 1:
        raise SystemExit(f"views: FAIL {len(cells)} cells in a model")
    pairs = {}
    pin_nodes = {}
    for name, pin in pins(cells[0]):
        pin_nodes[name] = pin
        for timing in pin.groups("timing"):
            key = (name, timing.attribute("related_pin") or "")
            pairs.setdefault(key, []).append(timing)
    return cells[0], pin_nodes, pairs


def indentation(text, offset):
    line_start = text.rfind("\n", 0, offset) + 1
    return text[line_start:offset]


def main():
    parser = argparse.ArgumentParser(description=__doc__)
    parser.add_argument("--func", required=True, help="model written under the functional views constraints")
    parser.add_argument("--capture", required=True, help="model written under the capture views constraints")
    parser.add_argument("--mode-pin", default="test_mode", help="input that selects the mode")
    parser.add_argument("--tolerance", type=float, default=1.0,
                        help="largest difference of two arcs' tables, in ps, that still counts as one arc")
    parser.add_argument("--out", required=True)
    args = parser.parse_args()

    texts = {}
    for side, path in (("func", args.func), ("capture", args.capture)):
        with open(path) as stream:
            texts[side] = stream.read()
    func_library = parse(texts["func"], args.func)
    capture_library = parse(texts["capture"], args.capture)
    func_templates = templates(func_library)
    capture_templates = templates(capture_library)
    func_cell, func_pins, func_pairs = arcs_by_pair(func_library, func_templates)
    capture_cell, capture_pins, capture_pairs = arcs_by_pair(capture_library, capture_templates)

    # both models must describe the same ports
    if sorted(func_pins) != sorted(capture_pins):
        extra = sorted(set(func_pins) ^ set(capture_pins))
        raise SystemExit(f"views: FAIL the two models differ in their pins: {' '.join(extra[:10])}")
    if args.mode_pin not in func_pins:
        raise SystemExit(f"views: FAIL the models have no pin {args.mode_pin}")
    if func_pairs.get((args.mode_pin, "")) or any(pair[1] == args.mode_pin and pair[0] != f"{args.mode_pin}_out"
                                                  for pair in func_pairs):
        raise SystemExit(f"views: FAIL {args.mode_pin} has arcs besides its pass-through")

    # Keep a pair's arcs without a mode where capture has none, because that
    # mode then holds the input constant, or where both models agree within
    # the tolerance, which covers the writer's own rounding and table axes.
    tagged = []
    added = []
    same = 0
    worst_same = 0.0
    for key in sorted(set(func_pairs) | set(capture_pairs)):
        func_arcs = func_pairs.get(key, [])
        capture_arcs = capture_pairs.get(key, [])
        if not capture_arcs:
            continue
        difference = pair_difference(func_arcs, capture_arcs, func_templates, capture_templates)
        if difference is not None and difference <= args.tolerance:
            same += 1
            worst_same = max(worst_same, difference)
            continue
        tagged.extend(func_arcs)
        added.append((key[0], capture_arcs))
        if not func_arcs:
            change = "capture only"
        elif difference is None:
            change = "other arcs"
        else:
            change = f"up to {difference:.2f} apart"
        print(f"views: {key[0]} to {key[1] or 'its tree'}: {len(func_arcs)} functional and "
              f"{len(capture_arcs)} capture arcs, {change}")

    # Reuse a functional template of the same definition, else add one.
    names_by_definition = {}
    for name, definition in func_templates.items():
        names_by_definition.setdefault(definition, name)
    template_numbers = [int(found) for name in func_templates for found in re.findall(r"^template_(\d+)$", name)]
    next_number = max(template_numbers, default=0) + 1
    renames = {}
    new_templates = []
    for _, arcs in added:
        for arc in arcs:
            for table in arc.children:
                if table.kind != "group" or not table.args or table.args[0] not in capture_templates:
                    continue
                old = table.args[0]
                if old in renames:
                    continue
                definition = capture_templates[old]
                if definition not in names_by_definition:
                    name = f"template_{next_number}"
                    next_number += 1
                    names_by_definition[definition] = name
                    new_templates.append((name, definition))
                renames[old] = names_by_definition[definition]

    edits = []
    text = texts["func"]

    # templates after the last one of the functional model
    last_template = func_library.groups("lu_table_template")[-1]
    indent = indentation(text, last_template.start)
    block = ""
    for name, definition in new_templates:
        block += f"\n{indent}lu_table_template({name}) {{\n"
        for attribute, value in definition:
            if attribute.startswith("index_"):
                block += f'{indent}  {attribute}("{value}");\n'
            else:
                block += f"{indent}  {attribute} : {value};\n"
        block += f"{indent}}}"
    if block:
        edits.append((last_template.end, block))

    # the mode selection, after the cell's supply pins
    anchor = func_cell.groups("pg_pin")[-1] if func_cell.groups("pg_pin") else func_cell.children[0]
    indent = indentation(text, anchor.start)
    pin = args.mode_pin
    edits.append((anchor.end,
                  f"\n{indent}mode_definition(\"{pin}\") {{\n"
                  f"{indent}  mode_value(\"func\") {{\n"
                  f"{indent}    when : \"!{pin}\";\n"
                  f"{indent}    sdf_cond : \"{pin} == 1'b0\";\n"
                  f"{indent}  }}\n"
                  f"{indent}  mode_value(\"capture\") {{\n"
                  f"{indent}    when : \"{pin}\";\n"
                  f"{indent}    sdf_cond : \"{pin} == 1'b1\";\n"
                  f"{indent}  }}\n"
                  f"{indent}}}"))

    # functional arcs that capture times otherwise
    for arc in tagged:
        opening = text.index("{", arc.start) + 1
        indent = indentation(text, arc.start) + "  "
        edits.append((opening, f"\n{indent}mode(\"{pin}\", \"func\");"))

    # capture's own arcs, at the end of their pin
    source = texts["capture"]
    for name, arcs in added:
        target = func_pins[name]
        closing = target.end - 1
        indent = indentation(text, target.start) + "  "
        block = ""
        for arc in arcs:
            body = source[arc.start:arc.end]
            body = re.sub(r"\b(template_\d+)\b", lambda match: renames.get(match.group(1), match.group(1)), body)
            opening = body.index("{") + 1
            body = body[:opening] + f"\n{indent}  mode(\"{pin}\", \"capture\");" + body[opening:]
            block += f"{indent}{body}\n"
        line_start = text.rfind("\n", 0, closing) + 1
        edits.append((line_start, block))

    for offset, insertion in sorted(edits, key=lambda edit: edit[0], reverse=True):
        text = text[:offset] + insertion + text[offset:]

    # the joined model must read back with every arc in place
    joined = parse(text, args.out)
    joined_pairs = arcs_by_pair(joined, templates(joined))[2]
    expected = sum(len(arcs) for arcs in func_pairs.values()) + sum(len(arcs) for _, arcs in added)
    found = sum(len(arcs) for arcs in joined_pairs.values())
    if found != expected:
        raise SystemExit(f"views: FAIL the joined model has {found} arcs, expected {expected}")
    with open(args.out, "w") as stream:
        stream.write(text)
    print(f"views: {same} pairs of ports alike in both modes within {worst_same:.2f}, {len(tagged)} functional arcs and "
          f"{sum(len(arcs) for _, arcs in added)} capture arcs under the mode of {pin}, "
          f"{len(new_templates)} templates added")
    return 0


if __name__ == "__main__":
    sys.exit(main())
