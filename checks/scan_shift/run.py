#!/usr/bin/env python3
"""Scan shift check"""

import argparse
import os
import re
import shlex
import subprocess
import sys

# keep the checkout free of compiled modules
sys.dont_write_bytecode = True

from scan_netlist import NetlistError, check_models, dut_instance, model_files, read_chains, \
    simulation_netlist, top_module, top_ports

HERE = os.path.dirname(os.path.abspath(__file__))
ROOT = os.path.dirname(os.path.dirname(HERE))
sys.path.insert(0, os.path.join(ROOT, "checks", "spares"))

from plan import PlanError, read_plan, used_flops  # noqa: E402

DRIVEN = {"clk", "ring_clk", "rst_n", "ring_rst_n", "scan_en", "test_mode", "scan_in", "scan_in_ring"}


def fail(text):
    print(f"scan_shift: FAIL {text}")
    sys.exit(1)


def main():
    sys.stdout.reconfigure(line_buffering=True)
    parser = argparse.ArgumentParser(description="Shift a pattern through every scan chain of a netlist.")
    parser.add_argument("--netlist", required=True)
    parser.add_argument("--chains", required=True)
    parser.add_argument("--work", required=True)
    parser.add_argument("--verilate", required=True, help="simulator command that takes Verilator's options")
    parser.add_argument("--threads", type=int, default=8)
    parser.add_argument("--seed", type=int, default=1)
    parser.add_argument("--plan", help="plan of a metal-only change, whose spare flops are on no chain")
    args = parser.parse_args()

    for path in (args.netlist, args.chains):
        if not os.path.exists(path):
            fail(f"missing {path}")
    try:
        planned = set(used_flops(read_plan(args.plan))) if args.plan else set()
        chains = read_chains(args.chains)
        with open(args.netlist) as stream:
            netlist = simulation_netlist(stream.read())
        body = top_module(netlist)
        models = model_files(ROOT)
        check_models(body, models)
    except (NetlistError, PlanError) as error:
        fail(str(error))
    os.makedirs(args.work, exist_ok=True)

    # A free spare flop has SI, SE and CLK on tie-cell nets, so it never
    # shifts and sits on no chain. A spare flop that the plan puts to use is
    # clocked but on no chain either.
    tie_nets = {match.group(1).strip() for match in
                re.finditer(r"^\s*TIE(?:HI|LO)\w+\s+\S+\s*\(\s*\.[HL]\(([^)]*)\)", netlist, re.M)}
    flops = 0
    tied = 0
    used = []
    for match in re.finditer(r"^\s*SDFH\w+\s+(\S+)\s*\((.*?)\);", netlist, re.M | re.S):
        name = match.group(1).lstrip("\\")
        pins = dict(re.findall(r"\.(\w+)\(([^)]*)\)", match.group(2)))
        if all(pins.get(pin, "").strip() in tie_nets for pin in ("SI", "SE", "CLK")):
            if name in planned:
                fail(f"{name}, which the plan puts to use, is still tied off")
            tied += 1
        elif name in planned:
            used.append(name)
        else:
            flops += 1
    if len(used) != len(planned):
        fail(f"the plan puts {', '.join(sorted(planned - set(used)))} to use, which the netlist lacks")
    stitched = sum(chain[3] for chain in chains.values())
    print(f"scan_shift: {flops} scan flops in {args.netlist}, {stitched} in the chains"
          + (f", {tied} tied-off spare flops on no chain" if tied else "")
          + (f", {len(used)} spare flops of the plan on no chain ({', '.join(sorted(used))})" if used else ""))
    if flops == 0 or flops != stitched:
        fail(f"the chains hold {stitched} flops and the netlist {flops}")
    sim_netlist = os.path.join(args.work, "netlist.v")
    with open(sim_netlist, "w") as stream:
        stream.write(netlist)

    # the instance, with every input that shifting does not use held low
    connections = []
    for direction, name, bits in top_ports(body):
        if direction == "input":
            connections.append((name, name if name in DRIVEN else "'0"))
        else:
            connections.append((name, name if name in ("scan_out", "scan_out_ring") else ""))
    with open(os.path.join(args.work, "scan_shift_dut.svh"), "w") as stream:
        stream.write(dut_instance(connections))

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
