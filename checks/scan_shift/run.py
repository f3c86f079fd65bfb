#!/usr/bin/env python3
"""Scan shift check"""

import argparse
import os
import re
import shlex
import subprocess
import sys

HERE = os.path.dirname(os.path.abspath(__file__))
ROOT = os.path.dirname(os.path.dirname(HERE))
CELL_MODELS = ["AO", "INVBUF", "OA", "SIMPLE"]
SRAM_MODELS = ["tb/models/fakeram_256x64.v", "tb/models/fakeram7_64x256.v"]
HELD_HIGH = {"scan_en", "test_mode"}
DRIVEN = {"clk", "ring_clk", "rst_n", "ring_rst_n", "scan_en", "test_mode", "scan_in", "scan_in_ring"}


def fail(text):
    print(f"scan_shift: FAIL {text}")
    sys.exit(1)


def read_chains(path):
    chains = {}
    with open(path) as stream:
        for line in stream:
            fields = line.split()
            if not fields:
                continue
            if len(fields) != 4:
                fail(f"unparsed line in {path}: {line.strip()}")
            scan_in, scan_out, clock, length = fields
            match = re.fullmatch(r"scan_in\[(\d+)\]", scan_in)
            index = int(match.group(1)) if match else 16 if scan_in == "scan_in_ring" else None
            if index is None:
                fail(f"unknown scan input {scan_in}")
            chains[index] = (scan_in, scan_out, clock, int(length))
    if sorted(chains) != list(range(17)):
        fail(f"{path} lists chains {sorted(chains)}, not the 17 of the design")
    return chains


def main():
    sys.stdout.reconfigure(line_buffering=True)
    parser = argparse.ArgumentParser(description="Shift a pattern through every scan chain of a netlist.")
    parser.add_argument("--netlist", required=True)
    parser.add_argument("--chains", required=True)
    parser.add_argument("--work", required=True)
    parser.add_argument("--verilate", required=True, help="simulator command that takes Verilator's options")
    parser.add_argument("--threads", type=int, default=8)
    parser.add_argument("--seed", type=int, default=1)
    args = parser.parse_args()

    for path in (args.netlist, args.chains):
        if not os.path.exists(path):
            fail(f"missing {path}")
    chains = read_chains(args.chains)
    os.makedirs(args.work, exist_ok=True)

    # Map every flavor to the RVT models, the only ones the kit has. The
    # flavors differ in timing alone.
    with open(args.netlist) as stream:
        netlist = stream.read()
    netlist = re.sub(r"_ASAP7_75t_(?:SL|L)\b", "_ASAP7_75t_R", netlist)
    flops = len(re.findall(r"^\s*SDFH\w+\s", netlist, re.M))
    stitched = sum(chain[3] for chain in chains.values())
    print(f"scan_shift: {flops} scan flops in {args.netlist}, {stitched} in the chains")
    if flops == 0 or flops != stitched:
        fail(f"the chains hold {stitched} flops and the netlist {flops}")
    sim_netlist = os.path.join(args.work, "netlist.v")
    with open(sim_netlist, "w") as stream:
        stream.write(netlist)

    # every cell must have a model
    platform = os.path.join(os.environ.get("FLOW_HOME", "/opt/orfs/flow"), "platforms", "asap7")
    model_dir = os.path.join(platform, "verilog", "stdcell")
    models = []
    for group in CELL_MODELS:
        models += [os.path.join(model_dir, name) for name in os.listdir(model_dir)
                   if name.startswith(f"asap7sc7p5t_{group}_RVT")]
    models += [os.path.join(model_dir, name) for name in os.listdir(model_dir)
               if name.startswith("asap7sc7p5t_SEQ_RVT")]
    models += [os.path.join(ROOT, path) for path in SRAM_MODELS]
    defined = set()
    for path in models:
        with open(path) as stream:
            defined |= set(re.findall(r"^\s*module\s+(\w+)", stream.read(), re.M))
    top = re.search(r"^module\s+qnt\s*\((.*?)\);(.*?)^endmodule", netlist, re.M | re.S)
    if not top:
        fail("no module qnt in the netlist")
    used = set(re.findall(r"^\s*(\w+)\s+\\?[^\s(]+\s*\(", top.group(2), re.M)) - {"wire", "input", "output", "assign"}
    missing = sorted(used - defined)
    if missing:
        fail(f"no model for {', '.join(missing[:8])}")

    # the instance, with every input that shifting does not use held low
    ports = re.findall(r"^\s*(input|output)\s*(\[\d+:\d+\])?\s*([^;]+);", top.group(2), re.M)
    lines = ["qnt u_dut ("]
    connections = []
    for direction, width, names in ports:
        for name in (name.strip() for name in names.split(",")):
            if direction == "input" and name not in DRIVEN:
                connections.append(f"  .{name}('0)")
            elif direction == "input" or name in ("scan_out", "scan_out_ring"):
                connections.append(f"  .{name}({name})")
            else:
                connections.append(f"  .{name}()")
    lines.append(",\n".join(connections))
    lines.append(");")
    with open(os.path.join(args.work, "scan_shift_dut.svh"), "w") as stream:
        stream.write("\n".join(lines) + "\n")

    # chain lengths, and cycles enough to pass every chain twice over
    cycles = 2 * max(chain[3] for chain in chains.values()) + 64
    with open(os.path.join(args.work, "scan_shift_chains.svh"), "w") as stream:
        lengths = ", ".join(str(chains[index][3]) for index in range(17))
        names = ", ".join(f'"{chains[index][0]} -> {chains[index][1]}"' for index in range(17))
        stream.write(f"localparam int CYCLES = {cycles};\n")
        stream.write(f"localparam int LENGTH [17] = '{{{lengths}}};\n")
        stream.write(f"localparam string NAME [17] = '{{{names}}};\n")

    # build
    build_dir = os.path.join(args.work, "obj")
    command = shlex.split(args.verilate) + [
        "--binary", "--timing", "-Wno-fatal", "-Wno-lint", "-Wno-style",
        "--top-module", "scan_shift_tb", "-I" + args.work, "--Mdir", build_dir,
        "-j", str(args.threads), "-MAKEFLAGS", "OPT_FAST=-O1 OPT_SLOW=-O0 OPT_GLOBAL=-O1",
        "-o", "scan_shift_sim",
        os.path.join(HERE, "scan_shift_tb.sv"), sim_netlist] + models
    print(f"scan_shift: building in {build_dir}")
    with open(os.path.join(args.work, "build.log"), "w") as log:
        status = subprocess.call(command, stdout=log, stderr=subprocess.STDOUT)
    if status != 0:
        fail(f"build exited {status}, see {args.work}/build.log")

    # run
    print("scan_shift: running")
    run = subprocess.run([os.path.join(build_dir, "scan_shift_sim"), "+verilator+rand+reset+2",
                          f"+verilator+seed+{args.seed}"], capture_output=True, text=True)
    with open(os.path.join(args.work, "run.log"), "w") as log:
        log.write(run.stdout + run.stderr)
    lines = [line for line in run.stdout.splitlines() if line.startswith("scan_shift:")]
    for line in lines:
        print(line)
    passed = [line for line in lines if line.startswith("scan_shift: pass ")]
    if run.returncode != 0 or "scan_shift: PASS every chain shifts" not in lines or len(passed) != 17:
        fail(f"simulation exited {run.returncode} with {len(passed)} of 17 chains passing")


if __name__ == "__main__":
    main()
