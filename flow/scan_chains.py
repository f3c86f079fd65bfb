#!/usr/bin/env python3
"""Scan chain description of the routed layout"""

import argparse
import gzip
import json
import os
import re
import sys

sys.dont_write_bytecode = True
sys.path.insert(0, os.path.join(os.path.dirname(os.path.dirname(os.path.abspath(__file__))), "checks", "spares"))

from plan import PlanError, read_plan, used_flops  # noqa: E402

FORMAT = "qnt-scan-chains"
FORMAT_VERSION = 1
SCAN_ENABLE_PORT = "scan_en"


class DescriptionError(Exception):
    pass


# Liberty functions

def parse_expression(text):
    tokens = re.findall(r"[A-Za-z_][\w\[\]]*|[01!'*&+|^()]", text)
    position = 0

    def peek():
        return tokens[position] if position < len(tokens) else None

    def take():
        nonlocal position
        position += 1
        return tokens[position - 1]

    def disjunction():
        terms = [exclusive()]
        while peek() in ("+", "|"):
            take()
            terms.append(exclusive())
        return terms[0] if len(terms) == 1 else ("or", terms)

    def exclusive():
        terms = [conjunction()]
        while peek() == "^":
            take()
            terms.append(conjunction())
        return terms[0] if len(terms) == 1 else ("xor", terms)

    def conjunction():
        terms = [unary()]
        while peek() in ("*", "&") or (peek() is not None and peek() not in ("+", "|", "^", ")", "'")):
            if peek() in ("*", "&"):
                take()
            terms.append(unary())
        return terms[0] if len(terms) == 1 else ("and", terms)

    def unary():
        token = take()
        if token == "!":
            term = ("not", unary())
        elif token == "(":
            term = disjunction()
            if take() != ")":
                raise DescriptionError(f"unbalanced Liberty function '{text}'")
        elif token in ("0", "1"):
            term = ("const", int(token))
        elif re.fullmatch(r"[A-Za-z_][\w\[\]]*", token):
            term = ("var", token)
        else:
            raise DescriptionError(f"unexpected '{token}' in Liberty function '{text}'")
        while peek() == "'":
            take()
            term = ("not", term)
        return term

    try:
        tree = disjunction()
    except IndexError:
        raise DescriptionError(f"incomplete Liberty function '{text}'") from None
    if position != len(tokens):
        raise DescriptionError(f"unparsed Liberty function '{text}'")
    return tree


def evaluate(tree, values):
    kind = tree[0]
    if kind == "const":
        return tree[1]
    if kind == "var":
        if tree[1] not in values:
            raise DescriptionError(f"Liberty function uses '{tree[1]}', which has no value here")
        return values[tree[1]]
    if kind == "not":
        return 1 - evaluate(tree[1], values)
    results = [evaluate(term, values) for term in tree[1]]
    if kind == "and":
        return int(all(results))
    if kind == "or":
        return int(any(results))
    return sum(results) % 2


def variables(tree):
    if tree[0] == "var":
        return {tree[1]}
    if tree[0] == "const":
        return set()
    if tree[0] == "not":
        return variables(tree[1])
    return set().union(*(variables(term) for term in tree[1]))


def read_liberty(paths):
    cells = {}
    for path in paths:
        opener = gzip.open if path.endswith(".gz") else open
        try:
            with opener(path, "rt") as stream:
                text = stream.read()
        except OSError as error:
            raise DescriptionError(f"cannot read Liberty {path}: {error}") from None
        for match in re.finditer(r"^\s*cell\s*\(\s*\"?(\w+)\"?\s*\)\s*\{", text, re.M):
            cells.setdefault(match.group(1), (text, match.end()))
    if not cells:
        raise DescriptionError("no Liberty cells read")
    return cells


