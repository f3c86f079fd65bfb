#!/usr/bin/env python3
"""Spare-cell groups and revision ties"""

import argparse
import gzip
import itertools
import os
import re
import sys
from collections import Counter, defaultdict

# keep the checkout free of compiled modules
sys.dont_write_bytecode = True
sys.path.insert(0, os.path.dirname(os.path.abspath(__file__)))

from plan import PlanError, read_plan, signal_kind  # noqa: E402

ROLES = {
    "tie": "TIELOx1",
    "inv0": "INVx1",
    "inv1": "INVx1",
    "buf": "BUFx4",
    "nand0": "NAND2xp5",
    "nand1": "NAND2xp5",
    "nor0": "NOR2x1",
    "nor1": "NOR2x1",
    "aoi": "AOI21xp5",
    "oai": "OAI21xp5",
    "xor": "XOR2xp5",
    "mux": "AO22x1",
    "hold": "HB4xp67",
    "ff0": "SDFHx1",
    "ff1": "SDFHx1",
}
SPARE_CELL = re.compile(r"spare_g(\d{2})_(\w+)$")
TIE_NET = re.compile(r"spare_g(\d{2})_tie_net$")
REVISION_CELL = re.compile(r"u_ring[./]u_revision[./]g_bit\[(\d+)\][./]u_(high|low)$")
REVISION_MASTERS = {"high": "TIEHIx1", "low": "TIELOx1"}
KIT_MASTER = re.compile(r"(\w+?)_ASAP7_75t_(R|L|SL)$")
PLACED = ("PLACED", "FIXED")
LIBRARY_CLASSES = ("CORE", "CORE TIEHIGH", "CORE TIELOW")
SKIPPED_SECTIONS = ("VIAS", "NONDEFAULTRULES", "SPECIALNETS", "PROPERTYDEFINITIONS", "REGIONS", "GROUPS",
                    "BLOCKAGES", "FILLS", "STYLES", "SLOTS", "SCANCHAINS")
TOP_STATEMENTS = ("VERSION", "DIVIDERCHAR", "BUSBITCHARS", "DESIGN", "UNITS", "DIEAREA", "ROW", "TRACKS",
                  "GCELLGRID", "TECHNOLOGY", "HISTORY")
COMPONENT_OPTIONS = ("SOURCE", "WEIGHT", "REGION", "PROPERTY", "HALO", "ROUTEHALO", "EEQMASTER", "MASKSHIFT")
POWER_UNITS = {"1nW": 1.0, "1pW": 1e-3, "1uW": 1e3, "1mW": 1e6, "10nW": 10.0, "100pW": 0.1, "10pW": 1e-2}


class Unparsed(Exception):
    pass


def plain(name):
    return re.sub(r"\\(.)", r"\1", name)


def base_master(master):
    match = KIT_MASTER.match(master)
    return (match.group(1), match.group(2)) if match else (master, "")


def open_text(path):
    return gzip.open(path, "rt") if path.endswith(".gz") else open(path)


def read_lef(paths):
    """Class, size and signal pins of every macro, and the site sizes."""
    masters = {}
    sites = {}
    for path in paths:
        with open_text(path) as stream:
            lines = stream.read().splitlines()
        section = "top"
        macro = site = pin = None
        for number, line in enumerate(lines, 1):
            words = line.replace(";", " ").split()
            if not words or words[0].startswith("#"):
                continue
            keyword = words[0]
            if section == "top":
                if keyword == "PROPERTYDEFINITIONS":
                    section = "properties"
                elif keyword == "MACRO":
                    macro = words[1]
                    masters[macro] = {"class": None, "size": None, "pins": {}, "file": path}
                    section = "macro"
                elif keyword == "SITE":
                    site = words[1]
                    section = "site"
            elif section == "properties":
                if keyword == "END" and words[1:] == ["PROPERTYDEFINITIONS"]:
                    section = "top"
            elif section == "site":
                if keyword == "SIZE":
                    sites[site] = (float(words[1]), float(words[3]))
                elif keyword == "END" and words[1:] == [site]:
                    section = "top"
            elif section == "macro":
                if keyword == "CLASS":
                    masters[macro]["class"] = " ".join(words[1:])
                elif keyword == "SIZE":
                    masters[macro]["size"] = (float(words[1]), float(words[3]))
                elif keyword == "ORIGIN" and (float(words[1]), float(words[2])) != (0.0, 0.0):
                    raise Unparsed(f"{path}:{number}: origin {words[1]} {words[2]} of {macro} is not handled")
                elif keyword == "PIN":
                    pin = words[1]
                    masters[macro]["pins"][pin] = {"direction": None, "use": "SIGNAL"}
                    section = "pin"
                elif keyword == "OBS":
                    section = "obs"
                elif keyword == "END" and words[1:] == [macro]:
                    if masters[macro]["class"] is None or masters[macro]["size"] is None:
                        raise Unparsed(f"{path}:{number}: {macro} has no class or size")
                    section = "top"
            elif section == "pin":
                if keyword == "DIRECTION":
                    masters[macro]["pins"][pin]["direction"] = words[1]
                elif keyword == "USE":
                    masters[macro]["pins"][pin]["use"] = words[1]
                elif keyword == "PORT":
                    section = "port"
                elif keyword == "END" and words[1:] == [pin]:
                    if masters[macro]["pins"][pin]["direction"] is None:
                        raise Unparsed(f"{path}:{number}: pin {pin} of {macro} has no direction")
                    section = "macro"
            elif section in ("port", "obs"):
                if keyword == "END" and len(words) == 1:
                    section = "pin" if section == "port" else "macro"
        if section != "top":
            raise Unparsed(f"{path}: ends inside {section} {macro or site}")
    return masters, sites


