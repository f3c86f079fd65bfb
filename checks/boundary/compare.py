#!/usr/bin/env python3
"""Compare the boundary arcs of a timing model with those of the routed macro, mode by mode."""

import argparse
import os
import sys

sys.path.insert(0, os.path.join(os.path.dirname(os.path.abspath(__file__)), "..", "..", "flow"))
from model_modes import parse, pins  # noqa: E402

KINDS = {"port", "setup", "hold", "max_delay", "output_max", "output_min", "through_max", "through_min",
         "tree_min", "tree_max"}
EDGES = {"rise", "fall", "-"}

# Arcs of the models that no mode times, each with its reason. A listed arc
# that some mode does compare, or that the model lacks, fails the check.
NOT_TIMED = {
    ("hold", "rst_n", "clk", "func"):
        "func bounds the asynchronous rst_n by set_max_delay alone and drops its hold, shift holds rst_n at 1, "
        "and capture uses its own arc through the bypass",
    ("hold", "ring_rst_n", "ring_clk", "func"):
        "func bounds the asynchronous ring_rst_n by set_max_delay alone and drops its hold, shift holds "
        "ring_rst_n at 1, and capture uses its own arc through the bypass",
    ("min_pulse_width", "clk", "clk", None):
        "a limit of the clock waveform from the registers' and SRAMs' own pulse widths, which sign-off checks "
        "on the macro, not an arc between a port and a clock",
    ("min_pulse_width", "ring_clk", "ring_clk", None):
        "a limit of the clock waveform from the registers' own pulse widths, which sign-off checks on the "
        "macro, not an arc between a port and a clock",
    ("minimum_period", "clk", "clk", None):
        "the period that the internal paths of clk need, which sign-off's setup check covers on the macro, "
        "not an arc between a port and a clock",
    ("minimum_period", "ring_clk", "ring_clk", None):
        "the period that the internal paths of ring_clk need, which sign-off's setup check covers on the "
        "macro, not an arc between a port and a clock",
}

CHECK_TYPES = {"setup_rising": ("setup", "rise"), "setup_falling": ("setup", "fall"),
               "hold_rising": ("hold", "rise"), "hold_falling": ("hold", "fall")}
EDGE_TYPES = {"rising_edge": "rise", "falling_edge": "fall"}
TREE_TYPES = {"min_clock_tree_path": "tree_min", "max_clock_tree_path": "tree_max"}
LIMIT_TYPES = {"min_pulse_width", "minimum_period"}


def read_table(path):
    """Arcs of one table by key, and the lines that could not be read."""
    arcs = {}
    faults = []
    try:
        stream = open(path)
    except OSError as error:
        return None, [f"{path}: {error.strerror}"]
    with stream:
        for number, line in enumerate(stream, 1):
            fields = line.split()
            if not fields:
                continue
            if len(fields) != 6 or fields[0] not in KINDS or fields[3] not in EDGES or fields[4] not in EDGES:
                faults.append(f"{path}:{number}: unparsed line: {line.rstrip()}")
                continue
            key = tuple(fields[:5])
            if fields[0] == "port":
                value = fields[5]
            else:
                try:
                    value = float(fields[5])
                except ValueError:
                    faults.append(f"{path}:{number}: unparsed value: {line.rstrip()}")
                    continue
            if key in arcs:
                faults.append(f"{path}:{number}: repeated arc: {line.rstrip()}")
                continue
            arcs[key] = value
    if not arcs:
        faults.append(f"{path}: no arcs")
    return arcs, faults