def cell_groups(text, start):
    # Walk one cell group by its braces and keep the attributes of the cell,
    # its pins and buses, and its ff and latch groups.
    cell = {"pins": {}, "ff": None, "latch": None, "attributes": {}}
    depth = 1
    stack = [("cell", None)]
    position = start
    token = re.compile(r'"(?:[^"\\]|\\.)*"|\{|\}|;|\\\n', re.S)
    statement_start = start
    while depth:
        match = token.search(text, position)
        if not match:
            raise DescriptionError("unterminated Liberty cell")
        piece = match.group(0)
        position = match.end()
        if piece.startswith('"') or piece == "\\\n":
            continue
        statement = text[statement_start:match.start()].strip()
        if piece == "{":
            group = re.match(r"(\w+)\s*\(\s*\"?([^\")]*)\"?\s*\)", statement)
            kind, name = (group.group(1), group.group(2)) if group else (statement, None)
            stack.append((kind, name))
            if kind in ("pin", "bus"):
                cell["pins"].setdefault(name, {})
            elif kind in ("ff", "latch"):
                cell[kind] = {"state": [part.strip() for part in name.split(",")]}
            depth += 1
        elif piece == "}":
            stack.pop()
            depth -= 1
        else:
            attribute = re.match(r"(\w+)\s*:\s*(.*)$", statement, re.S)
            if attribute:
                key, value = attribute.group(1), attribute.group(2).strip().strip('"')
                kind, name = stack[-1]
                if kind in ("pin", "bus"):
                    cell["pins"][name][key] = value
                elif kind in ("ff", "latch"):
                    cell[kind][key] = value
                elif kind == "cell":
                    cell["attributes"][key] = value
        statement_start = position
    return cell


def classify(name, liberty, cache):
    if name in cache:
        return cache[name]
    if name not in liberty:
        raise DescriptionError(f"cell {name} is in no Liberty file given")
    cell = cell_groups(*liberty[name])
    pins = cell["pins"]
    inputs = [pin for pin, attributes in pins.items() if attributes.get("direction") == "input"]
    outputs = [pin for pin, attributes in pins.items() if attributes.get("direction") == "output"]
    kind = {"kind": "other", "inputs": inputs, "outputs": outputs, "sequential": bool(cell["ff"] or cell["latch"]),
            "constant": None}
    if not inputs and len(outputs) == 1 and "function" in pins[outputs[0]]:
        function = parse_expression(pins[outputs[0]]["function"])
        if function[0] == "const":
            kind["constant"] = function[1]

    # scan flop: a scan input that the scan enable selects, and its clock edge
    if cell["ff"]:
        ff = cell["ff"]
        state, state_inverse = (ff["state"] + [None, None])[:2]
        clock = parse_expression(ff["clocked_on"])
        next_state = parse_expression(ff["next_state"])
        clock_pins = variables(clock)
        data = sorted(variables(next_state))
        scan = None
        for enable in data:
            for scan_in in data:
                if scan_in == enable:
                    continue
                others = [pin for pin in data if pin not in (enable, scan_in)]
                follows = set()
                selected = True
                for bits in range(1 << (len(others) + 1)):
                    values = {pin: (bits >> index) & 1 for index, pin in enumerate(others)}
                    values[scan_in] = (bits >> len(others)) & 1
                    values[enable] = 1
                    follows.add(evaluate(next_state, values) ^ values[scan_in])
                    values[enable] = 0
                    probe = dict(values)
                    probe[scan_in] = 1 - values[scan_in]
                    if evaluate(next_state, values) != evaluate(next_state, probe):
                        selected = False
                if selected and len(follows) == 1:
                    scan = (enable, scan_in, follows.pop())
        if scan and len(clock_pins) == 1:
            enable, scan_in, state_inverted = scan
            clock_pin = clock_pins.pop()
            edge = "rising" if evaluate(clock, {clock_pin: 1}) else "falling"
            polarity = {}
            for pin in outputs:
                function = parse_expression(pins[pin].get("function", ""))
                high = evaluate(function, {state: 1, state_inverse: 0})
                polarity[pin] = state_inverted ^ (1 - high)
            kind.update(kind="scan_flop", scan_in=scan_in, scan_enable=enable, clock=clock_pin, edge=edge,
                        polarity=polarity)
    elif cell["latch"]:
        latch = cell["latch"]
        state, state_inverse = (latch["state"] + [None, None])[:2]
        enable = parse_expression(latch["enable"])
        clock_pins = variables(enable)
        data = latch.get("data_in", "")
        if len(clock_pins) == 1 and data in inputs:
            clock_pin = clock_pins.pop()
            polarity = {}
            for pin in outputs:
                function = parse_expression(pins[pin].get("function", ""))
                polarity[pin] = 1 - evaluate(function, {state: 1, state_inverse: 0})
            kind.update(kind="latch", data=data, clock=clock_pin, polarity=polarity,
                        transparent="high" if evaluate(enable, {clock_pin: 1}) else "low")
    elif "clock_gating_integrated_cell" in cell["attributes"]:
        clocks = [pin for pin in inputs if pins[pin].get("clock") == "true"]
        if len(clocks) == 1 and len(outputs) == 1:
            function = parse_expression(pins[outputs[0]].get("state_function", pins[outputs[0]].get("function", "")))
            states = {variable: 1 for variable in variables(function)}
            states[clocks[0]] = 0
            low = evaluate(function, states)
            states[clocks[0]] = 1
            high = evaluate(function, states)
            if low != high:
                kind.update(kind="buffer", input=clocks[0], output=outputs[0], inverted=int(low > high))
    elif len(inputs) == 1 and len(outputs) == 1 and "function" in pins[outputs[0]]:
        function = parse_expression(pins[outputs[0]]["function"])
        if variables(function) == {inputs[0]}:
            inverted = evaluate(function, {inputs[0]: 0})
            if inverted != evaluate(function, {inputs[0]: 1}):
                kind.update(kind="buffer", input=inputs[0], output=outputs[0], inverted=inverted)
    cache[name] = kind
    return kind