def statements(stream, first):
    """Token lists of the statements of one DEF section, up to its END line."""
    tokens = []
    number = first
    for number, line in enumerate(stream, first + 1):
        words = line.split()
        if not words:
            continue
        if not tokens and words[0] == "END":
            return number
        tokens.extend(words)
        if tokens[-1] == ";":
            yield number, tokens
            tokens = []
    raise Unparsed(f"DEF ends inside a section after line {number}")


class Layout:
    def __init__(self, path):
        self.path = path
        self.units = None
        self.rows = []
        self.components = {}
        self.nets = {}
        self.pin_nets = {}
        self.counts = {}
        self.read()

    def read(self):
        with open(self.path) as stream:
            number = 0
            pending = []
            for line in stream:
                number += 1
                words = line.split()
                if not words or words[0].startswith("#"):
                    continue
                if pending:
                    pending.extend(words)
                    if pending[-1] == ";":
                        self.top_statement(pending, number)
                        pending = []
                    continue
                keyword = words[0]
                if keyword == "END" and words[1:] == ["DESIGN"]:
                    break
                if keyword in ("COMPONENTS", "NETS", "PINS") + SKIPPED_SECTIONS:
                    if len(words) >= 3 and words[2] == ";":
                        self.counts[keyword] = int(words[1])
                    elif keyword != "PROPERTYDEFINITIONS":
                        raise Unparsed(f"{self.path}:{number}: {line.strip()}")
                    number = self.section(keyword, stream, number)
                elif keyword in TOP_STATEMENTS:
                    pending = list(words)
                    if pending[-1] == ";":
                        self.top_statement(pending, number)
                        pending = []
                else:
                    raise Unparsed(f"{self.path}:{number}: {line.strip()[:120]}")
            else:
                raise Unparsed(f"{self.path}: no END DESIGN")
        if self.units is None:
            raise Unparsed(f"{self.path}: no UNITS DISTANCE MICRONS")
        for section, table in (("COMPONENTS", self.components), ("NETS", self.nets)):
            if section not in self.counts:
                raise Unparsed(f"{self.path}: no {section} section")
            if self.counts[section] != len(table):
                raise Unparsed(f"{self.path}: {section} says {self.counts[section]} but holds {len(table)}")

    def top_statement(self, words, number):
        if words[0] == "UNITS":
            if len(words) != 5 or words[1:3] != ["DISTANCE", "MICRONS"]:
                raise Unparsed(f"{self.path}:{number}: {' '.join(words)}")
            self.units = int(words[3])
        elif words[0] == "ROW":
            if len(words) < 11 or words[6] != "DO" or words[8] != "BY":
                raise Unparsed(f"{self.path}:{number}: {' '.join(words)}")
            step = (int(words[11]), int(words[12])) if len(words) > 12 and words[10] == "STEP" else (0, 0)
            self.rows.append({"site": words[2], "x": int(words[3]), "y": int(words[4]), "orient": words[5],
                              "count": (int(words[7]), int(words[9])), "step": step})

    def section(self, keyword, stream, number):
        if keyword == "COMPONENTS":
            reader = self.component
        elif keyword == "NETS":
            return self.read_nets(stream, number)
        else:
            reader = None
        walker = statements(stream, number)
        while True:
            try:
                line, tokens = next(walker)
            except StopIteration as stop:
                return stop.value
            if reader is not None:
                reader(tokens, line)

    def component(self, tokens, number):
        if tokens[0] != "-" or len(tokens) < 4:
            raise Unparsed(f"{self.path}:{number}: component {' '.join(tokens[:6])}")
        name, master = tokens[1], tokens[2]
        status = location = orient = None
        index = 3
        while index < len(tokens) - 1:
            if tokens[index] != "+":
                raise Unparsed(f"{self.path}:{number}: component {name} at {tokens[index]}")
            option = tokens[index + 1]
            if option in ("PLACED", "FIXED", "COVER"):
                if tokens[index + 2] != "(" or tokens[index + 5] != ")":
                    raise Unparsed(f"{self.path}:{number}: placement of {name}")
                status = option
                location = (int(tokens[index + 3]), int(tokens[index + 4]))
                orient = tokens[index + 6]
                index += 7
            elif option == "UNPLACED":
                status = option
                index += 2
            elif option in COMPONENT_OPTIONS:
                index += 2
                while index < len(tokens) - 1 and tokens[index] != "+":
                    index += 1
            else:
                raise Unparsed(f"{self.path}:{number}: component {name} option {option}")
        if name in self.components:
            raise Unparsed(f"{self.path}:{number}: component {name} appears twice")
        self.components[name] = {"master": master, "status": status, "location": location, "orient": orient}

    def read_nets(self, stream, number):
        name = None
        connections = []
        in_options = False
        for line in stream:
            number += 1
            words = line.split()
            if not words:
                continue
            if name is None:
                if words[0] == "END":
                    if words[1:] != ["NETS"]:
                        raise Unparsed(f"{self.path}:{number}: {line.strip()}")
                    return number
                if words[0] != "-" or len(words) < 2:
                    raise Unparsed(f"{self.path}:{number}: net statement {line.strip()[:120]}")
                name = words[1]
                words = words[2:]
                in_options = False
                connections = []
            if not in_options:
                index = 0
                while index < len(words):
                    word = words[index]
                    if word == "(":
                        if index + 3 >= len(words) or words[index + 3] != ")":
                            raise Unparsed(f"{self.path}:{number}: connection of net {name}")
                        component, pin = words[index + 1], words[index + 2]
                        if component == "*" or component == "MUSTJOIN":
                            raise Unparsed(f"{self.path}:{number}: net {name} connection {component}")
                        connections.append((component, pin))
                        index += 4
                    elif word in ("+", ";"):
                        in_options = True
                        break
                    else:
                        raise Unparsed(f"{self.path}:{number}: net {name} at {word}")
            if words and words[-1] == ";":
                if name in self.nets:
                    raise Unparsed(f"{self.path}:{number}: net {name} appears twice")
                self.nets[name] = connections
                for component, pin in connections:
                    if component != "PIN":
                        if (component, pin) in self.pin_nets:
                            raise Unparsed(f"{self.path}:{number}: pin {component} {pin} on two nets")
                        self.pin_nets[(component, pin)] = name
                name = None
        raise Unparsed(f"{self.path}: ends inside NETS")

    def microns(self, value):
        return value / self.units