def model_arcs(path):
    """Every arc of the model's Liberty: the keys it should give in a table, its mode and its type."""
    with open(path) as stream:
        library = parse(stream.read(), path)
    cells = library.groups("cell")
    if len(cells) != 1:
        raise SystemExit(f"boundary: FAIL {path} has {len(cells)} cells")
    arcs = []
    faults = []
    for name, pin in pins(cells[0]):
        for timing in pin.groups("timing"):
            timing_type = timing.attribute("timing_type") or "combinational"
            related = timing.attribute("related_pin") or name
            modes = [child.args for child in timing.children if child.kind == "complex" and child.name == "mode"]
            mode = modes[0][1] if modes else None
            early = timing.attribute("sdf_cond") is not None
            tables = [child.name for child in timing.children if child.kind == "group"]
            keys = []
            if timing_type in CHECK_TYPES:
                kind, clock_edge = CHECK_TYPES[timing_type]
                for table, data_edge in (("rise_constraint", "rise"), ("fall_constraint", "fall")):
                    if table in tables:
                        keys.append((kind, name, related, clock_edge, data_edge))
            elif timing_type in EDGE_TYPES:
                kind = "output_min" if early else "output_max"
                for table, data_edge in (("cell_rise", "rise"), ("cell_fall", "fall")):
                    if table in tables:
                        keys.append((kind, name, related, EDGE_TYPES[timing_type], data_edge))
            elif timing_type == "combinational":
                kind = "through_min" if early else "through_max"
                for table, data_edge in (("cell_rise", "rise"), ("cell_fall", "fall")):
                    if table in tables:
                        keys.append((kind, name, related, "-", data_edge))
            elif timing_type in TREE_TYPES:
                for table, clock_edge in (("cell_rise", "rise"), ("cell_fall", "fall")):
                    if table in tables:
                        keys.append((TREE_TYPES[timing_type], name, "-", clock_edge, "-"))
            elif timing_type not in LIMIT_TYPES:
                faults.append(f"{name} has an arc of type {timing_type} that the check does not read")
                continue
            arcs.append({"type": timing_type, "pin": name, "related": related, "mode": mode, "keys": keys})
    return arcs, faults


def compare_mode(corner, mode, flat_path, model_path, limit):
    """Compare one mode's tables; the compared rows and the count of faults."""
    flat, flat_faults = read_table(flat_path)
    model, model_faults = read_table(model_path)
    faults = flat_faults + model_faults
    for fault in faults:
        print(f"boundary: {corner} {mode} FAIL {fault}")
    if flat is None or model is None:
        return [], len(faults) or 1

    # ports and arcs that only one side has
    missing = 0
    for key in sorted(set(flat) ^ set(model)):
        where = "flat macro" if key in flat else "model"
        print(f"boundary: {corner} {mode} FAIL only the {where} has {' '.join(key)}")
        missing += 1

    # differences of the arcs that both have
    rows = []
    worst_by_kind = {}
    over = 0
    for key in sorted(set(flat) & set(model)):
        if key[0] == "port":
            if flat[key] != model[key]:
                print(f"boundary: {corner} {mode} FAIL port {key[1]} is {flat[key]} in the macro, "
                      f"{model[key]} in the model")
                missing += 1
            continue
        difference = model[key] - flat[key]
        rows.append((key, flat[key], model[key], difference))
        kind = key[0]
        if kind not in worst_by_kind or abs(difference) > abs(worst_by_kind[kind][1]):
            worst_by_kind[kind] = (key, difference)
        if abs(difference) > limit:
            over += 1
            print(f"boundary: {corner} {mode} FAIL {' '.join(key)}: macro {flat[key]:.2f}, model {model[key]:.2f}, "
                  f"difference {difference:+.2f} ps")

    for kind in sorted(worst_by_kind):
        key, difference = worst_by_kind[kind]
        print(f"boundary: {corner} {mode} worst {kind} {difference:+.2f} ps at {' '.join(key[1:])}")
    worst = max(rows, key=lambda row: abs(row[3]), default=None)
    where = f" at {' '.join(worst[0])}" if worst else ""
    print(f"boundary: {corner} {mode} compared {len(rows)} arcs, worst difference "
          f"{abs(worst[3]) if worst else 0.0:.2f} ps{where}, {over} over {limit:g} ps, "
          f"{missing} on one side only, {len(faults)} unread")
    if not rows:
        print(f"boundary: {corner} {mode} FAIL no arc compared")
    return rows, len(faults) + missing + over + (0 if rows else 1)


