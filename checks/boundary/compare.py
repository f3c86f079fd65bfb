#!/usr/bin/env python3
"""Compare the boundary arcs of a timing model with those of the routed macro."""

import argparse
import sys

KINDS = {"port", "setup", "hold", "output_max", "output_min", "through_max", "through_min"}
EDGES = {"rise", "fall", "-"}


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


def main():
    parser = argparse.ArgumentParser(description=__doc__)
    parser.add_argument("--flat", required=True, help="arcs of the routed macro")
    parser.add_argument("--model", required=True, help="arcs of the timing model")
    parser.add_argument("--corner", required=True)
    parser.add_argument("--limit", type=float, default=10.0, help="largest difference allowed, ps")
    parser.add_argument("--report", help="file for every compared arc")
    args = parser.parse_args()

    flat, flat_faults = read_table(args.flat)
    model, model_faults = read_table(args.model)
    faults = flat_faults + model_faults
    for fault in faults:
        print(f"boundary: {args.corner} FAIL {fault}")
    if flat is None or model is None:
        return 1

    # ports and arcs that only one side has
    missing = 0
    for key in sorted(set(flat) ^ set(model)):
        where = "flat macro" if key in flat else "model"
        print(f"boundary: {args.corner} FAIL only the {where} has {' '.join(key)}")
        missing += 1

    # differences of the arcs that both have
    rows = []
    worst_by_kind = {}
    over = 0
    for key in sorted(set(flat) & set(model)):
        if key[0] == "port":
            if flat[key] != model[key]:
                print(f"boundary: {args.corner} FAIL port {key[1]} is {flat[key]} in the macro, {model[key]} in the model")
                missing += 1
            continue
        difference = model[key] - flat[key]
        rows.append((key, flat[key], model[key], difference))
        kind = key[0]
        if kind not in worst_by_kind or abs(difference) > abs(worst_by_kind[kind][1]):
            worst_by_kind[kind] = (key, difference)
        if abs(difference) > args.limit:
            over += 1
            print(f"boundary: {args.corner} FAIL {' '.join(key)}: macro {flat[key]:.2f}, model {model[key]:.2f}, "
                  f"difference {difference:+.2f} ps")

    if args.report:
        with open(args.report, "w") as stream:
            stream.write("kind port related clock_edge port_edge macro model difference\n")
            for key, flat_value, model_value, difference in rows:
                stream.write(f"{' '.join(key)} {flat_value:.2f} {model_value:.2f} {difference:+.2f}\n")

    for kind in sorted(worst_by_kind):
        key, difference = worst_by_kind[kind]
        print(f"boundary: {args.corner} worst {kind} {difference:+.2f} ps at {' '.join(key[1:])}")
    worst = max((abs(row[3]) for row in rows), default=0.0)
    print(f"boundary: {args.corner} compared {len(rows)} arcs, worst difference {worst:.2f} ps, "
          f"{over} over {args.limit:g} ps, {missing} on one side only, {len(faults)} unread")
    if faults or missing or over or not rows:
        print(f"boundary: {args.corner} FAIL")
        return 1
    print(f"boundary: {args.corner} pass")
    return 0


if __name__ == "__main__":
    sys.exit(main())