def read_liberty(paths, wanted):
    """Area and sequential kind of every cell, and pins and leakage states of the wanted ones."""
    cells = {}
    for path in paths:
        with open_text(path) as stream:
            text = stream.read()
        unit = re.search(r'leakage_power_unit\s*:\s*"?(\w+)"?\s*;', text)
        if unit is None or unit.group(1) not in POWER_UNITS:
            raise Unparsed(f"{path}: no leakage power unit that the check knows")
        scale = POWER_UNITS[unit.group(1)]
        starts = [(match.start(), match.group(1)) for match in
                  re.finditer(r'^\s*cell\s*\(\s*"?([\w.]+)"?\s*\)\s*\{', text, re.M)]
        if not starts:
            raise Unparsed(f"{path}: no cells")
        for (start, name), (end, _) in zip(starts, starts[1:] + [(len(text), None)]):
            body = text[start:end]
            area = re.search(r"\barea\s*:\s*([-\d.eE+]+)", body)
            if area is None:
                raise Unparsed(f"{path}: cell {name} has no area")
            cells[name] = {
                "area": float(area.group(1)),
                "sequential": bool(re.search(r"\b(ff|latch|ff_bank|latch_bank)\s*\(", body)),
                "clock_gate": "clock_gating_integrated_cell" in body,
                "file": path,
            }
            if name not in wanted:
                continue
            pins = {}
            pin_starts = [(match.start(), match.group(1)) for match in
                          re.finditer(r'\bpin\s*\(\s*"?(\w+)"?\s*\)\s*\{', body)]
            for (pin_start, pin), (pin_end, _) in zip(pin_starts, pin_starts[1:] + [(len(body), None)]):
                pin_text = body[pin_start:pin_end]
                direction = re.search(r"\bdirection\s*:\s*(\w+)", pin_text)
                function = re.search(r'\bfunction\s*:\s*"([^"]*)"', pin_text)
                pins[pin] = {"direction": direction.group(1) if direction else None,
                             "function": function.group(1) if function else None}
            states = defaultdict(float)
            default = 0.0
            for group in re.finditer(r"\bleakage_power\s*\(\s*\)\s*\{([^}]*)\}", body):
                value = re.search(r"\bvalue\s*:\s*([-\d.eE+]+)", group.group(1))
                if value is None:
                    raise Unparsed(f"{path}: leakage of {name} without a value")
                when = re.search(r'\bwhen\s*:\s*"([^"]*)"', group.group(1))
                if when:
                    states[when.group(1)] += float(value.group(1)) * scale
                else:
                    default += float(value.group(1)) * scale
            total = re.search(r"\bcell_leakage_power\s*:\s*([-\d.eE+]+)", body)
            cells[name].update({
                "pins": pins,
                "states": dict(states),
                "default": default if default else (float(total.group(1)) * scale if total else None),
            })
    return cells


def boolean(expression, values):
    """Value of a Liberty expression, or None where a free name decides it."""
    tokens = re.findall(r"[A-Za-z_]\w*|[01]|[!'()*&+|^]", expression)
    if "".join(tokens) != re.sub(r"\s+", "", expression):
        raise Unparsed(f"expression {expression!r}")
    names = sorted({token for token in tokens if re.match(r"[A-Za-z_]", token)} - set(values))
    results = set()
    for choice in itertools.product((0, 1), repeat=len(names)):
        assignment = dict(values, **dict(zip(names, choice)))
        results.add(evaluate(tokens, assignment))
        if len(results) > 1:
            return None
    return results.pop()


def evaluate(tokens, values):
    position = 0

    def parse_or():
        nonlocal position
        value = parse_xor()
        while position < len(tokens) and tokens[position] in ("+", "|"):
            position += 1
            value |= parse_xor()
        return value

    def parse_xor():
        nonlocal position
        value = parse_and()
        while position < len(tokens) and tokens[position] == "^":
            position += 1
            value ^= parse_and()
        return value

    def parse_and():
        nonlocal position
        value = parse_not()
        while position < len(tokens) and (tokens[position] in ("*", "&", "!", "(")
                                          or re.match(r"\w", tokens[position])):
            if tokens[position] in ("*", "&"):
                position += 1
            value &= parse_not()
        return value

    def parse_not():
        nonlocal position
        if tokens[position] == "!":
            position += 1
            return 1 - parse_not()
        value = parse_primary()
        while position < len(tokens) and tokens[position] == "'":
            position += 1
            value = 1 - value
        return value

    def parse_primary():
        nonlocal position
        token = tokens[position]
        position += 1
        if token == "(":
            value = parse_or()
            if tokens[position] != ")":
                raise Unparsed(f"expression {' '.join(tokens)}")
            position += 1
            return value
        if token in ("0", "1"):
            return int(token)
        return values[token]

    result = parse_or()
    if position != len(tokens):
        raise Unparsed(f"expression {' '.join(tokens)}")
    return result


def tied_leakage(cell, name):
    """Mean leakage, in nW, over the states that inputs held at 0 allow."""
    values = {pin: 0 for pin, data in cell["pins"].items() if data["direction"] == "input"}
    for pin, data in cell["pins"].items():
        if data["direction"] == "output" and data["function"]:
            result = boolean(data["function"], values)
            if result is not None:
                values[pin] = result
    matching = [value for when, value in cell["states"].items() if boolean(when, values) != 0]
    if matching:
        return sum(matching) / len(matching)
    if cell["default"] is None:
        raise Unparsed(f"no leakage of {name} with its inputs at 0")
    return cell["default"]


