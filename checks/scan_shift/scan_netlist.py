"""Routed netlist for the scan simulations"""

import os
import re

CELL_MODELS = ["AO", "INVBUF", "OA", "SIMPLE", "SEQ"]
SRAM_MODELS = ["tb/models/fakeram_256x64.v", "tb/models/fakeram7_64x256.v"]
CHAINS = 17


class NetlistError(Exception):
    pass


def read_chains(path):
    chains = {}
    with open(path) as stream:
        for line in stream:
            fields = line.split()
            if not fields:
                continue
            if len(fields) != 4:
                raise NetlistError(f"unparsed line in {path}: {line.strip()}")
            scan_in, scan_out, clock, length = fields
            match = re.fullmatch(r"scan_in\[(\d+)\]", scan_in)
            index = int(match.group(1)) if match else 16 if scan_in == "scan_in_ring" else None
            if index is None:
                raise NetlistError(f"unknown scan input {scan_in}")
            chains[index] = (scan_in, scan_out, clock, int(length))
    if sorted(chains) != list(range(CHAINS)):
        raise NetlistError(f"{path} lists chains {sorted(chains)}, not the {CHAINS} of the design")
    return chains


def simulation_netlist(text):
    # Map every flavor to the RVT models, the only ones the kit has. The
    # flavors differ in timing alone.
    return re.sub(r"_ASAP7_75t_(?:SL|L)\b", "_ASAP7_75t_R", text)


def model_files(root):
    platform = os.path.join(os.environ.get("FLOW_HOME", "/opt/orfs/flow"), "platforms", "asap7")
    model_dir = os.path.join(platform, "verilog", "stdcell")
    models = []
    for group in CELL_MODELS:
        models += sorted(os.path.join(model_dir, name) for name in os.listdir(model_dir)
                         if name.startswith(f"asap7sc7p5t_{group}_RVT"))
    models += [os.path.join(root, path) for path in SRAM_MODELS]
    return models


def top_module(text):
    top = re.search(r"^module\s+qnt\s*\((.*?)\);(.*?)^endmodule", text, re.M | re.S)
    if not top:
        raise NetlistError("no module qnt in the netlist")
    return top.group(2)


def check_models(body, models):
    defined = set()
    for path in models:
        with open(path) as stream:
            defined |= set(re.findall(r"^\s*module\s+(\w+)", stream.read(), re.M))
    used = set(re.findall(r"^\s*(\w+)\s+\\?[^\s(]+\s*\(", body, re.M)) - {"wire", "input", "output", "assign"}
    missing = sorted(used - defined)
    if missing:
        raise NetlistError(f"no model for {', '.join(missing[:8])}")


def top_ports(body):
    ports = []
    for direction, width, names in re.findall(r"^\s*(input|output)\s*(\[\d+:\d+\])?\s*([^;]+);", body, re.M):
        bits = 1
        if width:
            high, low = (int(value) for value in width[1:-1].split(":"))
            bits = abs(high - low) + 1
        ports += [(direction, name.strip(), bits) for name in names.split(",")]
    return ports


def dut_instance(connections):
    lines = ["qnt u_dut ("]
    lines.append(",\n".join(f"  .{name}({signal})" for name, signal in connections))
    lines.append(");")
    return "\n".join(lines) + "\n"
