#!/usr/bin/env python3
"""Scan chain description against the routed netlist"""

import argparse
import json
import os
import re
import sys
import time

sys.dont_write_bytecode = True
sys.path.insert(0, os.path.join(os.path.dirname(os.path.dirname(os.path.abspath(__file__))), "spares"))

from plan import PlanError, read_plan, used_flops  # noqa: E402

# Cell families of the kit by name. The check reads no Liberty, so that it
# does not share its view of the cells with the generator of the description.
SCAN_FLOP_EDGE = {"SDFH": "rising", "SDFL": "falling"}
LATCH_PHASE = {"DLL": "low", "DHL": "high"}
REGISTER = re.compile(r"(DFF|DHL|DLL|SDF|ASYNC)\w*")
BUFFER = re.compile(r"(BUF|HB)\w*")
INVERTER = re.compile(r"(INV|CKINV)\w*")
CLOCK_GATE = re.compile(r"ICG\w*")
OUTPUT_PINS = {"Y", "Q", "QN", "GCLK", "CON", "SN", "H", "L", "rd_out"}
SPARE_FLOP = r"spare_g\d+_ff\d+"
TIE = re.compile(r"TIE(HI|LO)\w*")

# The test procedure holds test_mode at 1 in shift and capture. It opens the
# reset bypass, which the netlist alone does not show.
TEST_MODE_LEVEL = 1
DETAIL_LIMIT = 12


class CheckError(Exception):
    pass


def family(cell):
    return re.sub(r"_ASAP7_75t_\w+$", "", cell)


def role(cell):
    name = family(cell)
    for prefix in SCAN_FLOP_EDGE:
        if name.startswith(prefix):
            return "scan_flop"
    for prefix in LATCH_PHASE:
        if name.startswith(prefix):
            return "latch"
    if BUFFER.fullmatch(name) or INVERTER.fullmatch(name) or CLOCK_GATE.fullmatch(name):
        return "stage"
    return "other"


# Verilog netlist

TOKEN = re.compile(r"\\\S+|[A-Za-z_][\w$]*|\d+'[bBdDhHoO][\w]+|\d+|[()\[\]{}.,;:=#]|\S")


def read_netlist(path):
    try:
        with open(path) as stream:
            text = stream.read()
    except OSError as error:
        raise CheckError(f"cannot read {path}: {error}") from None
    text = re.sub(r"//[^\n]*|/\*.*?\*/", " ", text, flags=re.S)
    module = re.search(r"^\s*module\s+qnt\b(.*?)^\s*endmodule\b", text, re.M | re.S)
    if not module:
        raise CheckError(f"no module qnt in {path}")
    tokens = [token[1:] if token.startswith("\\") else token for token in TOKEN.findall(module.group(1))]
    ports = {}
    instances = {}
    aliases = []
    position = tokens.index(";") + 1

    def expect(value):
        nonlocal position
        if tokens[position] != value:
            raise CheckError(f"expected '{value}' at '{' '.join(tokens[position:position + 8])}' in {path}")
        position += 1

    def net_reference():
        nonlocal position
        name = tokens[position]
        position += 1
        if name.startswith(tuple("0123456789")):
            return name
        if tokens[position] == "[":
            name = f"{name}[{tokens[position + 1]}]"
            expect("[")
            position += 1
            expect("]")
        return name

    while position < len(tokens):
        word = tokens[position]
        if word in ("input", "output", "inout", "wire"):
            position += 1
            width = None
            if tokens[position] == "[":
                width = (int(tokens[position + 1]), int(tokens[position + 3]))
                position += 5
            names = []
            while tokens[position] != ";":
                if tokens[position] != ",":
                    names.append(tokens[position])
                position += 1
            position += 1
            if word != "wire":
                for name in names:
                    if width:
                        low, high = min(width), max(width)
                        for index in range(low, high + 1):
                            ports[f"{name}[{index}]"] = word
                    else:
                        ports[name] = word
        elif word == "assign":
            position += 1
            left = net_reference()
            expect("=")
            right = net_reference()
            expect(";")
            aliases.append((left, right))
        else:
            cell = word
            name = tokens[position + 1]
            position += 2
            expect("(")
            pins = {}
            while tokens[position] != ")":
                if tokens[position] == ",":
                    position += 1
                    continue
                expect(".")
                pin = tokens[position]
                position += 1
                expect("(")
                if tokens[position] == "{":
                    position += 1
                    bits = []
                    while tokens[position] != "}":
                        if tokens[position] == ",":
                            position += 1
                            continue
                        bits.append(net_reference())
                    position += 1
                    for index, bit in enumerate(reversed(bits)):
                        pins[f"{pin}[{index}]"] = bit
                elif tokens[position] != ")":
                    pins[pin] = net_reference()
                expect(")")
            position += 1
            expect(";")
            if name in instances:
                raise CheckError(f"instance {name} appears twice in {path}")
            instances[name] = (cell, pins)
    return ports, instances, aliases


