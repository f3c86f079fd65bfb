#!/usr/bin/env python3
"""Slack that a metal-only detour through a spare cell costs at SS.

Each case is a driver, a wire of D to a spare, the spare, and a wire of D
back to a register, against the driver's own short wire to that register.
The open timer times a generated netlist with RC ladders as its parasitics.
"""

import argparse
import json
import os
import re
import subprocess
import sys
import tempfile

DRIVERS = {
    "SDFHx1": ("CLK", "QN"),
    "AO32x1": ("A1", "Y"),
    "NAND2xp5": ("A", "Y"),
    "INVxp33": ("A", "Y"),
}
SPARES = {
    "NAND2xp5": ("A", "Y", ["B"], []),
    "NOR2x1": ("A", "Y", [], ["B"]),
    "INVx1": ("A", "Y", [], []),
    "BUFx4": ("A", "Y", [], []),
    "AO22x1": ("A1", "Y", ["A2"], ["B1", "B2"]),
}
LIBERTY = ["INVBUF_RVT_SS_nldm_220122.lib.gz", "SIMPLE_RVT_SS_nldm_211120.lib.gz", "AO_RVT_SS_nldm_211120.lib.gz",
           "OA_RVT_SS_nldm_211120.lib.gz", "SEQ_RVT_SS_nldm_220123.lib"]


def cell(name):
    return f"{name}_ASAP7_75t_R"


