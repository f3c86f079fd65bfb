#!/usr/bin/env python3
"""Copy of a scan chain description with one error"""

import argparse
import json
import sys


def main():
    parser = argparse.ArgumentParser(description=__doc__)
    parser.add_argument("--chain", help="scan input of the chain to change")
    parser.add_argument("--index", type=int, help="position in the chain's cells")
    parser.add_argument("--swap", action="store_true", help="swap the cell with the next one")
    parser.add_argument("--flip", action="store_true", help="invert the cell's recorded inversion")
    parser.add_argument("--drop-non-scan", metavar="INSTANCE", help="leave this non-scan cell out")
    parser.add_argument("source")
    parser.add_argument("target")
    args = parser.parse_args()

    with open(args.source) as stream:
        description = json.load(stream)

    # leave one non-scan cell out
    if args.drop_non_scan:
        kept = [cell for cell in description.get("non_scan_cells", []) if cell["instance"] != args.drop_non_scan]
        if len(kept) + 1 != len(description.get("non_scan_cells", [])):
            print(f"scan_chains: FAIL no non-scan cell {args.drop_non_scan} to leave out")
            sys.exit(1)
        description["non_scan_cells"] = kept
        print(f"scan_chains: fault, non-scan cell {args.drop_non_scan} left out")
        with open(args.target, "w") as stream:
            json.dump(description, stream, indent=1)
        return
    chains = [chain for chain in description["chains"] if chain["scan_in"] == args.chain]
    if len(chains) != 1 or not 0 <= args.index < len(chains[0]["cells"]) - 1 or args.swap == args.flip:
        print(f"scan_chains: FAIL cannot make the fault at cells[{args.index}] of chain {args.chain}")
        sys.exit(1)
    cells = chains[0]["cells"]

    # swap two neighbours
    if args.swap:
        cells[args.index], cells[args.index + 1] = cells[args.index + 1], cells[args.index]
        print(f"scan_chains: fault, cells[{args.index}] {cells[args.index + 1]['instance']} and "
              f"cells[{args.index + 1}] {cells[args.index]['instance']} of chain {args.chain} swapped")

    # invert one cell
    if args.flip:
        cell = cells[args.index]
        cell["si_inverted"] ^= 1
        cell["qn_inverted"] ^= 1
        print(f"scan_chains: fault, inversion of cells[{args.index}] {cell['instance']} of chain {args.chain} "
              "flipped")

    with open(args.target, "w") as stream:
        json.dump(description, stream, indent=1)


if __name__ == "__main__":
    main()
