#!/usr/bin/env python3
"""Scan capture check"""

import argparse
import os
import re
import shlex
import subprocess
import sys
import threading
import time

# keep the checkout free of compiled modules
sys.dont_write_bytecode = True

HERE = os.path.dirname(os.path.abspath(__file__))
ROOT = os.path.dirname(os.path.dirname(HERE))
sys.path.insert(0, os.path.join(ROOT, "checks", "scan_shift"))
sys.path.insert(0, os.path.join(ROOT, "checks", "spares"))

from justify import Justifier, liberty_files, read_functions  # noqa: E402
from plan import PlanError, read_plan, used_flops  # noqa: E402
from scan_netlist import CHAINS, NetlistError, check_models, dut_instance, model_files, read_chains, \
    simulation_netlist, top_module, top_ports  # noqa: E402

SCAN_FLOP = re.compile(r"SDFH\w+")
LATCH = re.compile(r"DLL\w+")
CLOCK_GATE = re.compile(r"ICG\w+")
TIE_CELL = re.compile(r"TIE(HI|LO)\w+")
CAPTURE_LEVELS = {"test_mode": 1, "scan_en": 0, "rst_n": 1, "ring_rst_n": 1}
CONTROL = {"clk", "ring_clk", "rst_n", "ring_rst_n", "scan_en", "test_mode", "scan_in", "scan_in_ring"}
SRAM_OUTPUTS = {"fakeram_256x64": {"rd_out"}, "fakeram7_64x256": {"rd_out"}}
DETAIL_LIMIT = 20


def fail(text):
    print(f"scan_capture: FAIL {text}")
    sys.exit(1)


def bit_names(name, bits):
    return [name] if bits == 1 else [f"{name}[{index}]" for index in range(bits)]


def net_name(text):
    text = text.strip()
    return text[1:].strip() if text.startswith("\\") else text


def output_pins(models):
    outputs = dict(SRAM_OUTPUTS)
    for path in models:
        with open(path) as stream:
            text = stream.read()
        for module, body in re.findall(r"^\s*module\s+(\w+)(.*?)^\s*endmodule", text, re.M | re.S):
            names = set()
            for group in re.findall(r"^\s*output\s+([^;]+);", body, re.M):
                names |= {name.strip() for name in group.split(",")}
            outputs.setdefault(module, names)
    return outputs


class Netlist:
    def __init__(self, body, models):
        self.cells = {}
        self.pins = {}
        self.driver = {}
        outputs = output_pins(models)
        for direction, name, bits in top_ports(body):
            if direction == "input":
                for bit in bit_names(name, bits):
                    self.driver[bit] = ("port", bit)
        statement = re.compile(r"^\s*(\w+)\s+(\\\S+|[\w$]+)\s*\((.*)\)\s*$", re.S)
        pin = re.compile(r"\.(\w+)\s*\(\s*(\{[^}]*\}|\\\S+\s|[^()]*?)\s*\)")
        for text in body.split(";"):
            match = statement.match(text)
            if not match or match.group(1) in ("input", "output", "wire"):
                continue
            cell, instance, connections = match.groups()
            name = net_name(instance)
            self.cells[name] = (cell, instance)
            pins = {}
            for pin_name, net in pin.findall(connections):
                if net.startswith("{"):
                    pins[pin_name] = [net_name(part) for part in net[1:-1].split(",")]
                else:
                    pins[pin_name] = net_name(net)
            self.pins[name] = pins
            for pin_name in outputs.get(cell, ()):
                nets = pins.get(pin_name)
                for net in nets if isinstance(nets, list) else [nets]:
                    if net:
                        self.driver[net] = (name, pin_name)

    def trace_back(self, net):
        # Follow buffers and inverters to the net's source, counting the
        # inversions on the way.
        inverted = 0
        while True:
            source = self.driver.get(net)
            if source is None or source[0] == "port":
                return net, source, inverted
            cell = self.cells[source[0]][0]
            if re.match(r"(BUF|HB)", cell):
                net = self.pins[source[0]]["A"]
            elif re.match(r"(INV|CKINV)", cell):
                net = self.pins[source[0]]["A"]
                inverted ^= 1
            else:
                return net, source, inverted

    def clock_source(self, net):
        _, source, _ = self.trace_back(net)
        if source and (source[0] == "port" or CLOCK_GATE.fullmatch(self.cells[source[0]][0])):
            return source
        return None


