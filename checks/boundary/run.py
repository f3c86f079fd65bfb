#!/usr/bin/env python3
"""Time each corner's model and the routed macro alike, and compare their boundary arcs."""

import argparse
import os
import shlex
import subprocess
import sys
import time

HERE = os.path.dirname(os.path.abspath(__file__))


def measure(sta, side, corner, environment, work):
    """Run one timing session; the table it wrote, or None."""
    table = os.path.join(work, corner, f"{side}.txt")
    log = os.path.join(work, corner, f"{side}.log")
    os.makedirs(os.path.dirname(table), exist_ok=True)
    if os.path.exists(table):
        os.remove(table)
    settings = dict(os.environ, BOUNDARY_SIDE=side, BOUNDARY_CORNER=corner, BOUNDARY_TABLE=table, **environment)
    command = shlex.split(sta) + ["-no_init", "-exit", os.path.join(HERE, "measure.tcl")]
    start = time.time()
    try:
        with open(log, "w") as stream:
            status = subprocess.run(command, env=settings, stdout=stream, stderr=subprocess.STDOUT).returncode
    except OSError as error:
        print(f"boundary: {corner} FAIL cannot run {command[0]}: {error.strerror}")
        return None
    with open(log) as stream:
        lines = stream.read().splitlines()
    for line in lines:
        if line.startswith("boundary: ") and " timed " not in line:
            print(line)
    # The timer ends with 0 after an error in its script, so its own words count too.
    errors = [line for line in lines if line.startswith("Error")]
    if status != 0 or errors or not os.path.exists(table) or not any("wrote" in line for line in lines):
        print(f"boundary: {corner} FAIL the {side} session ended with {status}, see {log}")
        for line in (errors or lines)[-10:]:
            print(f"  {line}")
        return None
    print(f"boundary: {corner} {side} timed in {time.time() - start:.0f} s")
    return table


def main():
    parser = argparse.ArgumentParser(description=__doc__)
    parser.add_argument("--views", required=True, help="folder of qnt.v, qnt_CORNER.spef and qnt_CORNER.lib")
    parser.add_argument("--work", required=True)
    parser.add_argument("--corners", nargs="+", required=True)
    parser.add_argument("--limit", type=float, default=10.0)
    parser.add_argument("--sdc", default="constraints/qnt_views.sdc")
    parser.add_argument("--sta", default="sta")
    args = parser.parse_args()

    failed = []
    for corner in args.corners:
        print(f"boundary: corner {corner}")
        files = {
            "BOUNDARY_NETLIST": os.path.join(args.views, "qnt.v"),
            "BOUNDARY_SPEF": os.path.join(args.views, f"qnt_{corner}.spef"),
            "BOUNDARY_MODEL": os.path.join(args.views, f"qnt_{corner}.lib"),
            "BOUNDARY_SDC": args.sdc,
        }
        absent = [path for path in files.values() if not os.path.exists(path)]
        if absent:
            print(f"boundary: {corner} FAIL missing {' '.join(absent)}")
            failed.append(corner)
            continue
        flat = measure(args.sta, "flat", corner, files, args.work)
        model = measure(args.sta, "model", corner, files, args.work)
        if flat is None or model is None:
            failed.append(corner)
            continue
        report = os.path.join(args.work, corner, "arcs.txt")
        status = subprocess.run([sys.executable, os.path.join(HERE, "compare.py"), "--flat", flat, "--model", model,
                                 "--corner", corner, "--limit", str(args.limit), "--report", report]).returncode
        if status != 0:
            failed.append(corner)

    if failed:
        print(f"boundary: FAIL at {' '.join(failed)}")
        return 1
    print(f"boundary: pass at {' '.join(args.corners)}, every arc within {args.limit:g} ps")
    return 0


if __name__ == "__main__":
    sys.exit(main())