# A wire as ten RC sections from one pin to another, in SPEF.
def ladder(net, source, sink, length, ohm_per_um, ff_per_um, sections=10):
    resistance = ohm_per_um * length / sections
    capacitance = ff_per_um * length / sections / 1000.0
    lines = [f"*D_NET {net} {ff_per_um * length / 1000.0:.6g}", "*CONN", f"*I {source} O", f"*I {sink} I", "*CAP"]
    lines += [f"{k} {net}:{k} {capacitance:.6g}" for k in range(1, sections + 1)]
    lines.append("*RES")
    nodes = [source] + [f"{net}:{k}" for k in range(1, sections + 1)] + [sink]
    lines += [f"{k + 1} {nodes[k]} {nodes[k + 1]} {resistance if k < sections else 0.001:.6g}"
              for k in range(sections + 1)]
    lines.append("*END")
    return lines


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("--lengths", default="20,30,40", help="wire lengths D in um")
    parser.add_argument("--ohm-per-um", type=float, default=32.3151)
    parser.add_argument("--ff-per-um", type=float, default=0.173323)
    parser.add_argument("--local-um", type=float, default=1.5, help="the driver's own wire")
    parser.add_argument("--sta", default="sta")
    parser.add_argument("--json", help="write the losses in ps by driver, spare and length")
    args = parser.parse_args()
    library = os.path.join(os.environ.get("FLOW_HOME", "/opt/orfs/flow"), "platforms/asap7/lib/NLDM")
    lengths = [float(value) for value in args.lengths.split(",")]

    # build one netlist and its parasitics with every case
    verilog = ["  wire hi, lo;", f"  {cell('TIEHIx1')} u_hi (.H(hi));", f"  {cell('TIELOx1')} u_lo (.L(lo));"]
    spef = []
    cases = []
    for driver, (driver_in, driver_out) in DRIVERS.items():
        for spare, length in [(None, args.local_um)] + [(s, d) for s in SPARES for d in lengths]:
            case = len(cases)
            cases.append((case, driver, spare, length))
            if driver == "SDFHx1":
                verilog.append(f"  {cell(driver)} d{case} (.CLK(clk), .D(in{case}), .SE(lo), .SI(lo), .QN(n{case}a));")
            else:
                sides = {"AO32x1": ".A2(hi), .A3(hi), .B1(lo), .B2(lo), ", "NAND2xp5": ".B(hi), "}.get(driver, "")
                verilog.append(f"  {cell(driver)} d{case} (.{driver_in}(in{case}), {sides}.{driver_out}(n{case}a));")
            if spare is None:
                verilog.append(f"  {cell('SDFHx1')} l{case} (.CLK(clk), .D(n{case}a), .SE(lo), .SI(lo));")
                spef += ladder(f"n{case}a", f"d{case}:{driver_out}", f"l{case}:D", length, args.ohm_per_um, args.ff_per_um)
                continue
            spare_in, spare_out, high, low = SPARES[spare]
            sides = "".join(f".{pin}(hi), " for pin in high) + "".join(f".{pin}(lo), " for pin in low)
            verilog.append(f"  {cell(spare)} s{case} (.{spare_in}(n{case}a), {sides}.{spare_out}(n{case}b));")
            verilog.append(f"  {cell('SDFHx1')} l{case} (.CLK(clk), .D(n{case}b), .SE(lo), .SI(lo));")
            spef += ladder(f"n{case}a", f"d{case}:{driver_out}", f"s{case}:{spare_in}", length, args.ohm_per_um,
                           args.ff_per_um)
            spef += ladder(f"n{case}b", f"s{case}:{spare_out}", f"l{case}:D", length, args.ohm_per_um, args.ff_per_um)
    inputs = ", ".join(f"in{case}" for case, *_ in cases)
    wires = sorted({wire for line in verilog for wire in re.findall(r"\((n\d+[ab])\)", line)})
    verilog = [f"module detour (clk, {inputs});", "  input clk;", f"  input {inputs};", f"  wire {', '.join(wires)};"] \
        + verilog + ["endmodule"]
    header = ['*SPEF "IEEE 1481-1998"', '*DESIGN "detour"', '*DATE ""', '*VENDOR ""', '*PROGRAM ""', '*VERSION ""',
              '*DESIGN_FLOW "PIN_CAP NONE"', "*DIVIDER /", "*DELIMITER :", "*BUS_DELIMITER [ ]", "*T_UNIT 1 NS",
              "*C_UNIT 1 PF", "*R_UNIT 1 OHM", "*L_UNIT 1 HENRY", ""]

    # time every case at SS with the sign-off derate and a 25 ps input slew
    with tempfile.TemporaryDirectory() as work:
        with open(os.path.join(work, "detour.v"), "w") as stream:
            stream.write("\n".join(verilog) + "\n")
        with open(os.path.join(work, "detour.spef"), "w") as stream:
            stream.write("\n".join(header + spef) + "\n")
        script = [f"read_liberty {os.path.join(library, 'asap7sc7p5t_' + name)}" for name in LIBERTY]
        script += ["read_verilog detour.v", "link_design detour", "read_spef detour.spef",
                   "create_clock -name clk -period 673.4 [get_ports clk]", "set_input_transition 25 [all_inputs]",
                   "set_input_delay 0 -clock clk [get_ports in*]", "set_timing_derate -late 1.05",
                   "foreach case {" + " ".join(str(case) for case, *_ in cases) + "} {",
                   "  set path [find_timing_paths -to [get_pins l$case/D] -path_delay max]",
                   "  puts \"case $case [expr {[$path slack] * 1e12}] [get_property [get_pins l$case/D] slew_max]\"",
                   "}"]
        with open(os.path.join(work, "detour.tcl"), "w") as stream:
            stream.write("\n".join(script) + "\n")
        run = subprocess.run([args.sta, "-no_init", "-no_splash", "-threads", "1", "-exit", "detour.tcl"],
                             cwd=work, capture_output=True, text=True)
    results = {}
    for line in run.stdout.splitlines():
        match = re.match(r"case (\d+) (\S+) (\S+)$", line)
        if match:
            results[int(match.group(1))] = (float(match.group(2)), float(match.group(3)))
    if len(results) != len(cases):
        print(run.stdout[-2000:], run.stderr[-2000:])
        sys.exit(f"detour: FAIL timed {len(results)} of {len(cases)} cases")

    # report the slack lost against the driver's own wire, and the slew at D
    losses = {}
    print(f"detour: wire {args.ohm_per_um} ohm and {args.ff_per_um} fF per um, own wire {args.local_um} um, SS, "
          f"late derate 1.05")
    for driver in DRIVERS:
        direct = next(results[case][0] for case, d, s, _ in cases if d == driver and s is None)
        print(f"detour: behind {driver}")
        for spare in SPARES:
            for case, d, s, length in cases:
                if d == driver and s == spare:
                    losses.setdefault(driver, {}).setdefault(spare, {})[f"{length:g}"] = direct - results[case][0]
            row = [f"{length:g} um -{direct - results[case][0]:.0f} ps (slew {results[case][1]:.0f})"
                   for case, d, s, length in cases if d == driver and s == spare]
            print(f"detour:   {spare:9s} " + ", ".join(row))

    if args.json:
        with open(args.json, "w") as stream:
            json.dump(losses, stream, indent=1)


if __name__ == "__main__":
    main()