def order_chains(netlist, chains, planned):
    flops = [name for name, (cell, _) in netlist.cells.items() if SCAN_FLOP.fullmatch(cell)]
    following = {}
    first = {}
    scan_in_inverted = {}
    netlist.off_chain = []
    netlist.non_scan = []
    missing = sorted(planned - set(flops))
    if missing:
        raise NetlistError(f"the plan puts {missing[0]} to use, which is no scan flop of the netlist")
    for flop in flops:
        # A spare flop that the plan puts to use takes its SI from logic and
        # sits on no chain, so its value is unknown in every pattern.
        if flop in planned:
            netlist.non_scan.append(flop)
            continue
        _, source, inverted = netlist.trace_back(netlist.pins[flop]["SI"])
        if source is None:
            raise NetlistError(f"the SI pin of {flop} has no driver")
        name, pin_name = source

        # A spare flop has SI, SE and its clock tied, so it never captures and
        # sits on no chain.
        if name != "port" and TIE_CELL.fullmatch(netlist.cells[name][0]):
            tied = [netlist.trace_back(netlist.pins[flop][pin])[1] for pin in ("SE", "CLK")]
            if all(pin is not None and pin[0] != "port" and TIE_CELL.fullmatch(netlist.cells[pin[0]][0])
                   for pin in tied):
                netlist.off_chain.append(flop)
                continue
        if name == "port":
            first[pin_name] = flop
            scan_in_inverted[pin_name] = inverted
        elif SCAN_FLOP.fullmatch(netlist.cells[name][0]) and pin_name == "QN":
            if name in following:
                raise NetlistError(f"{name} drives the SI pins of {following[name][0]} and {flop}")
            following[name] = (flop, inverted)
        else:
            raise NetlistError(f"the SI pin of {flop} comes from {name}/{pin_name}, not a scan flop or scan input")

    ordered = []
    for index in range(CHAINS):
        scan_in, scan_out, clock, length = chains[index]
        if scan_in not in first:
            raise NetlistError(f"{scan_in} reaches no scan flop")
        chain = [first[scan_in]]
        links = []
        while chain[-1] in following and len(chain) <= length:
            flop, inverted = following[chain[-1]]
            links.append(inverted)
            chain.append(flop)

        # last flop to the scan output, through the lockup latch
        _, source, inverted = netlist.trace_back(scan_out)
        if source and source[0] != "port" and LATCH.fullmatch(netlist.cells[source[0]][0]):
            _, source, latch_inverted = netlist.trace_back(netlist.pins[source[0]]["D"])
            inverted ^= latch_inverted
        if source != (chain[-1], "QN"):
            raise NetlistError(f"{scan_out} does not come from {chain[-1]}, the last flop after {scan_in}")
        if len(chain) != length:
            raise NetlistError(f"{scan_in} -> {scan_out} holds {len(chain)} flops, the chain list says {length}")
        ordered.append({"name": f"{scan_in} -> {scan_out}", "flops": chain, "links": links,
                        "in": scan_in_inverted[scan_in], "out": inverted})
    stitched = sum(len(chain["flops"]) for chain in ordered)
    left_out = len(netlist.off_chain) + len(netlist.non_scan)
    if stitched + left_out != len(flops):
        raise NetlistError(f"the chains hold {stitched} of the {len(flops) - left_out} scan flops"
                           f" that are neither tied off nor spare flops of the plan")
    return ordered


def polarities(chain):
    # A flop takes the previous QN on SI and shows it inverted on its own QN,
    # so every stage adds one inversion to the buffers' and inverters'.
    links = chain["links"]
    length = len(chain["flops"])
    load = []
    inverted = chain["in"]
    for position in range(length):
        load.append(inverted ^ ((position + 1) & 1))
        if position < length - 1:
            inverted ^= links[position]
    unload = [0] * length
    inverted = chain["out"]
    for steps in range(length):
        position = length - 1 - steps
        unload[position] = inverted ^ (steps & 1)
        if position > 0:
            inverted ^= links[position - 1]
    passing = chain["in"] ^ (length & 1) ^ chain["out"]
    for link in links:
        passing ^= link
    return load, unload, passing