def read_list(path):
    """Groups of the ECO's own list: name, tie origin, seed and cells."""
    groups = {}
    with open(path) as stream:
        for number, line in enumerate(stream, 1):
            text = line.split("#", 1)[0].strip()
            if not text:
                continue
            words = [word.strip("{}") for word in re.split(r"[,\s]+", text) if word.strip("{}")]
            if len(words) < 4 or not re.fullmatch(r"spare_g\d{2}", words[0]):
                raise Unparsed(f"{path}:{number}: {text[:120]}")
            try:
                x, y = float(words[1]), float(words[2])
            except ValueError:
                raise Unparsed(f"{path}:{number}: no tie origin in {text[:120]}") from None
            # A cell of a later list carries its state, as cell:free or
            # cell:used:function.
            cells = []
            states = {}
            seed = []
            for word in words[3:]:
                cell, _, state = word.partition(":")
                if not SPARE_CELL.match(cell):
                    seed.append(word)
                    continue
                cells.append(cell)
                if state:
                    kind, _, function = state.partition(":")
                    if (kind, bool(function)) not in (("free", False), ("used", True)):
                        raise Unparsed(f"{path}:{number}: state of {cell} is '{state}'")
                    states[cell] = (kind, function or None)
            if words[0] in groups or not cells or not seed or (states and len(states) != len(cells)):
                raise Unparsed(f"{path}:{number}: {text[:120]}")
            groups[words[0]] = {"origin": (x, y), "seed": " ".join(seed), "cells": cells, "states": states}
    if not groups:
        raise Unparsed(f"{path}: no groups")
    return groups


def outline(layout, masters, component):
    width, height = masters[component["master"]]["size"]
    if component["orient"] in ("E", "W", "FE", "FW"):
        width, height = height, width
    x, y = (layout.microns(value) for value in component["location"])
    return x, y, x + width, y + height


def master_origin(layout, masters, component):
    """Where the orientation takes the master's own origin, in um."""
    x0, y0, x1, y1 = outline(layout, masters, component)
    corner = {"N": (x0, y0), "S": (x1, y1), "FN": (x1, y0), "FS": (x0, y1),
              "E": (x0, y1), "W": (x1, y0), "FE": (x1, y1), "FW": (x0, y0)}
    return corner[component["orient"]]


class Signals:
    """Nets of the plan's signals, found in the layout alone."""

    def __init__(self, layout, masters, typical):
        self.layout = layout
        self.masters = masters
        self.nets = {plain(net): net for net in layout.nets}
        self.components = {plain(name): name for name in layout.components}
        self.registers = defaultdict(list)
        for name, data in layout.components.items():
            if typical.get(data["master"], {}).get("sequential"):
                self.registers[plain(name).split("$", 1)[0]].append(name)
        self.leaves = {}
        self.rejected = {}

    def driver(self, net):
        drivers = []
        for component, pin in self.layout.nets[net]:
            if component == "PIN":
                drivers.append((component, pin))
            elif self.masters[self.layout.components[component]["master"]]["pins"][pin]["direction"] != "INPUT":
                drivers.append((component, pin))
        return drivers

    def copies(self, net):
        # The net and the nets that buffers alone drive from it. The layout
        # buffers long nets, so an inverter may sit behind a buffer.
        found = {net}
        pending = [net]
        while pending:
            for component, pin in self.layout.nets[pending.pop()]:
                if component == "PIN" or pin != "A":
                    continue
                if base_master(self.layout.components[component]["master"])[0].startswith(("BUF", "HB")):
                    output = self.layout.pin_nets.get((component, "Y"))
                    if output and output not in found:
                        found.add(output)
                        pending.append(output)
        return found

    def register_qn(self, register):
        found = self.registers.get(register, [])
        if len(found) != 1:
            raise LookupError(f"{len(found)} registers are named {register}")
        net = self.layout.pin_nets.get((found[0], "QN"))
        if net is None:
            raise LookupError(f"QN of {plain(found[0])} is open")
        return net

    def clock_leaves(self, clock):
        # Take the leaves of the clock's tree whose path up to the port
        # holds buffers alone, so that no gate sits above the new sink.
        if clock in self.leaves:
            return self.leaves[clock]
        leaf_name = re.compile(rf"clkbuf_leaf_\d+_{re.escape(clock)}$")
        good = set()
        for name in self.layout.components:
            if not leaf_name.match(plain(name)):
                continue
            output = self.layout.pin_nets.get((name, "Y"))
            stage = name
            reason = None
            for _ in range(64):
                kind = base_master(self.layout.components[stage]["master"])[0]
                if not kind.startswith(("BUF", "CKBUF")):
                    reason = f"{plain(stage)} ({kind}) sits between it and port {clock}"
                    break
                net = self.layout.pin_nets.get((stage, "A"))
                drivers = self.driver(net) if net else []
                if len(drivers) != 1:
                    reason = f"{plain(stage)}/A has {len(drivers)} drivers"
                    break
                if drivers[0][0] == "PIN":
                    if drivers[0][1] != clock:
                        reason = f"it comes from port {drivers[0][1]}"
                    break
                stage = drivers[0][0]
            else:
                reason = "no port within 64 stages"
            if output is None:
                reason = "its output is open"
            if reason:
                self.rejected[output] = f"leaf {plain(name)} is not an ungated leaf of {clock}: {reason}"
            else:
                good.add(output)
        self.leaves[clock] = good
        print(f"spares: clock {clock} has {len(good)} ungated leaves and {len(self.rejected)} other leaves", flush=True)
        return good

    def resolve(self, signal, tie_net):
        """Nets that the signal may be on, or None for an open pin."""
        kind, name = signal_kind(signal)
        if kind == "open":
            return None
        if kind == "tie":
            return {tie_net}
        if kind in ("net", "new"):
            if name not in self.nets:
                raise LookupError(f"no net {name} in the layout")
            return {self.nets[name]}
        if kind == "qn":
            return {self.register_qn(name)}
        if kind == "true":
            qn = self.register_qn(name)
            outputs = set()
            for net in self.copies(qn):
                for component, pin in self.layout.nets[net]:
                    if component != "PIN" and pin == "A" and \
                            base_master(self.layout.components[component]["master"])[0].startswith("INV"):
                        output = self.layout.pin_nets.get((component, "Y"))
                        if output:
                            outputs |= self.copies(output)
            if not outputs:
                raise LookupError(f"no inverter takes the QN net {plain(qn)} of {name} or a buffered copy of it")
            return outputs
        leaves = self.clock_leaves(name)
        if not leaves:
            raise LookupError(f"no ungated leaf of {name} in the layout")
        return leaves


