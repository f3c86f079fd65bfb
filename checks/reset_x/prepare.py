#!/usr/bin/env python3
"""Netlist for the reset check"""

import argparse
import os
import re
import sys

HERE = os.path.dirname(os.path.abspath(__file__))
ROOT = os.path.dirname(os.path.dirname(HERE))
CELL_GROUPS = ["AO", "INVBUF", "OA", "SIMPLE", "SEQ"]
SRAM_MODELS = ["tb/models/fakeram_256x64.v", "tb/models/fakeram7_64x256.v"]
SRAM_WORDS = {"fakeram_256x64": (256, 64), "fakeram7_64x256": (64, 256)}
PHYSICAL_CELLS = r"(?:TAPCELL|FILLER|FILLCELL|DECAP)\w*"
OUTPUT_PINS = {"Y", "QN", "Q", "GCLK", "CON", "SN", "H", "L", "rd_out"}
RESET_NETS = {"core": r"\u_reset_core.rst", "ring": r"\u_reset_ring.rst"}
INSTANCE = re.compile(r"^[ \t]*(\w+)[ \t]+(\\\S+|[\w$\[\].]+)[ \t]*\((.*?)\);", re.M | re.S)
PIN = re.compile(r"\.(\w+)\(\s*([^()]*?)\s*\)")


def fail(text):
    print(f"check: FAIL {text}")
    sys.exit(1)


def clean_name(name):
    return name.lstrip("\\").strip()


def read_instances(netlist):
    instances = []
    for match in INSTANCE.finditer(netlist):
        cell, name, body = match.groups()
        if cell in ("module", "input", "output", "wire", "assign"):
            continue
        pins = {pin: net for pin, net in PIN.findall(body)}
        instances.append({"cell": cell, "name": clean_name(name), "pins": pins, "span": match.span()})
    return instances


# Tie the reset input of the gates in front of one flop to its inactive level.
# Only gates whose output feeds that flop alone are changed, so every other
# register keeps its reset.
def remove_reset(netlist, instances, flop_name, domain):
    by_name = {instance["name"]: instance for instance in instances}
    # a synthesized flop carries a suffix after $
    found = [instance for instance in instances
             if instance["name"].split("$")[0] == flop_name and "D" in instance["pins"]]
    if len(found) != 1:
        fail(f"fault: {len(found)} flops named {flop_name} with a D pin in the netlist, not one")
    flop = found[0]
    flop_name = flop["name"]
    driver = {}
    loads = {}
    for instance in instances:
        for pin, net in instance["pins"].items():
            if pin in OUTPUT_PINS:
                driver[net] = instance
            else:
                loads.setdefault(net, []).append(instance["name"])

    # follow the reset through buffers and inverters, with its polarity
    start = RESET_NETS[domain]
    level = {start: 1}
    pending = [start]
    while pending:
        net = pending.pop()
        for name in loads.get(net, []):
            instance = by_name[name]
            if not re.match(r"(BUF|HB|INV)", instance["cell"]):
                continue
            output = instance["pins"]["Y"]
            if output not in level:
                level[output] = level[net] ^ (1 if instance["cell"].startswith("INV") else 0)
                pending.append(output)

    # walk back from D through gates that feed this flop alone
    own = {flop["name"]}
    cone = []
    frontier = [flop["pins"]["D"]]
    while frontier:
        net = frontier.pop(0)
        instance = driver.get(net)
        if instance is None or instance["name"] in own or net in level:
            continue
        if re.match(r"(DFF|SDF|DLL|DHL|ICG|fakeram)", instance["cell"]):
            continue
        if not all(name in own for name in loads.get(net, [])):
            continue
        own.add(instance["name"])
        cone.append(instance)
        frontier += [net for pin, net in instance["pins"].items() if pin not in OUTPUT_PINS]

    # tie every reset input of those gates
    edits = []
    for instance in cone:
        for pin, net in instance["pins"].items():
            if pin not in OUTPUT_PINS and net in level:
                inactive = "1'b1" if level[net] == 0 else "1'b0"
                edits.append((instance, pin, net, inactive))
    if not edits:
        fail(f"fault: no reset input found in front of {flop_name}")
    for instance, pin, net, inactive in sorted(edits, key=lambda edit: -edit[0]["span"][0]):
        begin, end = instance["span"]
        text = netlist[begin:end]
        text = re.sub(r"\.%s\(\s*%s\s*\)" % (pin, re.escape(net)), f".{pin}({inactive})", text, count=1)
        netlist = netlist[:begin] + text + netlist[end:]
        print(f"check: fault: {instance['cell']} {instance['name']} pin {pin} tied to {inactive}"
              f" (was {net}, {'inverted ' if level[net] == 0 else ''}{domain} reset)")
    print(f"check: fault: {flop_name} loads its D input without the {domain} reset")
    return netlist