def net_reference(net):
    if not isinstance(net, str) or not net:
        raise NetlistError(f"a sampled pin is not on a single net: {net}")
    if re.fullmatch(r"[A-Za-z_][\w$]*(\[\d+\])?", net):
        return f"u_dut.{net}"
    return f"u_dut.\\{net} "


def hex_literal(bits):
    value = 0
    for index, bit in enumerate(bits):
        value |= bit << index
    return f"{len(bits)}'h{value:x}"


def structural_reason(netlist, flop):
    data_root, _, data_inverted = netlist.trace_back(netlist.pins[flop]["D"])
    scan_root, _, scan_inverted = netlist.trace_back(netlist.pins[flop]["SI"])
    if data_root == scan_root and data_inverted == scan_inverted:
        return "D and SI are the same signal"
    return None


def clock_port(netlist, instance):
    source = netlist.clock_source(netlist.pins[instance]["CLK"])
    while source and source[0] != "port":
        source = netlist.clock_source(netlist.pins[source[0]]["CLK"])
    if source is None or source[1] not in ("clk", "ring_clk"):
        raise NetlistError(f"the clock of {instance} comes from neither clk nor ring_clk")
    return source[1]


def directed_groups(netlist, ordered, flops, gates):
    # A group is a clock gate with the flops behind it, or one free-running
    # flop whose D depends on its SI. Its directed load opens the gate and
    # gives each flop D != SI where the netlist allows, with unknown SRAM
    # outputs, functional inputs and flops that the other clock changes.
    justifier = Justifier(netlist, read_functions(liberty_files()))
    domain = {flop: clock_port(netlist, flop) for flop in flops}
    index_of = {flop: index for index, flop in enumerate(flops)}
    flop_of_output = {netlist.pins[flop]["QN"]: index for index, flop in enumerate(flops)}
    previous = {}
    for chain in ordered:
        for position in range(1, len(chain["flops"])):
            previous[chain["flops"][position]] = (chain["flops"][position - 1], chain["links"][position - 1])
    behind = {gate: [] for gate in gates}
    free = []
    for flop in flops:
        source = netlist.clock_source(netlist.pins[flop]["CLK"])
        if source and source[0] != "port":
            behind[source[0]].append(flop)
        elif flop in previous and justifier.depends_on(netlist.pins[flop]["D"],
                                                       netlist.pins[previous[flop][0]]["QN"]):
            free.append(flop)

    def leaf_rule(capture_clock):
        def leaf_value(net, source):
            if source is None:
                return ("fixed", CAPTURE_LEVELS[net]) if net in CAPTURE_LEVELS else ("unknown",)
            if source[0] in domain and source[1] == "QN" \
                    and (capture_clock == "clk" or domain[source[0]] == "ring_clk"):
                return ("flop",)
            return ("unknown",)
        return leaf_value

    def separate(flop, leaf_value, assignment):
        source, link = previous[flop]
        for value in (0, 1):
            objectives = [(netlist.pins[flop]["D"], value), (netlist.pins[source]["QN"], (1 - value) ^ link)]
            extra = justifier.justify(objectives, leaf_value, assignment, limit=200)
            if extra is not None:
                assignment.update(extra)
                return True
        return False

    groups = []
    for gate_index, gate in enumerate(gates):
        leaf_value = leaf_rule(clock_port(netlist, gate))
        assignment = justifier.justify([(netlist.pins[gate]["ENA"], 1)], leaf_value, {})
        if assignment is not None:
            for flop in behind[gate]:
                if flop in previous:
                    separate(flop, leaf_value, assignment)
        groups.append({"gate": gate_index, "members": [index_of[flop] for flop in behind[gate]],
                       "values": None if assignment is None else
                       {flop_of_output[net]: value for net, value in assignment.items()}})
    for flop in free:
        assignment = {}
        found = separate(flop, leaf_rule(domain[flop]), assignment)
        groups.append({"gate": -1, "members": [index_of[flop]],
                       "values": {flop_of_output[net]: value for net, value in assignment.items()} if found else None})
    return groups