# routed DEF

def def_name(text):
    return re.sub(r"\\(.)", r"\1", text)


def read_def(path):
    masters = {}
    nets = {}
    section = None
    net = None
    heading = False
    try:
        stream = open(path)
    except OSError as error:
        raise DescriptionError(f"cannot read {path}: {error}") from None
    with stream:
        for line in stream:
            text = line.strip()
            if text.startswith("END "):
                section = None
                continue
            if section is None:
                if re.match(r"(COMPONENTS|NETS) \d+ ;", text):
                    section = text.split()[0]
                continue
            if section == "COMPONENTS":
                if text.startswith("- "):
                    fields = text.split()
                    masters[def_name(fields[1])] = fields[2]
                continue
            if text.startswith("- "):
                fields = text.split(None, 2)
                net = def_name(fields[1])
                nets[net] = []
                heading = True
                text = fields[2] if len(fields) > 2 else ""
            if heading:
                connections = text.split(" +", 1)[0] if not text.startswith("+") else ""
                for first, second in re.findall(r"\(\s*(\S+)\s+(\S+)\s*\)", connections):
                    nets[net].append(("PIN", second) if first == "PIN" else (def_name(first), second))
                if text.startswith("+") or " +" in text or text.endswith(";"):
                    heading = False
    if not masters or not nets:
        raise DescriptionError(f"{path} has no components or no nets")
    return masters, nets


def read_stitch(path):
    chains = []
    try:
        stream = open(path)
    except OSError as error:
        raise DescriptionError(f"cannot read {path}: {error}") from None
    with stream:
        for line in stream:
            fields = line.split()
            if not fields:
                continue
            if len(fields) != 4 or not fields[3].isdigit():
                raise DescriptionError(f"unparsed line in {path}: {line.strip()}")
            chains.append({"scan_in": fields[0], "scan_out": fields[1], "clock": fields[2], "length": int(fields[3])})
    if not chains:
        raise DescriptionError(f"{path} lists no chains")
    return chains


