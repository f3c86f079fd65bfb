#!/usr/bin/env python3
"""Footprint of one abstract against another"""

import argparse
import collections
import os
import sys
from decimal import Decimal, InvalidOperation

# Statements of the top level and the macro that do not bear on the footprint.
TOP_IGNORED = {"VERSION", "BUSBITCHARS", "DIVIDERCHAR", "NAMESCASESENSITIVE"}
MACRO_IGNORED = {"FOREIGN", "SYMMETRY", "SITE", "PROPERTY"}
PIN_IGNORED = {"PROPERTY"}


class Unparsed(Exception):
    pass


def number(word, path, line):
    try:
        return Decimal(word)
    except InvalidOperation:
        raise Unparsed(f"{path}:{line}: {word} is not a number") from None


def statement(words, count, path, line):
    """Words of a one-line statement ended by ';', without the ';'."""
    if words[-1] != ";" or len(words) != count + 1:
        raise Unparsed(f"{path}:{line}: expected {count} words and ';': {' '.join(words)}")
    return words[:-1]


def read_abstract(path, macro_name):
    """Class, size, origin and pins of one macro: direction, use and the shapes of each port."""
    if not os.path.isfile(path):
        raise Unparsed(f"no file {path}")
    with open(path) as stream:
        text = stream.read().splitlines()

    macro = {"pins": {}}
    section = "top"
    pin = port = layer = None
    found = False
    for line, raw in enumerate(text, 1):
        content = raw.split("#", 1)[0]
        words = content.replace(";", " ; ").split()
        if not words:
            continue
        keyword = words[0]

        if section == "top":
            if keyword in TOP_IGNORED:
                continue
            if keyword == "UNITS":
                section = "units"
            elif keyword == "MACRO":
                name = statement(words + [";"], 2, path, line)[1]
                if name != macro_name:
                    raise Unparsed(f"{path}:{line}: macro {name}, expected {macro_name}")
                if found:
                    raise Unparsed(f"{path}:{line}: macro {name} appears twice")
                found = True
                section = "macro"
            elif words == ["END", "LIBRARY"]:
                section = "done"
            else:
                raise Unparsed(f"{path}:{line}: unexpected {raw.strip()}")

        elif section == "units":
            if keyword == "DATABASE":
                macro["units"] = statement(words, 3, path, line)[2]
            elif words == ["END", "UNITS"]:
                section = "top"
            else:
                raise Unparsed(f"{path}:{line}: unexpected {raw.strip()} in UNITS")

        elif section == "macro":
            if keyword in MACRO_IGNORED:
                continue
            if keyword == "CLASS":
                macro["class"] = " ".join(statement(words, len(words) - 1, path, line)[1:])
            elif keyword == "SIZE":
                values = statement(words, 4, path, line)
                if values[2] != "BY":
                    raise Unparsed(f"{path}:{line}: unexpected {raw.strip()}")
                macro["size"] = (number(values[1], path, line), number(values[3], path, line))
            elif keyword == "ORIGIN":
                values = statement(words, 3, path, line)
                macro["origin"] = (number(values[1], path, line), number(values[2], path, line))
            elif keyword == "PIN":
                pin = statement(words + [";"], 2, path, line)[1]
                if pin in macro["pins"]:
                    raise Unparsed(f"{path}:{line}: pin {pin} appears twice")
                macro["pins"][pin] = {"direction": None, "use": None, "ports": []}
                section = "pin"
            elif keyword == "OBS":
                section = "obs"
            elif words == ["END", macro_name]:
                section = "top"
            else:
                raise Unparsed(f"{path}:{line}: unexpected {raw.strip()} in macro {macro_name}")

        elif section == "pin":
            entry = macro["pins"][pin]
            if keyword in PIN_IGNORED or keyword.startswith("ANTENNA"):
                continue
            if keyword == "DIRECTION":
                entry["direction"] = " ".join(statement(words, len(words) - 1, path, line)[1:])
            elif keyword == "USE":
                entry["use"] = statement(words, 2, path, line)[1]
            elif keyword == "SHAPE":
                entry["shape"] = statement(words, 2, path, line)[1]
            elif words == ["PORT"]:
                port = collections.Counter()
                layer = None
                section = "port"
            elif words == ["END", pin]:
                if not entry["ports"]:
                    raise Unparsed(f"{path}:{line}: pin {pin} has no port")
                section = "macro"
            else:
                raise Unparsed(f"{path}:{line}: unexpected {raw.strip()} in pin {pin}")

        elif section == "port":
            if keyword == "LAYER":
                layer = statement(words, 2, path, line)[1]
            elif keyword == "RECT":
                if layer is None:
                    raise Unparsed(f"{path}:{line}: RECT before any LAYER in pin {pin}")
                x0, y0, x1, y1 = (number(word, path, line) for word in statement(words, 5, path, line)[1:])
                port[(layer, min(x0, x1), min(y0, y1), max(x0, x1), max(y0, y1))] += 1
            elif words == ["END"]:
                if not port:
                    raise Unparsed(f"{path}:{line}: a port of pin {pin} has no rectangle")
                macro["pins"][pin]["ports"].append(port)
                section = "pin"
            else:
                # polygons, vias and classes of a port would change its shape
                raise Unparsed(f"{path}:{line}: unexpected {raw.strip()} in a port of pin {pin}")

        elif section == "obs":
            if words == ["END"]:
                section = "macro"

        elif section == "done":
            raise Unparsed(f"{path}:{line}: {raw.strip()} after END LIBRARY")

    if not found:
        raise Unparsed(f"{path}: no macro {macro_name}")
    if section != "done":
        raise Unparsed(f"{path}: ends inside {section}, without END LIBRARY")
    for key in ("units", "class", "size"):
        if key not in macro:
            raise Unparsed(f"{path}: macro {macro_name} states no {key}")
    if not macro["pins"]:
        raise Unparsed(f"{path}: macro {macro_name} has no pins")
    for name, entry in macro["pins"].items():
        if entry["direction"] is None or entry["use"] is None:
            raise Unparsed(f"{path}: pin {name} states no direction or use")
    macro.setdefault("origin", (Decimal(0), Decimal(0)))
    return macro