def write_bench_files(args, netlist, ordered, flops, gates, functional, groups):
    gate_ring = []
    for gate in gates:
        source = netlist.clock_source(netlist.pins[gate]["CLK"])
        if source is None or source[0] != "port" or source[1] not in ("clk", "ring_clk"):
            raise NetlistError(f"the clock of gate {gate} comes from neither clk nor ring_clk")
        gate_ring.append(int(source[1] == "ring_clk"))
    gate_of = []
    for flop in flops:
        source = netlist.clock_source(netlist.pins[flop]["CLK"])
        if source is None:
            raise NetlistError(f"the clock of {flop} comes from neither a clock port nor a clock gate")
        gate_of.append(-1 if source[0] == "port" else gates.index(source[0]))
    flop_clocks = [netlist.pins[flop].get("CLK") for flop in flops]
    clock_nets = sorted(set(flop_clocks), key=str)
    clock_index = {net: index for index, net in enumerate(clock_nets)}
    print(f"scan_capture: {len(gates)} clock gates with {sum(index >= 0 for index in gate_of)} flops behind them, "
          f"{len(clock_nets)} clock nets at the flops")

    load, unload, passing, first, scan = [], [], [], [], []
    for chain in ordered:
        chain_load, chain_unload, chain_passing = polarities(chain)
        first.append(len(load))
        load += chain_load
        unload += chain_unload
        passing.append(chain_passing)
        scan += [chain["in"]] + chain["links"]
    lengths = [len(chain["flops"]) for chain in ordered]
    with open(os.path.join(args.work, "scan_capture_chains.svh"), "w") as stream:
        stream.write(f"localparam int FLOPS = {len(flops)};\n")
        stream.write(f"localparam int CHAINS = {CHAINS};\n")
        stream.write(f"localparam int SHIFTS = {max(lengths)};\n")
        stream.write(f"localparam int FUNCTIONAL_BITS = {functional};\n")
        stream.write(f"localparam int GATES = {len(gates)};\n")
        stream.write(f"localparam int CLOCK_NETS = {len(clock_nets)};\n")
        stream.write(f"localparam int LENGTH [{CHAINS}] = '{{{', '.join(map(str, lengths))}}};\n")
        stream.write(f"localparam int FIRST [{CHAINS}] = '{{{', '.join(map(str, first))}}};\n")
        stream.write(f"localparam bit [FLOPS-1:0] LOAD_POLARITY = {hex_literal(load)};\n")
        stream.write(f"localparam bit [FLOPS-1:0] UNLOAD_POLARITY = {hex_literal(unload)};\n")
        stream.write(f"localparam bit [FLOPS-1:0] SI_POLARITY = {hex_literal(scan)};\n")
        stream.write(f"localparam bit [CHAINS-1:0] PASS_POLARITY = {hex_literal(passing)};\n")
        stream.write(f"localparam bit [GATES-1:0] GATE_RING = {hex_literal(gate_ring)};\n")
        stream.write(f"localparam int GATE_OF [FLOPS] = '{{{', '.join(map(str, gate_of))}}};\n")
        stream.write(f"localparam int CLOCK_OF [FLOPS] = '{{{', '.join(str(clock_index[net]) for net in flop_clocks)}}};\n")

        # directed loads, one run of entries per group, with one spare entry
        group_of = [-1] * len(flops)
        first_entry = [0]
        entries = []
        for index, group in enumerate(groups):
            for member in group["members"]:
                group_of[member] = index
            entries += sorted((group["values"] or {}).items())
            first_entry.append(len(entries))
        entries.append((0, 0))
        stream.write(f"localparam int GROUPS = {len(groups)};\n")
        stream.write(f"localparam int GROUP_GATE [GROUPS] = '{{{', '.join(str(group['gate']) for group in groups)}}};\n")
        members = ", ".join(str(group["members"][0] if group["gate"] < 0 else 0) for group in groups)
        stream.write(f"localparam int GROUP_MEMBER [GROUPS] = '{{{members}}};\n")
        stream.write(f"localparam int GROUP_OF [FLOPS] = '{{{', '.join(map(str, group_of))}}};\n")
        stream.write(f"localparam int GROUP_FIRST [GROUPS + 1] = '{{{', '.join(map(str, first_entry))}}};\n")
        stream.write(f"localparam int GROUP_FLOP [{len(entries)}] = '{{{', '.join(str(flop) for flop, _ in entries)}}};\n")
        stream.write(f"localparam bit [{len(entries) - 1}:0] GROUP_VALUE = {hex_literal([value for _, value in entries])};\n")

    # Read nets at the pins rather than the pins, so the simulator can still
    # flatten the cell models.
    with open(os.path.join(args.work, "scan_capture_pins.svh"), "w") as stream:
        stream.write("task automatic read_pins();\n")
        for index, flop in enumerate(flops):
            stream.write(f"  flop_d[{index}] = {net_reference(netlist.pins[flop].get('D'))};\n")
            stream.write(f"  flop_qn[{index}] = {net_reference(netlist.pins[flop].get('QN'))};\n")
        for index, net in enumerate(clock_nets):
            stream.write(f"  clock_net[{index}] = {net_reference(net)};\n")
        stream.write("endtask\n\ntask automatic sample_gates();\n")
        for index, gate in enumerate(gates):
            stream.write(f"  gate_enable[{index}] = {net_reference(netlist.pins[gate].get('ENA'))};\n")
        stream.write("endtask\n")
    with open(os.path.join(args.work, "flops.txt"), "w") as stream:
        for index, flop in enumerate(flops):
            stream.write(f"{index} {flop}\n")