class Layout:
    def __init__(self, masters, nets, liberty):
        self.masters = masters
        self.nets = nets
        self.liberty = liberty
        self.kinds = {}
        self.non_scan = set()
        self.pin_net = {}
        for net, connections in nets.items():
            for instance, pin in connections:
                if instance != "PIN":
                    self.pin_net[(instance, pin)] = net
        self.port_net = {pin: net for net, connections in nets.items() for instance, pin in connections
                         if instance == "PIN"}

    def kind(self, instance):
        master = self.masters.get(instance)
        if master is None:
            raise DescriptionError(f"net pin on unknown component {instance}")
        return classify(master, self.liberty, self.kinds)

    def driver(self, net):
        for instance, pin in self.nets.get(net, []):
            if instance == "PIN":
                return ("PIN", pin)
            if pin.split("[")[0] in self.kind(instance)["outputs"]:
                return (instance, pin)
        return None

    def scan_targets(self, net, inverted, path=()):
        # Follow buffers and inverters forward to the scan inputs and latch
        # data inputs that this net reaches.
        targets = []
        for instance, pin in self.nets.get(net, []):
            if instance == "PIN":
                targets.append(("PIN", pin, inverted))
                continue
            kind = self.kind(instance)
            if kind["kind"] == "scan_flop" and pin == kind["scan_in"]:
                if instance not in self.non_scan:
                    targets.append((instance, pin, inverted))
            elif kind["kind"] == "latch" and pin == kind["data"]:
                targets.append((instance, pin, inverted))
            elif kind["kind"] == "buffer" and pin == kind["input"]:
                if instance in path:
                    raise DescriptionError(f"loop of buffers at {instance}")
                output = self.pin_net.get((instance, kind["output"]))
                if output:
                    targets += self.scan_targets(output, inverted ^ kind["inverted"], path + (instance,))
        return targets

    def source(self, instance, pin):
        # Follow a pin back through buffers, inverters and clock gates to a
        # port, with the inversion on the way.
        inverted = 0
        net = self.pin_net.get((instance, pin))
        for _ in range(256):
            if net is None:
                return None, inverted
            driver = self.driver(net)
            if driver is None:
                return None, inverted
            if driver[0] == "PIN":
                return driver[1], inverted
            kind = self.kind(driver[0])
            if kind["kind"] != "buffer":
                return f"{driver[0]}/{driver[1]}", inverted
            inverted ^= kind["inverted"]
            net = self.pin_net.get((driver[0], kind["input"]))
        raise DescriptionError(f"no port within 256 stages of {instance}/{pin}")


def trace_chain(layout, chain, scan_enable_inverted):
    scan_in = chain["scan_in"]
    net = layout.port_net.get(scan_in)
    if net is None:
        raise DescriptionError(f"no port {scan_in} in the layout")
    cells = []
    inverted = 0
    seen = set()
    while True:
        targets = [target for target in layout.scan_targets(net, inverted) if target[0] != "PIN"]
        if len(targets) != 1:
            found = ", ".join(f"{instance}/{pin}" for instance, pin, _ in targets) or "nothing"
            raise DescriptionError(f"chain {scan_in} after {len(cells)} cells: net {net} reaches {found}")
        instance, pin, inverted = targets[0]
        if instance in seen:
            raise DescriptionError(f"chain {scan_in} returns to {instance}")
        seen.add(instance)
        kind = layout.kind(instance)
        clock, clock_inverted = layout.source(instance, kind["clock"])
        if kind["kind"] == "latch":
            break
        edge = kind["edge"]
        if clock_inverted:
            edge = "falling" if edge == "rising" else "rising"
        if clock != chain["clock"] or edge != "rising":
            raise DescriptionError(f"{instance} on chain {scan_in} is clocked by the {edge} edge of {clock}, "
                                   f"not of {chain['clock']}")
        enable, enable_inverted = layout.source(instance, kind["scan_enable"])
        if enable != SCAN_ENABLE_PORT or enable_inverted != scan_enable_inverted:
            raise DescriptionError(f"scan enable of {instance} comes from {enable}, inverted {enable_inverted}")
        if "QN" not in kind["polarity"]:
            raise DescriptionError(f"{instance} on chain {scan_in} has no QN output")
        outputs = [(layout.pin_net.get((instance, pin)), polarity) for pin, polarity in kind["polarity"].items()]
        cells.append({"instance": instance, "cell": layout.masters[instance], "si_inverted": inverted,
                      "qn_inverted": inverted ^ kind["polarity"]["QN"]})
        onward = [(out_net, polarity) for out_net, polarity in outputs if out_net]
        if len(onward) != 1:
            raise DescriptionError(f"{instance} on chain {scan_in} drives {len(onward)} nets, "
                                   "which this description does not handle")
        net, polarity = onward[0]
        inverted ^= polarity
    if clock != chain["clock"] or clock_inverted:
        raise DescriptionError(f"lockup latch {instance} of chain {scan_in} is clocked from {clock}")
    (output_pin, latch_polarity), = kind["polarity"].items()
    ends = layout.scan_targets(layout.pin_net.get((instance, output_pin)), inverted ^ latch_polarity)
    ports = [(pin, port_inverted) for target, pin, port_inverted in ends if target == "PIN"]
    if len(ends) != 1 or len(ports) != 1 or ports[0][0] != chain["scan_out"]:
        found = ", ".join(f"{target}/{pin}" for target, pin, _ in ends) or "nothing"
        raise DescriptionError(f"lockup latch {instance} of chain {scan_in} reaches {found}, "
                               f"not {chain['scan_out']} alone")
    if len(cells) != chain["length"]:
        raise DescriptionError(f"chain {scan_in} has {len(cells)} cells, the stitch list {chain['length']}")
    return {
        "scan_in": scan_in,
        "scan_out": chain["scan_out"],
        "clock": chain["clock"],
        "edge": "rising",
        "length": len(cells),
        "scan_out_inverted": ports[0][1],
        "lockup": {"instance": instance, "cell": layout.masters[instance], "transparent": kind["transparent"],
                   "d_inverted": inverted, "q_inverted": inverted ^ latch_polarity},
        "cells": cells,
    }