def shapes(entry):
    """Every rectangle of a pin, over all its ports."""
    total = collections.Counter()
    for port in entry["ports"]:
        total.update(port)
    return total


def describe(counter):
    return ", ".join(f"{layer} ({x0} {y0}) ({x1} {y1})" + (f" x{count}" if count > 1 else "")
                     for (layer, x0, y0, x1, y1), count in sorted(counter.items()))


def compare(reference, abstract):
    """Lines naming each difference of size, class, origin and pins."""
    differences = []
    for key in ("units", "class", "size", "origin"):
        if reference[key] != abstract[key]:
            differences.append(f"{key} differs: {reference[key]} in the reference, {abstract[key]} here")

    missing = sorted(set(reference["pins"]) - set(abstract["pins"]))
    extra = sorted(set(abstract["pins"]) - set(reference["pins"]))
    differences += [f"pin {name} is missing" for name in missing]
    differences += [f"pin {name} is not in the reference" for name in extra]

    for name in sorted(set(reference["pins"]) & set(abstract["pins"])):
        old, new = reference["pins"][name], abstract["pins"][name]
        for key in ("direction", "use", "shape"):
            if old.get(key) != new.get(key):
                differences.append(f"pin {name} differs: {key} {old.get(key)} in the reference, {new.get(key)} here")
        old_shapes, new_shapes = shapes(old), shapes(new)
        if old_shapes != new_shapes:
            differences.append(f"pin {name} differs: {describe(old_shapes - new_shapes) or 'nothing'} in the reference, "
                               f"{describe(new_shapes - old_shapes) or 'nothing'} here")
        elif sorted(map(sorted, old["ports"])) != sorted(map(sorted, new["ports"])):
            differences.append(f"pin {name} differs: its rectangles are grouped in other ports")
    return differences


def main():
    parser = argparse.ArgumentParser(description="Compare die size and every pin's layer, shape and place "
                                                 "of two LEF abstracts of one macro.")
    parser.add_argument("--reference", required=True, help="abstract of the released footprint")
    parser.add_argument("--lef", required=True, help="abstract to hold to it")
    parser.add_argument("--macro", default="qnt")
    args = parser.parse_args()

    abstracts = {}
    for role, path in (("reference", args.reference), ("abstract", args.lef)):
        print(f"footprint: reading the {role} {path}", flush=True)
        try:
            abstracts[role] = read_abstract(path, args.macro)
        except Unparsed as error:
            print(f"footprint: FAIL {error}")
            return 2
        macro = abstracts[role]
        rectangles = sum(sum(shapes(entry).values()) for entry in macro["pins"].values())
        width, height = macro["size"]
        print(f"footprint: {role}: {width} x {height} um, {len(macro['pins'])} pins in {rectangles} rectangles",
              flush=True)

    differences = compare(abstracts["reference"], abstracts["abstract"])
    for line in differences:
        print(f"footprint: {line}")
    if differences:
        print(f"footprint: FAIL {len(differences)} difference{'s' if len(differences) > 1 else ''} "
              f"between {args.lef} and {args.reference}")
        return 1
    reference = abstracts["reference"]
    width, height = reference["size"]
    layers = sorted({shape[0] for entry in reference["pins"].values() for shape in shapes(entry)})
    print(f"footprint: PASS {args.lef} has the reference's {width} x {height} um outline and its "
          f"{len(reference['pins'])} pins with the same direction, layer ({', '.join(layers)}), shape and place")
    return 0


if __name__ == "__main__":
    sys.exit(main())