def run_bench(args, command):
    # Pass the bench's own lines through as they come, and stop it at the
    # wall time.
    lines = []
    process = subprocess.Popen(command, stdout=subprocess.PIPE, stderr=subprocess.STDOUT, text=True)
    timer = threading.Timer(args.wall, process.kill)
    timer.start()
    with open(os.path.join(args.work, "run.log"), "w") as log:
        for line in process.stdout:
            log.write(line)
            lines.append(line.rstrip("\n"))
            if line.startswith("scan_capture:"):
                print(line, end="")
    status = process.wait()
    if not timer.is_alive():
        fail(f"the simulation ran past {args.wall} s")
    timer.cancel()
    return status, lines


def main():
    sys.stdout.reconfigure(line_buffering=True)
    parser = argparse.ArgumentParser(description="Load, capture and unload every scan chain of a netlist.")
    parser.add_argument("--netlist", required=True)
    parser.add_argument("--chains", required=True)
    parser.add_argument("--work", required=True)
    parser.add_argument("--verilate", required=True, help="simulator command that takes Verilator's options")
    parser.add_argument("--threads", type=int, default=8)
    parser.add_argument("--seed", type=int, default=1)
    parser.add_argument("--least-patterns", type=int, default=16)
    parser.add_argument("--most-patterns", type=int, default=160)
    parser.add_argument("--wall", type=int, default=600, help="seconds the simulation may run")
    parser.add_argument("--fault-se-flop", help="tie the SE pin of this scan flop high in the copy")
    parser.add_argument("--fault-hold-scan-en", action="store_true", help="leave scan_en high through capture")
    parser.add_argument("--plan", help="plan of a metal-only change, whose spare flops are on no chain")
    args = parser.parse_args()
    start = time.time()

    # netlist, chain order and clock gates
    for path in (args.netlist, args.chains):
        if not os.path.exists(path):
            fail(f"missing {path}")
    try:
        planned = set(used_flops(read_plan(args.plan))) if args.plan else set()
        chains = read_chains(args.chains)
        with open(args.netlist) as stream:
            netlist_text = simulation_netlist(stream.read())
        body = top_module(netlist_text)
        models = model_files(ROOT)
        check_models(body, models)
        netlist = Netlist(body, models)
        ordered = order_chains(netlist, chains, planned)
    except (NetlistError, PlanError) as error:
        fail(str(error))
    flops = [flop for chain in ordered for flop in chain["flops"]]
    gates = sorted(name for name, (cell, _) in netlist.cells.items() if CLOCK_GATE.fullmatch(cell))
    print(f"scan_capture: {len(flops)} scan flops in {CHAINS} chains of {args.netlist}"
          + (f", {len(netlist.off_chain)} tied-off spare flops on no chain" if netlist.off_chain else "")
          + (f", {len(netlist.non_scan)} spare flops of the plan on no chain, unknown in every pattern"
             f" ({', '.join(sorted(netlist.non_scan))})" if netlist.non_scan else ""))
    os.makedirs(args.work, exist_ok=True)

    # tie one flop's SE high in the copy
    if args.fault_se_flop:
        if args.fault_se_flop not in flops:
            fail(f"no scan flop {args.fault_se_flop} for the fault")
        instance = netlist.cells[args.fault_se_flop][1]
        match = re.search(re.escape(instance) + r"\s*\(.*?\);", netlist_text, re.S)
        statement = re.sub(r"\.SE\s*\([^)]*\)", ".SE(1'b1)", match.group(0))
        netlist_text = netlist_text[:match.start()] + statement + netlist_text[match.end():]
        print(f"scan_capture: fault, SE of {args.fault_se_flop} tied high")
    sim_netlist = os.path.join(args.work, "netlist.v")
    with open(sim_netlist, "w") as stream:
        stream.write(netlist_text)

    # the instance, with the functional inputs on one random vector
    connections = []
    functional = 0
    for direction, name, bits in top_ports(body):
        if direction == "input" and name in CONTROL:
            connections.append((name, name))
        elif direction == "input":
            connections.append((name, f"functional_inputs[{functional + bits - 1}:{functional}]"))
            functional += bits
        else:
            connections.append((name, name if name in ("scan_out", "scan_out_ring") else ""))
    with open(os.path.join(args.work, "scan_capture_dut.svh"), "w") as stream:
        stream.write(dut_instance(connections))

    # directed loads
    try:
        groups = directed_groups(netlist, ordered, flops, gates)
        unopened = [gates[group["gate"]] for group in groups if group["gate"] >= 0 and group["values"] is None]
        free = [group for group in groups if group["gate"] < 0]
        print(f"scan_capture: directed loads for {len(gates) - len(unopened)} of {len(gates)} clock gates"
              + (f" (none for {' '.join(unopened)})" if unopened else "")
              + f" and {sum(group['values'] is not None for group in free)} of {len(free)} flops whose D"
              f" depends on SI, {sum(len(group['values'] or {}) for group in groups)} flop values in all")
        write_bench_files(args, netlist, ordered, flops, gates, functional, groups)
    except NetlistError as error:
        fail(str(error))

    # build
    build_dir = os.path.join(args.work, "obj")
    command = shlex.split(args.verilate) + [
        "--binary", "--timing", "-Wno-fatal", "-Wno-lint", "-Wno-style",
        "--top-module", "scan_capture_tb", "-I" + args.work, "--Mdir", build_dir,
        "-j", str(args.threads), "-MAKEFLAGS", "OPT_FAST=-O1 OPT_SLOW=-O0 OPT_GLOBAL=-O1",
        "-o", "scan_capture_sim",
        os.path.join(HERE, "scan_capture_tb.sv"), sim_netlist] + models
    print(f"scan_capture: building in {build_dir}")
    with open(os.path.join(args.work, "build.log"), "w") as log:
        status = subprocess.call(command, stdout=log, stderr=subprocess.STDOUT)
    if status != 0:
        fail(f"build exited {status}, see {args.work}/build.log")
    print(f"scan_capture: built after {time.time() - start:.0f} s")

    # run
    dump = os.path.join(args.work, "flops.dump")
    if os.path.exists(dump):
        os.remove(dump)
    command = [os.path.join(build_dir, "scan_capture_sim"), "+verilator+rand+reset+2",
               f"+verilator+seed+{args.seed}", f"+least_patterns={args.least_patterns}",
               f"+most_patterns={args.most_patterns}", f"+dump={dump}"]
    if args.fault_hold_scan_en:
        command.append("+hold_scan_en")
        print("scan_capture: fault, scan_en held high through capture")
    status, lines = run_bench(args, command)
    if status != 0 or "scan_capture: simulation done" not in lines or not os.path.exists(dump):
        fail(f"the simulation exited {status} without finishing, see {args.work}/run.log")

    # per flop results
    records = {}
    opened = {}
    used = {}
    details = []
    patterns = None
    with open(dump) as stream:
        for line in stream:
            fields = line.split()
            if len(fields) == 10 and fields[0] == "flop":
                records[int(fields[1])] = [int(field) for field in fields[2:]]
            elif len(fields) == 3 and fields[0] == "gate":
                opened[int(fields[1])] = int(fields[2])
            elif len(fields) == 4 and fields[0] == "group":
                used[int(fields[1])] = (int(fields[2]), int(fields[3]))
            elif len(fields) == 2 and fields[0] == "patterns":
                patterns = int(fields[1])
            elif len(fields) > 3 and fields[0] == "mismatch":
                details.append(fields[1:])
            else:
                fail(f"unparsed line in {dump}: {line.strip()}")
    if sorted(records) != list(range(len(flops))) or sorted(opened) != list(range(len(gates))) \
            or sorted(used) != list(range(len(groups))) or not patterns:
        fail(f"{dump} holds {len(records)} of {len(flops)} flops, {len(opened)} of {len(gates)} gates, "
             f"{len(used)} of {len(groups)} groups and patterns {patterns}")
    closed = [gates[index] for index in range(len(gates)) if opened[index] == 0]
    missed = [gates[group["gate"]] for index, group in enumerate(groups)
              if group["gate"] >= 0 and group["values"] is not None and used[index][1]]
    print(f"scan_capture: {sum(uses for uses, _ in used.values())} directed loads applied, "
          f"{sum(1 for index, (_, misses) in used.items() if misses and groups[index]['values'] is not None)} "
          f"missed at least once")
    print(f"scan_capture: {len(gates) - len(closed)} of {len(gates)} clock gates opened in {patterns} patterns"
          + (f", never {' '.join(closed)}" if closed else ""))

    # per chain figures, and the flops that never captured D != SI
    explained = []
    unexplained = []
    totals = [0] * 8
    print(f"scan_capture: {'chain':30} {'flops':>6} {'clocked':>8} {'D!=SI':>6} {'gated':>6} {'wrong':>6} {'unseen':>6}")
    for chain_index, chain in enumerate(ordered):
        counts = [0] * 8
        start_index = sum(len(previous["flops"]) for previous in ordered[:chain_index])
        for index in range(start_index, start_index + len(chain["flops"])):
            pulsed, distinguished, gated, load_wrong, capture_wrong, unload_wrong, twice, stuck = records[index]
            counts[0] += 1
            counts[1] += pulsed > 0
            counts[2] += distinguished > 0
            counts[3] += gated > 0
            counts[4] += (capture_wrong + unload_wrong) > 0
            counts[5] += load_wrong > 0
            counts[6] += (twice + stuck) > 0
            if distinguished == 0:
                counts[7] += 1
                why = structural_reason(netlist, flops[index])
                if why:
                    explained.append((flops[index], why))
                else:
                    unexplained.append((flops[index], pulsed))
        totals = [total + count for total, count in zip(totals, counts)]
        print(f"scan_capture: {chain['name']:30} {counts[0]:6} {counts[1]:8} {counts[2]:6} {counts[3]:6} "
              f"{counts[4]:6} {counts[7]:6}")
    print(f"scan_capture: {'total':30} {totals[0]:6} {totals[1]:8} {totals[2]:6} {totals[3]:6} "
          f"{totals[4]:6} {totals[7]:6}")

    # mismatches and the flops never told apart from a stuck SE
    for fields in details[:DETAIL_LIMIT]:
        kind, pattern, index = fields[0], fields[1], int(fields[2])
        print(f"scan_capture: {kind} mismatch in pattern {pattern} at {flops[index]}, {' '.join(fields[3:])}")
    reasons = {}
    for flop, why in explained:
        reasons.setdefault(why, []).append(flop)
    for why, members in reasons.items():
        print(f"scan_capture: {len(members)} flops never captured D != SI ({members[0]} ...), {why}")
    for flop, pulsed in unexplained[:DETAIL_LIMIT]:
        print(f"scan_capture: {flop} never captured D != SI in {pulsed} clocked patterns, with no reason found")

    failures = []
    if totals[5]:
        failures.append(f"{totals[5]} flops did not hold the loaded value")
    if totals[4]:
        failures.append(f"{totals[4]} flops captured a value other than D or the loaded one")
    if totals[6]:
        failures.append(f"{totals[6]} flops were clocked in both capture cycles or between them")
    if missed:
        failures.append(f"{len(missed)} clock gates stayed closed under their directed loads: {' '.join(missed)}")
    if unexplained:
        failures.append(f"{len(unexplained)} flops never captured D != SI, with no reason found")
    if any(line.startswith("scan_capture: FAIL") for line in lines):
        failures.append("the bench reported a failure")
    elapsed = time.time() - start
    if failures:
        fail(f"{'; '.join(failures)} ({elapsed:.0f} s)")
    print(f"scan_capture: PASS {totals[0]} flops captured D or held their value in {patterns} patterns, "
          f"{totals[2]} of them with D != SI ({elapsed:.0f} s)")


if __name__ == "__main__":
    main()