def off_chain_flops(layout, chains, planned):
    # A flop on no chain is left out when SI, SE and CLK are all on tie
    # nets, as a free spare is, or when the plan puts it to use. Any other
    # is an error.
    on_chain = {cell["instance"] for chain in chains for cell in chain["cells"]}
    on_chain |= {chain["lockup"]["instance"] for chain in chains}
    tied = []
    non_scan = []
    connected = {instance for instance, _ in layout.pin_net}
    for instance, master in sorted(layout.masters.items()):
        if instance not in connected:
            continue
        kind = layout.kind(instance)
        if not kind["sequential"] or instance in on_chain:
            if instance in planned:
                raise DescriptionError(f"{instance}, which the plan puts to use, is on a chain")
            continue
        pins = [kind.get(pin) for pin in ("scan_in", "scan_enable", "clock")]
        drivers = [layout.driver(layout.pin_net.get((instance, pin))) if pin else None for pin in pins]
        if all(driver and driver[0] != "PIN" and layout.kind(driver[0])["constant"] is not None
               for driver in drivers):
            if instance in planned:
                raise DescriptionError(f"{instance}, which the plan puts to use, is still tied off")
            tied.append(instance)
            continue
        if instance not in planned:
            raise DescriptionError(f"{instance} ({master}) is on no chain, is not tied off and is not "
                                   "a spare flop of the plan")
        clock, clock_inverted = layout.source(instance, kind["clock"])
        edge = kind.get("edge", "rising")
        if clock_inverted:
            edge = "falling" if edge == "rising" else "rising"
        non_scan.append({"instance": instance, "cell": master, "clock": clock, "edge": edge, "state": "unknown"})
    missing = sorted(set(planned) - {cell["instance"] for cell in non_scan})
    if missing:
        raise DescriptionError(f"the plan puts {missing[0]} to use, which is no flop of the layout on its own clock")
    return non_scan, tied


def compact_json(value, indent=""):
    # Write each object or list that holds no other on one line, so that
    # every cell has a line of its own.
    children = list(value.values()) if isinstance(value, dict) else value if isinstance(value, list) else []
    if not any(isinstance(child, (dict, list)) for child in children):
        return json.dumps(value)
    inner = indent + " "
    if isinstance(value, dict):
        lines = [f"{inner}{json.dumps(key)}: {compact_json(child, inner)}" for key, child in value.items()]
        return "{\n" + ",\n".join(lines) + f"\n{indent}}}"
    lines = [f"{inner}{compact_json(child, inner)}" for child in value]
    return "[\n" + ",\n".join(lines) + f"\n{indent}]"