def main():
    parser = argparse.ArgumentParser(description="Check the spare-cell groups and the revision ties of a DEF.")
    parser.add_argument("--def", dest="layout", required=True)
    parser.add_argument("--lef", nargs="+", required=True, help="cell and macro LEF files")
    parser.add_argument("--liberty-tt", nargs="+", required=True)
    parser.add_argument("--liberty-ss", nargs="+", required=True)
    parser.add_argument("--list", required=True, help="the ECO's list of groups, compared as a second opinion")
    parser.add_argument("--distance", type=float, default=30.0, help="D_MAX, um Manhattan")
    parser.add_argument("--box", type=float, default=10.0, help="side of the square that holds a group, um")
    parser.add_argument("--revision", default="0x13", help="value of the revision field")
    parser.add_argument("--revision-bits", type=int, default=8)
    parser.add_argument("--pair-gap", type=int, default=2, help="sites allowed between a revision pair")
    parser.add_argument("--plan", help="plan of a metal-only change that puts spare cells to use")
    args = parser.parse_args()
    failures = []

    def fail(text):
        failures.append(text)
        print(f"check: FAIL {text}", flush=True)

    try:
        # read the plan
        plan = read_plan(args.plan) if args.plan else {"spares": {}, "pins": []}
        if args.plan:
            print(f"spares: plan {args.plan}, {len(plan['spares'])} spare cells put to use, "
                  f"{len(plan['pins'])} pins of the start moved", flush=True)

        # read the libraries and the layout
        masters, sites = read_lef(args.lef)
        print(f"spares: {len(masters)} masters from {len(args.lef)} LEF files", flush=True)
        layout = Layout(args.layout)
        print(f"spares: read {args.layout}, {len(layout.components)} components, {len(layout.nets)} nets, "
              f"{len(layout.rows)} rows, {layout.units} units per um", flush=True)
        unknown = sorted({data["master"] for data in layout.components.values()} - set(masters))
        if unknown:
            raise Unparsed(f"{len(unknown)} masters of the DEF are in no LEF, {unknown[0]} first")
        for component, pin in layout.pin_nets:
            if component not in layout.components:
                raise Unparsed(f"net {layout.pin_nets[(component, pin)]} names a missing component {component}")
            if pin not in masters[layout.components[component]["master"]]["pins"]:
                raise Unparsed(f"net {layout.pin_nets[(component, pin)]} names pin {pin} that "
                               f"{layout.components[component]['master']} lacks")
        wanted = {data["master"] for name, data in layout.components.items() if plain(name).startswith("spare_")}
        typical = read_liberty(args.liberty_tt, wanted)
        slow = read_liberty(args.liberty_ss, wanted)
        print(f"spares: {len(typical)} cells at TT from {len(args.liberty_tt)} Liberty files, "
              f"{len(slow)} at SS from {len(args.liberty_ss)}", flush=True)
        used = Counter(data["master"] for data in layout.components.values())
        bare = sorted(master for master in used
                      if masters[master]["class"] in LIBRARY_CLASSES and master not in typical)
        if bare:
            raise Unparsed(f"{len(bare)} masters of the DEF are in no Liberty file, {bare[0]} first")
        if not layout.rows:
            raise Unparsed("no rows in the DEF")
        site_width = sites.get(layout.rows[0]["site"], (None,))[0]
        if site_width is None:
            raise Unparsed(f"site {layout.rows[0]['site']} is in no LEF")

        # measure the core, the box of the rows
        row_height = sites[layout.rows[0]["site"]][1]
        core = [min(row["x"] for row in layout.rows), min(row["y"] for row in layout.rows),
                max(row["x"] + row["count"][0] * row["step"][0] for row in layout.rows),
                max(row["y"] + (row["count"][1] - 1) * row["step"][1] for row in layout.rows)]
        core = [layout.microns(value) for value in core]
        core[3] += row_height
        core_area = (core[2] - core[0]) * (core[3] - core[1])
        print(f"spares: core ({core[0]:.3f}, {core[1]:.3f}) to ({core[2]:.3f}, {core[3]:.3f}) um, "
              f"{core_area:,.1f} um2", flush=True)

        # gather the spare groups by name
        groups = defaultdict(dict)
        for name, data in layout.components.items():
            if not plain(name).startswith("spare_"):
                continue
            match = SPARE_CELL.match(plain(name))
            if not match or match.group(2) not in ROLES:
                fail(f"spare cell {plain(name)} has no group and role of the list of roles")
                continue
            groups[f"spare_g{match.group(1)}"][match.group(2)] = name
        print(f"spares: {len(groups)} groups, "
              f"{sum(len(cells) for cells in groups.values())} cells named as spares", flush=True)
        if not groups:
            fail("no spare groups in the layout")
        numbers = sorted(int(group[7:]) for group in groups)
        for number in range(numbers[-1] + 1 if numbers else 0):
            if number not in numbers:
                fail(f"group spare_g{number:02d} is missing, groups run from spare_g00 to spare_g{numbers[-1]:02d}")
        tie_nets = {plain(net) for net in layout.nets if TIE_NET.match(plain(net))}
        for net in sorted(tie_nets - {f"{group}_tie_net" for group in groups}):
            fail(f"tie net {net} belongs to no group")

        # check each group's cells, placement and ties
        signals = Signals(layout, masters, typical)
        planned_cells = set(plan["spares"])
        for cell in sorted(planned_cells - {plain(name) for cells in groups.values() for name in cells.values()}):
            fail(f"plan: spare {cell} is not in the layout")
        planned_total = sum(len(entry["pins"]) for entry in plan["spares"].values())
        planned_off = 0
        new_nets = defaultdict(set)
        used = defaultdict(list)
        group_cells = {}
        ties = {}
        widest = (0.0, None)
        vt_count = Counter()
        other_masters = defaultdict(list)
        for group in sorted(groups):
            roles = groups[group]
            missing = sorted(set(ROLES) - set(roles))
            if missing:
                fail(f"group {group} lacks {', '.join(missing)}")
            for role, name in sorted(roles.items()):
                kind, vt = base_master(layout.components[name]["master"])
                vt_count[vt] += 1
                if kind != ROLES[role]:
                    other_masters[(role, layout.components[name]["master"])].append(group)
            unplaced = [plain(name) for name in roles.values() if layout.components[name]["status"] not in PLACED]
            if unplaced:
                fail(f"group {group} has {len(unplaced)} cells that are not placed, {unplaced[0]} first")
                continue
            members = set(roles.values())
            group_cells[group] = members
            boxes = [outline(layout, masters, layout.components[name]) for name in members]
            width = max(box[2] for box in boxes) - min(box[0] for box in boxes)
            height = max(box[3] for box in boxes) - min(box[1] for box in boxes)
            widest = max(widest, (max(width, height), group))
            if width > args.box or height > args.box:
                fail(f"group {group} spreads over {width:.2f} x {height:.2f} um, more than {args.box:g} um")
            if "tie" not in roles:
                continue
            tie = roles["tie"]
            ties[group] = tie
            tie_master = masters[layout.components[tie]["master"]]
            outputs = [pin for pin, data in tie_master["pins"].items() if data["direction"] == "OUTPUT"]
            net = layout.pin_nets.get((tie, outputs[0])) if len(outputs) == 1 else None
            if net is None:
                fail(f"tie cell {plain(tie)} drives no net")
                continue
            if plain(net) != f"{group}_tie_net":
                fail(f"tie cell {plain(tie)} drives {plain(net)}, not {group}_tie_net")
            expected = {(tie, outputs[0])}
            for role, name in roles.items():
                if role == "tie":
                    if plain(name) in planned_cells:
                        fail(f"plan: tie cell {plain(name)} cannot be put to use")
                    continue
                entry = plan["spares"].get(plain(name))
                if entry:
                    used[group].append((role, entry["function"]))
                    unknown_pins = sorted(set(entry["pins"]) - set(masters[layout.components[name]["master"]]["pins"]))
                    if unknown_pins:
                        raise Unparsed(f"plan line {entry['line']}: {plain(name)} has no pin {unknown_pins[0]}")
                for pin, data in masters[layout.components[name]["master"]]["pins"].items():
                    if data["use"] in ("POWER", "GROUND"):
                        continue
                    on = layout.pin_nets.get((name, pin))
                    if entry and pin in entry["pins"]:
                        expected.add((name, pin))
                        signal = entry["pins"][pin]
                        kind, new_name = signal_kind(signal)
                        if kind == "new":
                            new_nets[new_name].add((plain(name), pin))
                        if kind == "tie" and data["direction"] == "INPUT":
                            fail(f"plan line {entry['line']}: input {plain(name)}/{pin} of a used spare is planned on "
                                 f"the tie net of {group}, but a used cell takes no constant from a tie net")
                        try:
                            allowed = signals.resolve(signal, net)
                        except LookupError as error:
                            planned_off += 1
                            fail(f"planned pin {plain(name)}/{pin} ({signal}): {error}")
                            continue
                        if (on is None and allowed is None) or (allowed is not None and on in allowed):
                            continue
                        planned_off += 1
                        wanted = "no net" if allowed is None else ", ".join(sorted(plain(item) for item in allowed))
                        if len(wanted) > 160:
                            wanted = f"one of {len(allowed)} nets"
                        reason = signals.rejected.get(on) if kind == "clock" and on else None
                        fail(f"planned pin {plain(name)}/{pin} is on {plain(on) if on else 'no net'}, "
                             f"the plan puts it on {signal} ({wanted})" + (f"; {reason}" if reason else ""))
                    elif entry and data["direction"] == "INPUT":
                        expected.add((name, pin))
                        fail(f"plan line {entry['line']}: input {plain(name)}/{pin} of a used spare is not named "
                             f"in the plan, and it is on {plain(on) if on else 'no net'}")
                    elif data["direction"] == "INPUT":
                        expected.add((name, pin))
                        if on != net:
                            fail(f"input {plain(name)}/{pin} is on {plain(on) if on else 'no net'}, "
                                 f"not on the tie net of {group}")
                    elif on is not None:
                        fail(f"output {plain(name)}/{pin} of a spare is on net {plain(on)}")
            # A tie net of another group was reported above, with its own group.
            strangers = [connection for connection in layout.nets[net] if connection not in expected]
            if strangers and plain(net) == f"{group}_tie_net":
                component, pin = strangers[0]
                fail(f"tie net {plain(net)} reaches {len(strangers)} pins outside its group, "
                     f"{plain(component)}/{pin} first")
        for (role, master), where in sorted(other_masters.items()):
            fail(f"{role} is {master}, not {ROLES[role]}, in {len(where)} groups, {where[0]}_{role} first")
        print(f"spares: groups checked for their {len(ROLES)} roles, placement and ties; widest group "
              f"{widest[1]} spans {widest[0]:.2f} um (limit {args.box:g} um); Vt "
              + ", ".join(f"{vt or 'other'} {count}" for vt, count in sorted(vt_count.items())), flush=True)

        # hold the moved pins of the start to the plan
        for entry in plan["pins"]:
            where = f"plan line {entry['line']}: {entry['instance']}/{entry['pin']}"
            # A register goes by its plain name, without the suffix of its cell.
            component = signals.components.get(entry["instance"])
            if component is None and len(signals.registers.get(entry["instance"], [])) == 1:
                component = signals.registers[entry["instance"]][0]
            if component is None:
                fail(f"{where}: no instance or single register {entry['instance']} in the layout")
                continue
            if entry["pin"] not in masters[layout.components[component]["master"]]["pins"]:
                raise Unparsed(f"{where}: {layout.components[component]['master']} has no pin {entry['pin']}")
            kind, new_name = signal_kind(entry["signal"])
            if kind == "new":
                new_nets[new_name].add((plain(component), entry["pin"]))
            on = layout.pin_nets.get((component, entry["pin"]))
            try:
                allowed = signals.resolve(entry["signal"], None)
            except LookupError as error:
                fail(f"{where} ({entry['signal']}): {error}")
                continue
            if not ((on is None and allowed is None) or (allowed is not None and on in allowed)):
                fail(f"{where} is on {plain(on) if on else 'no net'}, the plan puts it on {entry['signal']}")
        if plan["pins"]:
            print(f"spares: {len(plan['pins'])} moved pins of the start compared with the plan", flush=True)

        # A new net connects the pins that the plan puts on it and no more,
        # because a metal-only change adds no cell that could buffer it.
        for new_name, wanted in sorted(new_nets.items()):
            net = signals.nets.get(new_name)
            if net is None:
                continue
            found = {(plain(component), pin) for component, pin in layout.nets[net] if component != "PIN"}
            extra = sorted(found - wanted)
            if extra or any(component == "PIN" for component, _ in layout.nets[net]):
                fail(f"new net {new_name} also reaches {len(extra)} pins outside the plan"
                     + (f", {extra[0][0]}/{extra[0][1]} first" if extra else ", and a port"))
        if plan["spares"]:
            print(f"spares: {planned_total - planned_off} of {planned_total} planned spare pins on their signals, "
                  f"{len(new_nets)} new nets", flush=True)
            if planned_off:
                fail(f"plan: {planned_off} of {planned_total} planned spare pins are not on their signals")
            for group in sorted(used):
                free = len(groups[group]) - 1 - len(used[group])
                print(f"spares: {group} uses {len(used[group])} cells, {free} free: "
                      + ", ".join(f"{role} {function}" for role, function in sorted(used[group])), flush=True)

        # measure every register to the nearest tie cell, origin to origin
        registers = [name for name, data in layout.components.items()
                     if data["master"] in typical and typical[data["master"]]["sequential"]
                     and not plain(name).startswith("spare_")]
        kinds = Counter(base_master(layout.components[name]["master"])[0] for name in registers)
        print(f"spares: {len(registers)} registers ("
              + ", ".join(f"{count} {kind}" for kind, count in sorted(kinds.items())) + ")", flush=True)
        if not registers:
            fail("no registers in the layout")
        tie_points = {group: layout.components[tie]["location"] for group, tie in ties.items()}
        if registers and tie_points:
            for kind, test in (("clock gates", lambda master: typical.get(master, {}).get("clock_gate")),
                               ("macros", lambda master: masters[master]["class"].startswith("BLOCK"))):
                places = [data["location"] for data in layout.components.values()
                          if test(data["master"]) and data["status"] in PLACED]
                if places:
                    farthest = max(min(abs(x - tx) + abs(y - ty) for tx, ty in tie_points.values())
                                   for x, y in places)
                    print(f"spares: {len(places)} {kind}, not held to the rule, lie within "
                          f"{layout.microns(farthest):.2f} um of a tie cell", flush=True)
            worst = (-1, None, None)
            far = []
            unplaced = 0
            for name in registers:
                data = layout.components[name]
                if data["status"] not in PLACED:
                    unplaced += 1
                    continue
                x, y = data["location"]
                distance, group = min((abs(x - tx) + abs(y - ty), group) for group, (tx, ty) in tie_points.items())
                if distance > worst[0]:
                    worst = (distance, name, group)
                if layout.microns(distance) > args.distance:
                    far.append((distance, name, group))
            if unplaced:
                fail(f"{unplaced} registers are not placed")
            distance, name, group = worst
            print(f"spares: largest distance {layout.microns(distance):.2f} um, register {plain(name)} "
                  f"to the tie cell of {group} (limit {args.distance:g} um)", flush=True)
            if far:
                fail(f"distance rule: {len(far)} registers lie farther than {args.distance:g} um from every "
                     f"tie cell, worst {plain(name)} at {layout.microns(distance):.2f} um from {group}")
        elif registers:
            fail(f"distance rule: no tie cell to measure {len(registers)} registers against")

        # read the revision field from its tie pairs
        pairs = defaultdict(dict)
        for name in layout.components:
            match = REVISION_CELL.match(plain(name))
            if match:
                pairs[int(match.group(1))][match.group(2)] = name
        expected_value = int(args.revision, 0)
        if sorted(pairs) != list(range(args.revision_bits)):
            fail(f"revision pairs for bits {sorted(pairs)}, expected 0 to {args.revision_bits - 1}")
        value = 0
        readable = True
        for bit in sorted(pairs):
            cells = pairs[bit]
            if set(cells) != {"high", "low"}:
                fail(f"revision bit {bit} has only its u_{''.join(cells)} cell")
                readable = False
                continue
            loaded = []
            for side, name in sorted(cells.items()):
                data = layout.components[name]
                if base_master(data["master"])[0] != REVISION_MASTERS[side]:
                    fail(f"{plain(name)} is {data['master']}, not {REVISION_MASTERS[side]}")
                outputs = [pin for pin, pin_data in masters[data["master"]]["pins"].items()
                           if pin_data["direction"] == "OUTPUT"]
                net = layout.pin_nets.get((name, outputs[0])) if len(outputs) == 1 else None
                if net is None:
                    continue
                loads = [connection for connection in layout.nets[net] if connection != (name, outputs[0])]
                drivers = [connection for connection in loads if connection[0] != "PIN" and
                           masters[layout.components[connection[0]]["master"]]["pins"][connection[1]]["direction"]
                           != "INPUT"]
                if drivers:
                    fail(f"revision net {plain(net)} of {plain(name)} has a second driver "
                         f"{plain(drivers[0][0])}/{drivers[0][1]}")
                if loads:
                    loaded.append((side, net, loads))
            high, low = (layout.components[cells[side]] for side in ("high", "low"))
            if high["status"] not in PLACED or low["status"] not in PLACED:
                fail(f"revision bit {bit} has a cell that is not placed")
            else:
                high_box, low_box = outline(layout, masters, high), outline(layout, masters, low)
                gap = max(high_box[0], low_box[0]) - min(high_box[2], low_box[2])
                if high["location"][1] != low["location"][1] or gap < -1e-6 or gap > args.pair_gap * site_width + 1e-6:
                    fail(f"revision bit {bit} cells are not side by side in one row, gap {gap:.3f} um, "
                         f"rows at y {high_box[1]:.3f} and {low_box[1]:.3f} um")
            if len(loaded) != 1:
                fail(f"revision bit {bit} has {len(loaded)} tie outputs with loads, expected exactly 1")
                readable = False
                continue
            side, net, loads = loaded[0]
            value |= (1 if side == "high" else 0) << bit
            print(f"spares: revision bit {bit} = {1 if side == 'high' else 0}, u_{side} drives {plain(net)} "
                  f"to {len(loads)} pins, {plain(loads[0][0])}/{loads[0][1]} first", flush=True)
        if readable and sorted(pairs) == list(range(args.revision_bits)):
            print(f"spares: revision field reads 0x{value:02X} from the layout, 0x{expected_value:02X} expected",
                  flush=True)
            if value != expected_value:
                fail(f"revision field reads 0x{value:02X} in the layout, expected 0x{expected_value:02X}")
        else:
            fail("revision field could not be read from the layout")

        # add up the spare cells
        spare_names = [name for cells in groups.values() for name in cells.values()]
        area = sum(masters[layout.components[name]["master"]]["size"][0]
                   * masters[layout.components[name]["master"]]["size"][1] for name in spare_names)
        liberty_area = sum(typical[layout.components[name]["master"]]["area"] for name in spare_names
                           if layout.components[name]["master"] in typical)
        free_names = [name for name in spare_names if plain(name) not in planned_cells]
        leakage = {}
        for corner, cells in (("TT", typical), ("SS", slow)):
            total = 0.0
            for name in free_names:
                master = layout.components[name]["master"]
                if "states" not in cells.get(master, {}):
                    raise Unparsed(f"{master} is in no Liberty file at {corner}")
                total += tied_leakage(cells[master], master)
            leakage[corner] = total
        print(f"spares: {len(groups)} groups, {len(spare_names)} cells ({len(ties)} tie cells), "
              f"{area:.3f} um2 by LEF size ({liberty_area:.3f} um2 in the Liberty), "
              f"{100 * area / core_area:.3f}% of the core area", flush=True)
        print(f"spares: leakage of the {len(free_names)} free spare cells with their inputs at 0, "
              f"{leakage['TT']:.1f} nW at TT and "
              f"{leakage['SS']:.1f} nW at SS", flush=True)

        # compare with the ECO's own list, as a second opinion
        listed = read_list(args.list)
        print(f"spares: read {args.list}, {len(listed)} groups", flush=True)
        for group in sorted(set(listed) - set(groups)):
            fail(f"group {group} of {args.list} is not in the layout")
        for group in sorted(set(groups) - set(listed)):
            fail(f"group {group} of the layout is not in {args.list}")
        seeds = Counter()
        for group in sorted(set(listed) & set(ties)):
            entry = listed[group]
            seeds["cover" if entry["seed"] == "cover" else "seeded"] += 1
            tie = layout.components[ties[group]]
            candidates = [tuple(layout.microns(value) for value in tie["location"]),
                          master_origin(layout, masters, tie)]
            if not any(abs(x - entry["origin"][0]) < 5e-4 and abs(y - entry["origin"][1]) < 5e-4
                       for x, y in candidates):
                fail(f"group {group} has its tie cell at ({candidates[0][0]:.3f}, {candidates[0][1]:.3f}) um, "
                     f"the list says ({entry['origin'][0]:.3f}, {entry['origin'][1]:.3f})")
            if sorted(entry["cells"]) != sorted(plain(name) for name in groups[group].values()):
                fail(f"group {group} has other cells in the layout than in {args.list}")
            for cell, state in entry["states"].items():
                listed_state = ("used", plan["spares"][cell]["function"]) if cell in planned_cells else ("free", None)
                if state != listed_state:
                    fail(f"{args.list} lists {cell} as {' '.join(filter(None, state))}, "
                         f"the plan makes it {' '.join(filter(None, listed_state))}")
        print(f"spares: list compared, {seeds['seeded']} seeded groups and {seeds['cover']} added for cover",
              flush=True)
    except (Unparsed, PlanError, OSError, ValueError, IndexError, KeyError) as error:
        fail(f"could not finish: {type(error).__name__} {error}")

    if failures:
        print(f"check: FAIL {len(failures)} finding{'s' if len(failures) != 1 else ''} in {args.layout}")
        sys.exit(1)
    print(f"check: PASS {len(groups)} spare groups of {len(ROLES)} cells, distance rule of {args.distance:g} um, "
          f"revision 0x{value:02X}"
          + (f", {len(planned_cells)} spare cells used as planned" if args.plan else ""))


if __name__ == "__main__":
    main()