class Netlist:
    def __init__(self, path):
        try:
            self.ports, self.instances, aliases = read_netlist(path)
        except (IndexError, ValueError):
            raise CheckError(f"cannot parse {path}, which ends early or is not a flat gate netlist") from None
        self.non_scan = set()
        self.root = {}
        for left, right in aliases:
            self.root[self.find(left)] = self.find(right)
        self.connections = {}
        for name, (cell, pins) in self.instances.items():
            for pin, net in pins.items():
                self.connections.setdefault(self.find(net), []).append((name, pin))

    def find(self, net):
        while net in self.root:
            net = self.root[net]
        return net

    def net(self, instance, pin):
        net = self.instances[instance][1].get(pin)
        return None if net is None else self.find(net)

    def driver(self, net):
        drivers = [(name, pin) for name, pin in self.connections.get(net, [])
                   if pin.split("[")[0] in OUTPUT_PINS]
        if self.ports.get(net) == "input":
            drivers.append(("port", net))
        if len(drivers) != 1:
            found = ", ".join(f"{name}/{pin}" for name, pin in drivers) or "nothing"
            raise CheckError(f"net {net} is driven by {found}")
        return drivers[0]

    def stage(self, name):
        cell = family(self.instances[name][0])
        if CLOCK_GATE.fullmatch(cell):
            return "CLK", "GCLK", 0
        return "A", "Y", int(bool(INVERTER.fullmatch(cell)))

    def origin(self, instance, pin):
        # Walk back through buffers, inverters and clock gates to a port.
        net = self.net(instance, pin)
        inverted = 0
        path = 0
        while net is not None and path < 256:
            name, driver_pin = self.driver(net)
            if name == "port":
                return net, inverted
            if role(self.instances[name][0]) != "stage":
                return f"{name}/{driver_pin}", inverted
            input_pin, _, flip = self.stage(name)
            inverted ^= flip
            net = self.net(name, input_pin)
            path += 1
        return f"open input of {instance}/{pin}", inverted

    def reach(self, net, inverted):
        # Walk forward through buffers and inverters to scan inputs, latch
        # data inputs and output ports.
        found = []
        pending = [(net, inverted)]
        visited = set()
        while pending:
            net, inverted = pending.pop()
            if net in visited:
                continue
            visited.add(net)
            if self.ports.get(net) == "output":
                found.append(("port", net, inverted))
            for name, pin in self.connections.get(net, []):
                cell_role = role(self.instances[name][0])
                if cell_role == "scan_flop" and pin == "SI":
                    if name not in self.non_scan:
                        found.append((name, pin, inverted))
                elif cell_role == "latch" and pin == "D":
                    found.append((name, pin, inverted))
                elif cell_role == "stage" and not CLOCK_GATE.fullmatch(family(self.instances[name][0])) \
                        and pin == "A":
                    _, output_pin, flip = self.stage(name)
                    output = self.net(name, output_pin)
                    if output is not None:
                        pending.append((output, inverted ^ flip))
        return found


def tied(netlist, instance, pin):
    net = netlist.net(instance, pin)
    if net is None:
        return False
    try:
        source, _ = netlist.driver(net)
    except CheckError:
        return False
    return source != "port" and bool(TIE.fullmatch(family(netlist.instances[source][0])))