def main():
    sys.stdout.reconfigure(line_buffering=True)
    parser = argparse.ArgumentParser(description="Copy a netlist for the four-state reset check.")
    parser.add_argument("--netlist", required=True)
    parser.add_argument("--work", required=True)
    parser.add_argument("--fault-flop", help="flop whose reset is removed in the copy")
    parser.add_argument("--fault-domain", choices=sorted(RESET_NETS), default="core")
    args = parser.parse_args()

    if not os.path.isfile(args.netlist):
        fail(f"missing netlist {args.netlist}")
    os.makedirs(args.work, exist_ok=True)
    with open(args.netlist) as stream:
        netlist = stream.read()
    if not re.search(r"^module\s+qnt\b", netlist, re.M):
        fail(f"no module qnt in {args.netlist}")

    # Map every flavor to the RVT models, the only ones the kit has. The
    # flavors differ in timing alone.
    netlist = re.sub(r"_ASAP7_75t_(?:SL|L)\b", "_ASAP7_75t_R", netlist)

    # drop fill, tap and decap cells, which have no function
    netlist, physical = re.subn(r"^[ \t]*%s[ \t]+\S+[ \t]*(?:\(\s*\))?[ \t]*;[ \t]*\n" % PHYSICAL_CELLS,
                                "", netlist, flags=re.M)
    instances = read_instances(netlist)
    print(f"check: {len(instances)} instances in {args.netlist}, {physical} physical-only cells left out")

    # every cell must have a model
    model_dir = os.path.join(os.environ.get("FLOW_HOME", "/opt/orfs/flow"), "platforms", "asap7", "verilog", "stdcell")
    models = []
    for group in CELL_GROUPS:
        found = sorted(name for name in os.listdir(model_dir) if name.startswith(f"asap7sc7p5t_{group}_RVT"))
        if not found:
            fail(f"no {group} cell models in {model_dir}")
        models += [os.path.join(model_dir, name) for name in found]
    models += [os.path.join(ROOT, path) for path in SRAM_MODELS]
    defined = set()
    for path in models:
        with open(path) as stream:
            defined |= set(re.findall(r"^\s*module\s+(\w+)", stream.read(), re.M))
    missing = sorted({instance["cell"] for instance in instances} - defined)
    if missing:
        fail(f"no model for {', '.join(missing[:8])}")
    flops = sum(1 for instance in instances if re.match(r"(DFF|SDF)", instance["cell"]))
    srams = [instance for instance in instances if instance["cell"] in SRAM_WORDS]
    print(f"check: {flops} flops and {len(srams)} SRAMs, every cell has a model")
    if flops == 0 or not srams:
        fail("the netlist has no flops or no SRAMs")

    if args.fault_flop:
        netlist = remove_reset(netlist, instances, args.fault_flop, args.fault_domain)

    # Fill the SRAM arrays with known words. An array holds data and keeps it
    # through every reset, so its power-up content is left out of this check.
    lines = ["task automatic fill_srams();"]
    for instance in srams:
        words, width = SRAM_WORDS[instance["cell"]]
        path = f"dut.\\{instance['name']} .mem"
        if width == 256:
            value = "weight_word()"
        else:
            value = "{$urandom, $urandom}"
        lines.append(f"  for (int word = 0; word < {words}; word++) {path}[word] = {value};")
    lines.append("endtask")
    with open(os.path.join(args.work, "reset_x_srams.svh"), "w") as stream:
        stream.write("\n".join(lines) + "\n")

    with open(os.path.join(args.work, "netlist.v"), "w") as stream:
        stream.write(netlist)
    with open(os.path.join(args.work, "sources.f"), "w") as stream:
        stream.write("\n".join(models + [os.path.join(args.work, "netlist.v")]) + "\n")


if __name__ == "__main__":
    main()
