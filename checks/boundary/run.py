#!/usr/bin/env python3
"""Time each corner's model and the routed macro alike in every mode, and compare their boundary arcs."""

import argparse
import concurrent.futures
import os
import shlex
import subprocess
import sys
import time

HERE = os.path.dirname(os.path.abspath(__file__))

# Each mode that the check times, its constraints, the mode of the model
# that its test_mode selects, and the pass-through pairs to time with their
# input's case analysis lifted. Every mode holds test_mode constant, so its
# pass-through to test_mode_out is timed in capture with test_mode released.
#
# The shift mode is left out. It holds scan_en at 1, under which the open
# timer passes no clock through a clock gate's test enable, so the macro
# loses the checks of the scan inputs whose chains start behind a gate while
# the model keeps them. Capture times every port that shift does, with
# test_mode at 1 as well and scan_en free.
MODES = (
    ("func", "qnt_func.sdc", "func", ""),
    ("capture", "qnt_capture.sdc", "capture", "test_mode test_mode_out"),
)


def measure(sta, side, corner, mode, environment, work):
    """Run one timing session; the table it wrote or None, and its report lines."""
    table = os.path.join(work, corner, mode, f"{side}.txt")
    log = os.path.join(work, corner, mode, f"{side}.log")
    os.makedirs(os.path.dirname(table), exist_ok=True)
    if os.path.exists(table):
        os.remove(table)
    settings = dict(os.environ, BOUNDARY_SIDE=side, BOUNDARY_CORNER=corner, BOUNDARY_TABLE=table, **environment)
    command = shlex.split(sta) + ["-threads", "1", "-no_init", "-exit", os.path.join(HERE, "measure.tcl")]
    start = time.time()
    try:
        with open(log, "w") as stream:
            status = subprocess.run(command, env=settings, stdout=stream, stderr=subprocess.STDOUT).returncode
    except OSError as error:
        return None, [f"boundary: {corner} {mode} FAIL cannot run {command[0]}: {error.strerror}"]
    with open(log) as stream:
        lines = stream.read().splitlines()
    report = [line.replace("boundary: ", f"boundary: {corner} {mode} ", 1) for line in lines
              if line.startswith("boundary: ") and " timed " not in line]
    # The timer ends with 0 after an error in its script, so its own words count too.
    errors = [line for line in lines if line.startswith("Error")]
    if status != 0 or errors or not os.path.exists(table) or not any(" wrote " in line for line in lines):
        report.append(f"boundary: {corner} {mode} FAIL the {side} session ended with {status}, see {log}")
        report.extend(f"  {line}" for line in (errors or lines)[-10:])
        return None, report
    report.append(f"boundary: {corner} {mode} {side} timed in {time.time() - start:.0f} s")
    return table, report


def main():
    parser = argparse.ArgumentParser(description=__doc__)
    parser.add_argument("--views", required=True, help="folder of qnt.v, qnt_CORNER.spef and qnt_CORNER.lib")
    parser.add_argument("--work", required=True)
    parser.add_argument("--corners", nargs="+", required=True)
    parser.add_argument("--limit", type=float, default=10.0)
    parser.add_argument("--constraints", default="constraints", help="folder of each mode's constraints")
    parser.add_argument("--func-sdc", default="qnt_func.sdc", help="functional constraints of the speed grade")
    parser.add_argument("--sta", default="sta")
    parser.add_argument("--jobs", type=int, default=1, help="timing sessions at once")
    args = parser.parse_args()
    modes = [(mode, args.func_sdc if mode == "func" else sdc, model_mode, release)
             for mode, sdc, model_mode, release in MODES]

    failed = []
    for corner in args.corners:
        print(f"boundary: corner {corner}")
        files = {
            "BOUNDARY_NETLIST": os.path.join(args.views, "qnt.v"),
            "BOUNDARY_SPEF": os.path.join(args.views, f"qnt_{corner}.spef"),
            "BOUNDARY_MODEL": os.path.join(args.views, f"qnt_{corner}.lib"),
        }
        for mode, sdc, _, _ in modes:
            files[f"sdc {mode}"] = os.path.join(args.constraints, sdc)
        absent = [path for path in files.values() if not os.path.exists(path)]
        if absent:
            print(f"boundary: {corner} FAIL missing {' '.join(absent)}")
            failed.append(corner)
            continue

        # time both sides in every mode
        sessions = {}
        with concurrent.futures.ThreadPoolExecutor(max_workers=max(1, args.jobs)) as pool:
            for mode, sdc, _, release in modes:
                environment = {name: path for name, path in files.items() if name.startswith("BOUNDARY_")}
                environment.update(BOUNDARY_SDC=files[f"sdc {mode}"], BOUNDARY_RELEASE=release)
                for side in ("flat", "model"):
                    sessions[(mode, side)] = pool.submit(measure, args.sta, side, corner, mode, environment, args.work)
            tables = {}
            for (mode, side), session in sessions.items():
                table, report = session.result()
                print("\n".join(report))
                tables[(mode, side)] = table
        if any(table is None for table in tables.values()):
            failed.append(corner)
            continue

        command = [sys.executable, os.path.join(HERE, "compare.py"), "--corner", corner, "--limit", str(args.limit),
                   "--liberty", files["BOUNDARY_MODEL"], "--report", os.path.join(args.work, corner, "arcs.txt")]
        for mode, _, model_mode, _ in modes:
            command += ["--mode", mode, model_mode, tables[(mode, "flat")], tables[(mode, "model")]]
        sys.stdout.flush()
        if subprocess.run(command).returncode != 0:
            failed.append(corner)

    if failed:
        print(f"boundary: FAIL at {' '.join(failed)}")
        return 1
    print(f"boundary: pass at {' '.join(args.corners)}, every arc within {args.limit:g} ps in each mode that times it")
    return 0


if __name__ == "__main__":
    sys.exit(main())