def trace(netlist, scan_in):
    cells = []
    net = scan_in
    inverted = 0
    on_chain = set()
    while True:
        found = netlist.reach(net, inverted)
        registers = [item for item in found if item[0] != "port"]
        if len(registers) != 1:
            names = ", ".join(f"{name}/{pin}" for name, pin, _ in found) or "no scan input"
            raise CheckError(f"chain {scan_in} breaks after {len(cells)} flops: net {net} reaches {names}")
        name, _, inverted = registers[0]
        if name in on_chain:
            raise CheckError(f"chain {scan_in} runs into {name} a second time")
        on_chain.add(name)
        if role(netlist.instances[name][0]) == "latch":
            break
        cells.append((name, inverted))
        net = netlist.net(name, "QN")
        inverted ^= 1
        if net is None:
            raise CheckError(f"chain {scan_in} ends at {name}, whose QN is open")
    latch = (name, inverted)
    output = netlist.net(name, "Q")
    found = netlist.reach(output, inverted) if output else []
    if len(found) != 1 or found[0][0] != "port":
        names = ", ".join(f"{item[0]}/{item[1]}" for item in found) or "nothing"
        raise CheckError(f"lockup latch {name} of chain {scan_in} reaches {names}, not one scan output")
    return cells, latch, found[0][1], found[0][2]


def require(item, keys, where):
    missing = [key for key in keys if not isinstance(item, dict) or key not in item]
    if missing:
        raise CheckError(f"{where} lacks {', '.join(missing)}")


def load_description(path):
    try:
        with open(path) as stream:
            description = json.load(stream)
    except (OSError, ValueError) as error:
        raise CheckError(f"cannot read the description {path}: {error}") from None
    require(description, ("format", "version", "modes", "chains"), path)
    if (description["format"], description["version"]) != ("qnt-scan-chains", 1):
        raise CheckError(f"{path} is format {description['format']} {description['version']}, not qnt-scan-chains 1")
    require(description["modes"], ("shift", "capture"), f"{path} modes")
    for mode in ("shift", "capture"):
        require(description["modes"][mode], ("scan_en", "test_mode"), f"{path} mode {mode}")
    for index, chain in enumerate(description["chains"]):
        where = f"{path} chain {index}"
        require(chain, ("scan_in", "scan_out", "clock", "edge", "length", "scan_out_inverted", "lockup", "cells"),
                where)
        require(chain["lockup"], ("instance", "cell", "transparent", "d_inverted", "q_inverted"), f"{where} lockup")
        for position, cell in enumerate(chain["cells"]):
            require(cell, ("instance", "cell", "si_inverted", "qn_inverted"), f"{where} cells[{position}]")
    for position, cell in enumerate(description.get("non_scan_cells", [])):
        require(cell, ("instance", "cell", "clock", "edge", "state"), f"{path} non_scan_cells[{position}]")
    return description


def compare_chain(netlist, chain, problems):
    scan_in = chain["scan_in"]
    cells, latch, scan_out, out_inverted = trace(netlist, scan_in)
    start = len(problems)

    def differ(text):
        problems.append(f"chain {scan_in}: {text}")

    if scan_out != chain["scan_out"]:
        differ(f"ends at {scan_out}, described {chain['scan_out']}")
    if len(cells) != chain["length"] or len(chain["cells"]) != chain["length"]:
        differ(f"{len(cells)} flops in the netlist, described length {chain['length']} "
               f"with {len(chain['cells'])} cells")

    # order, cell and inversion, position by position
    described = chain["cells"]
    mismatched = [index for index in range(max(len(cells), len(described)))
                  if index >= len(cells) or index >= len(described) or cells[index][0] != described[index]["instance"]]
    for index in mismatched[:DETAIL_LIMIT]:
        actual = cells[index][0] if index < len(cells) else "nothing"
        listed = described[index]["instance"] if index < len(described) else "nothing"
        differ(f"order differs at cells[{index}]: netlist {actual}, description {listed}")
    if len(mismatched) > DETAIL_LIMIT:
        differ(f"order differs at {len(mismatched)} positions in all")
    listed = {cell["instance"]: cell for cell in described}
    masters = []
    inversions = []
    for name, inverted in cells:
        cell = listed.get(name)
        if cell is None:
            continue
        if cell["cell"] != netlist.instances[name][0]:
            masters.append(f"{name} is {netlist.instances[name][0]}, described {cell['cell']}")
        if (cell["si_inverted"], cell["qn_inverted"]) != (inverted, inverted ^ 1):
            inversions.append(f"{name} has SI inverted {inverted} and QN inverted {inverted ^ 1} relative to "
                              f"{scan_in}, described {cell['si_inverted']} and {cell['qn_inverted']}")
    for found, what in ((masters, "cell types"), (inversions, "inversions")):
        for text in found[:DETAIL_LIMIT]:
            differ(text)
        if len(found) > DETAIL_LIMIT:
            differ(f"{len(found)} {what} differ in all")

    # clock and edge of every flop, and the scan enable
    clocks = {}
    enables = {}
    for name, _ in cells:
        port, inverted = netlist.origin(name, "CLK")
        edge = SCAN_FLOP_EDGE[family(netlist.instances[name][0])[:4]]
        if inverted:
            edge = "falling" if edge == "rising" else "rising"
        clocks.setdefault((port, edge), []).append(name)
        enables.setdefault(netlist.origin(name, "SE"), []).append(name)
    for (port, edge), names in clocks.items():
        if (port, edge) != (chain["clock"], chain["edge"]):
            differ(f"{len(names)} flops ({names[0]} ...) on the {edge} edge of {port}, "
                   f"described {chain['edge']} edge of {chain['clock']}")
    traced_clocks = ", ".join(f"{port} {edge}" for port, edge in clocks)

    # lockup latch
    name, inverted = latch
    lockup = chain["lockup"]
    port, clock_inverted = netlist.origin(name, "CLK")
    phase = LATCH_PHASE[family(netlist.instances[name][0])[:3]]
    if clock_inverted:
        phase = "high" if phase == "low" else "low"
    actual = (name, netlist.instances[name][0], port, phase, inverted, inverted)
    expected = (lockup["instance"], lockup["cell"], chain["clock"], lockup["transparent"], lockup["d_inverted"],
                lockup["q_inverted"])
    if actual != expected:
        differ(f"lockup latch {name} {netlist.instances[name][0]} on {port}, transparent {phase}, D and Q "
               f"inverted {inverted}; described {lockup['instance']} {lockup['cell']} on {chain['clock']}, "
               f"transparent {lockup['transparent']}, D {lockup['d_inverted']} Q {lockup['q_inverted']}")
    if out_inverted != chain["scan_out_inverted"]:
        differ(f"{scan_out} inverted {out_inverted} relative to {scan_in}, described {chain['scan_out_inverted']}")
    return cells, latch, enables, traced_clocks, len(problems) == start