def write_description(path, chains, non_scan, scan_enable):
    # The tester's levels and clocks follow the test procedure. Only the
    # level of scan_en comes from the layout.
    description = {
        "format": FORMAT,
        "version": FORMAT_VERSION,
        "design": "qnt",
        "generated": "by flow/scan_chains.py from the routed layout's DEF and stitch list; regenerate, do not edit",
        "modes": {
            "shift": {SCAN_ENABLE_PORT: scan_enable, "test_mode": 1, "rst_n": 1, "ring_rst_n": 1,
                      "clocks": ["clk", "ring_clk"], "period_ns": 5.0},
            "capture": {SCAN_ENABLE_PORT: 1 - scan_enable, "test_mode": 1, "clock_order": ["clk", "ring_clk"],
                        "pattern_inputs": ["rst_n", "ring_rst_n"], "period_ns": 5.0},
        },
        "chains": chains,
        "non_scan_cells": non_scan,
    }
    with open(f"{path}.new", "w") as stream:
        stream.write(compact_json(description) + "\n")
    os.replace(f"{path}.new", path)


def main():
    parser = argparse.ArgumentParser(description=__doc__)
    parser.add_argument("--def", dest="def_path", required=True)
    parser.add_argument("--chains", required=True, help="stitch list: scan_in scan_out clock length")
    parser.add_argument("--liberty", nargs="+", required=True)
    parser.add_argument("--plan", help="plan of a metal-only change whose spare flops are on no chain")
    parser.add_argument("--out", required=True)
    args = parser.parse_args()

    try:
        planned = set(used_flops(read_plan(args.plan))) if args.plan else set()
        stitch = read_stitch(args.chains)
        liberty = read_liberty(args.liberty)
        print(f"views: scan chains, {len(liberty)} Liberty cells, reading {args.def_path}", flush=True)
        masters, nets = read_def(args.def_path)
        layout = Layout(masters, nets, liberty)
        layout.non_scan = planned

        # scan_en value that selects the scan inputs
        enable_net = layout.port_net.get(SCAN_ENABLE_PORT)
        if enable_net is None:
            raise DescriptionError(f"no port {SCAN_ENABLE_PORT} in the layout")
        first = layout.scan_targets(layout.port_net[stitch[0]["scan_in"]], 0)
        first = [target for target in first if target[0] != "PIN"]
        if len(first) != 1:
            raise DescriptionError(f"chain {stitch[0]['scan_in']} has no single first cell")
        enable, enable_inverted = layout.source(first[0][0], layout.kind(first[0][0])["scan_enable"])
        if enable != SCAN_ENABLE_PORT:
            raise DescriptionError(f"scan enable of {first[0][0]} comes from {enable}")

        chains = []
        for chain in stitch:
            traced = trace_chain(layout, chain, enable_inverted)
            chains.append(traced)
            print(f"views: chain {traced['scan_in']:13} -> {traced['scan_out']:14} on {traced['clock']:8} "
                  f"{traced['length']:5} cells, lockup {traced['lockup']['instance']}", flush=True)

        # flops on no chain
        non_scan, tied = off_chain_flops(layout, chains, planned)
        for cell in non_scan:
            print(f"views: non-scan cell {cell['instance']} on the {cell['edge']} edge of {cell['clock']}, "
                  "unknown to pattern generation", flush=True)
        print(f"views: {len(tied)} tied-off spare flops and {len(non_scan)} non-scan cells on no chain", flush=True)
        write_description(args.out, chains, non_scan, 1 - enable_inverted)
    except (DescriptionError, PlanError) as error:
        print(f"views: scan chains FAIL {error}")
        sys.exit(1)
    total = sum(chain["length"] for chain in chains)
    print(f"views: wrote {args.out}, {len(chains)} chains of {total} scan flops, {len(non_scan)} non-scan cells")


if __name__ == "__main__":
    main()