def main():
    parser = argparse.ArgumentParser(description=__doc__)
    parser.add_argument("--mode", nargs=4, action="append", required=True,
                        metavar=("NAME", "MODEL_MODE", "FLAT", "MODEL"),
                        help="a mode, the model's mode that it selects, and the two tables timed in it")
    parser.add_argument("--liberty", required=True, help="the model, for the list of its arcs")
    parser.add_argument("--corner", required=True)
    parser.add_argument("--limit", type=float, default=10.0, help="largest difference allowed, ps")
    parser.add_argument("--report", help="file for every compared arc")
    args = parser.parse_args()

    failed = 0
    compared = {}
    report = []
    for name, model_mode, flat_path, model_path in args.mode:
        rows, faults = compare_mode(args.corner, name, flat_path, model_path, args.limit)
        failed += faults
        compared[name] = (model_mode, {row[0] for row in rows})
        report.extend((name,) + row for row in rows)

    # Every arc of the model must be compared in a mode that selects it, or
    # be listed above with the reason that no mode times it.
    arcs, faults = model_arcs(args.liberty)
    for fault in faults:
        print(f"boundary: {args.corner} FAIL {fault}")
    failed += len(faults)
    covered = 0
    listed = set()
    for arc in arcs:
        modes = [name for name, (model_mode, keys) in compared.items()
                 if arc["mode"] is None or arc["mode"] == model_mode]
        found = {}
        for key in arc["keys"]:
            # A setup arc shows as a max_delay row where a mode bounds its input by set_max_delay.
            kinds = ("setup", "max_delay") if key[0] == "setup" else (key[0],)
            for name in modes:
                if any((kind,) + key[1:] in compared[name][1] for kind in kinds):
                    found.setdefault(key, []).append(name)
        label = (f"{arc['type']} {arc['pin']} to {arc['related']}"
                 f"{' in the ' + arc['mode'] + ' mode of the model' if arc['mode'] else ''}")
        # A limit of the clock waveform is listed once for every mode, because
        # the model writes it apart for each mode only where the modes' values differ.
        mode_listed = None if arc["type"] in LIMIT_TYPES else arc["mode"]
        listing = (CHECK_TYPES.get(arc["type"], (arc["type"],))[0], arc["pin"], arc["related"], mode_listed)
        entry = NOT_TIMED.get(listing)
        if entry is not None:
            listed.add(listing)
            if found:
                print(f"boundary: {args.corner} FAIL {label} is listed as timed by no mode, "
                      f"but {' and '.join(sorted({mode for modes in found.values() for mode in modes}))} compared it")
                failed += 1
            else:
                print(f"boundary: {args.corner} not compared: {label}, because {entry}")
            continue
        unmatched = [key for key in arc["keys"] if key not in found]
        if not arc["keys"] or unmatched:
            for key in unmatched or [(arc["type"], arc["pin"], arc["related"], "-", "-")]:
                print(f"boundary: {args.corner} FAIL {label}: {' '.join(key)} is compared in no mode")
            failed += 1
            continue
        covered += 1
    for entry in sorted(set(NOT_TIMED) - listed, key=repr):
        print(f"boundary: {args.corner} FAIL the list of arcs timed by no mode names {' '.join(map(str, entry))}, "
              f"which the model lacks")
        failed += 1
    print(f"boundary: {args.corner} {covered} of {len(arcs)} arcs of the model compared, "
          f"{len(listed)} listed as timed by no mode")

    if args.report:
        with open(args.report, "w") as stream:
            stream.write("mode kind port related clock_edge port_edge macro model difference\n")
            for mode, key, flat_value, model_value, difference in report:
                stream.write(f"{mode} {' '.join(key)} {flat_value:.2f} {model_value:.2f} {difference:+.2f}\n")

    if failed:
        print(f"boundary: {args.corner} FAIL")
        return 1
    print(f"boundary: {args.corner} pass")
    return 0


if __name__ == "__main__":
    sys.exit(main())
