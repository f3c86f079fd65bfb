#!/usr/bin/env python3
"""Hand-off slack against the sign-off report"""

import argparse
import json
import re
import sys


def main():
    parser = argparse.ArgumentParser(description="Compare the hand-off views' slack with sign-off's.")
    parser.add_argument("--report", required=True, help="sign-off report.json")
    parser.add_argument("--limit-ps", type=float, default=1.0)
    parser.add_argument("--list-modes", action="store_true", help="print the modes that sign-off timed, and stop")
    parser.add_argument("logs", nargs="*", help="one timer log a corner and mode")
    args = parser.parse_args()

    try:
        figures = json.load(open(args.report))["figures"]
    except (OSError, ValueError, KeyError) as error:
        sys.exit(f"views_slack: FAIL cannot read {args.report}: {error}")

    # the modes of sign-off's slack figures, the functional one first
    modes = sorted({found.group(1) for found in (re.match(r"setup_slack_(\w+)_(SS|TT|FF)_ns$", key)
                                                 for key in figures) if found},
                   key=lambda mode: (mode != "func", mode))
    if "func" not in modes:
        sys.exit(f"views_slack: FAIL {args.report} has no slack of the func mode")
    if args.list_modes:
        print(" ".join(modes))
        return 0
    if not args.logs:
        sys.exit("views_slack: FAIL no timer log given")

    # compare each corner's setup and hold in each mode
    failed = 0
    compared = 0
    timed = set()
    for log in args.logs:
        try:
            text = open(log).read()
        except OSError as error:
            sys.exit(f"views_slack: FAIL cannot read {log}: {error}")
        found = re.search(r"^views_slack: (\w+) (\w+) setup (\S+) ns hold (\S+) ns$", text, re.M)
        if not found:
            print(f"views_slack: FAIL no slack line in {log}")
            failed += 1
            continue
        corner = found.group(1).upper()
        mode = found.group(2)
        timed.add((mode, corner))
        for kind, value in (("setup", found.group(3)), ("hold", found.group(4))):
            key = f"{kind}_slack_{mode}_{corner}_ns"
            if key not in figures:
                print(f"views_slack: FAIL sign-off report has no {key}")
                failed += 1
                continue
            views = float(value) * 1000.0
            signoff = float(figures[key]) * 1000.0
            difference = views - signoff
            compared += 1
            verdict = "pass" if abs(difference) <= args.limit_ps else "FAIL"
            if verdict == "FAIL":
                failed += 1
            print(f"views_slack: {verdict} {corner} {mode} {kind} views {views:+.2f} ps, sign-off {signoff:+.2f} ps, "
                  f"difference {difference:+.2f} ps (limit {args.limit_ps:g})")
    for mode, corner in sorted({(mode, corner) for mode in modes for _, corner in timed} - timed):
        print(f"views_slack: FAIL sign-off timed {mode} at {corner}, the views were not")
        failed += 1
    if failed or compared == 0:
        print(f"views_slack: FAIL {failed} of {compared} figures differ or could not be read")
        return 1
    print(f"views_slack: PASS {compared} figures within {args.limit_ps:g} ps of sign-off")
    return 0


if __name__ == "__main__":
    sys.exit(main())