def main():
    parser = argparse.ArgumentParser(description=__doc__)
    parser.add_argument("--netlist", required=True)
    parser.add_argument("--description", required=True)
    parser.add_argument("--spare-flops", default=SPARE_FLOP, help="names of spare flops, which are on no chain")
    parser.add_argument("--plan", help="plan of a metal-only change, whose spare flops are non-scan cells")
    args = parser.parse_args()
    start = time.time()

    try:
        planned = set(used_flops(read_plan(args.plan))) if args.plan else set()
        description = load_description(args.description)
        print(f"scan_chains: {len(description['chains'])} chains described in {args.description}", flush=True)
        netlist = Netlist(args.netlist)
        netlist.non_scan = planned
        print(f"scan_chains: {len(netlist.instances)} instances in {args.netlist}, read in "
              f"{time.time() - start:.1f} s", flush=True)
        problems = []

        # chains against the scan input ports
        inputs = sorted(name for name, direction in netlist.ports.items()
                        if direction == "input" and re.fullmatch(r"scan_in(\[\d+\]|_\w+)?", name))
        listed = [chain["scan_in"] for chain in description["chains"]]
        if sorted(listed) != inputs:
            problems.append(f"chains described on {', '.join(sorted(listed))}; scan inputs in the netlist "
                            f"{', '.join(inputs)}")

        on_chain = {}
        enables = {}
        for chain in description["chains"]:
            if chain["scan_in"] not in inputs:
                continue
            cells, latch, chain_enables, traced_clocks, clean = compare_chain(netlist, chain, problems)
            for name, _ in cells + [latch]:
                if name in on_chain:
                    problems.append(f"{name} is on chains {on_chain[name]} and {chain['scan_in']}")
                on_chain[name] = chain["scan_in"]
            for source, names in chain_enables.items():
                enables.setdefault(source, []).extend(names)
            print(f"scan_chains: {chain['scan_in']:13} {len(cells):5} flops on {traced_clocks}, lockup {latch[0]}, "
                  f"{'as described' if clean else 'DIFFERS'}", flush=True)

        # scan_en and test_mode of each mode
        modes = description["modes"]
        for (port, inverted), names in enables.items():
            if port != "scan_en":
                problems.append(f"{len(names)} flops ({names[0]} ...) take their scan enable from {port}")
            elif (modes["shift"]["scan_en"], modes["capture"]["scan_en"]) != (1 - inverted, inverted):
                problems.append(f"scan_en selects the scan inputs at {1 - inverted}; described "
                                f"{modes['shift']['scan_en']} in shift and {modes['capture']['scan_en']} in capture")
        for mode in ("shift", "capture"):
            if modes[mode].get("test_mode") != TEST_MODE_LEVEL:
                problems.append(f"test_mode is {modes[mode].get('test_mode')} in {mode}, not {TEST_MODE_LEVEL}")

        # every chain clock pulses in shift, and once in capture
        chain_clocks = {chain["clock"] for chain in description["chains"]}
        shift_clocks = modes["shift"].get("clocks", [])
        capture_clocks = modes["capture"].get("clock_order", [])
        if not chain_clocks <= set(shift_clocks):
            problems.append(f"shift pulses {', '.join(shift_clocks)}, the chains need {', '.join(sorted(chain_clocks))}")
        if sorted(capture_clocks) != sorted(chain_clocks):
            problems.append(f"capture pulses {', '.join(capture_clocks)}, the chains need each of "
                            f"{', '.join(sorted(chain_clocks))} once")

        # Every register is on a chain, except the spare flops. A free spare
        # has SI, SE and CLK on tie cells; one that the plan puts to use is
        # a non-scan cell of the description, on its clock.
        spare = re.compile(args.spare_flops)
        spares = []
        used = []
        off_chain = []
        described = {cell["instance"]: cell for cell in description.get("non_scan_cells", [])}
        for name, (cell, _) in netlist.instances.items():
            if not REGISTER.match(family(cell)):
                continue
            if not spare.fullmatch(name):
                if name not in on_chain:
                    off_chain.append(f"{name} ({family(cell)})")
                continue
            spares.append(name)
            if name in on_chain:
                problems.append(f"spare flop {name} is on chain {on_chain[name]}")
                continue
            if name not in planned:
                loose = [pin for pin in ("SI", "SE", "CLK") if not tied(netlist, name, pin)]
                if loose:
                    problems.append(f"spare flop {name} has {', '.join(loose)} off its tie cell and is in no plan")
                continue
            used.append(name)
            clock, inverted = netlist.origin(name, "CLK")
            edge = SCAN_FLOP_EDGE[family(cell)[:4]]
            if inverted:
                edge = "falling" if edge == "rising" else "rising"
            listed = described.get(name)
            if listed is None:
                problems.append(f"non-scan cell {name} of the plan is not in the description")
            elif (listed["cell"], listed["clock"], listed["edge"], listed["state"]) != (cell, clock, edge, "unknown"):
                problems.append(f"non-scan cell {name} is {cell} on the {edge} edge of {clock}, described "
                                f"{listed['cell']} on the {listed['edge']} edge of {listed['clock']}, "
                                f"state {listed['state']}")
        for name in sorted(set(described) - set(used)):
            problems.append(f"non-scan cell {name} of the description is no spare flop that the plan puts to use")
        for name in sorted(planned - set(spares)):
            problems.append(f"spare flop {name} of the plan is not in the netlist")
        if off_chain:
            problems.append(f"{len(off_chain)} registers on no chain: {', '.join(off_chain[:DETAIL_LIMIT])}")
        spares_on_chain = sum(name in on_chain for name in spares)
        print(f"scan_chains: {len(spares)} spare flops, {spares_on_chain or 'none'} on a chain, "
              f"{len(used)} used as non-scan cells" + (f" ({', '.join(sorted(used))})" if used else ""), flush=True)
    except (CheckError, PlanError) as error:
        print(f"check: FAIL {error}")
        sys.exit(1)
    except (KeyError, TypeError, AttributeError) as error:
        print(f"check: FAIL the description or the netlist has an unexpected shape ({error!r})")
        sys.exit(1)

    flops = len(on_chain) - len(description["chains"])
    if problems:
        for problem in problems:
            print(f"scan_chains: {problem}")
        plural = "s" if len(problems) != 1 else ""
        print(f"check: FAIL {len(problems)} difference{plural} between {args.description} and {args.netlist}, "
              f"first: {problems[0]}")
        sys.exit(1)
    print(f"check: PASS {len(description['chains'])} chains of {flops} flops in {args.netlist} as described: "
          f"order, clocks, inversion, lockup latches and test levels; "
          f"{f'{len(spares)} spare flops on no chain' if spares else 'no spare flops'}"
          f"{f', {len(used)} of them non-scan cells as described' if used else ''}; {time.time() - start:.1f} s")


if __name__ == "__main__":
    main()
