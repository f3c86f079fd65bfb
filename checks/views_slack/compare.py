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
    parser.add_argument("logs", nargs="+", help="one timer log a corner")
    args = parser.parse_args()

    try:
        figures = json.load(open(args.report))["figures"]
    except (OSError, ValueError, KeyError) as error:
        sys.exit(f"views_slack: FAIL cannot read {args.report}: {error}")

    # compare each corner's setup and hold in the func mode
    failed = 0
    compared = 0
    for log in args.logs:
        try:
            text = open(log).read()
        except OSError as error:
            sys.exit(f"views_slack: FAIL cannot read {log}: {error}")
        found = re.search(r"^views_slack: (\w+) setup (\S+) ns hold (\S+) ns$", text, re.M)
        if not found:
            print(f"views_slack: FAIL no slack line in {log}")
            failed += 1
            continue
        corner = found.group(1).upper()
        for kind, value in (("setup", found.group(2)), ("hold", found.group(3))):
            key = f"{kind}_slack_func_{corner}_ns"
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
            print(f"views_slack: {verdict} {corner} {kind} views {views:+.2f} ps, sign-off {signoff:+.2f} ps, "
                  f"difference {difference:+.2f} ps (limit {args.limit_ps:g})")
    if failed or compared == 0:
        print(f"views_slack: FAIL {failed} of {compared} figures differ or could not be read")
        return 1
    print(f"views_slack: PASS {compared} figures within {args.limit_ps:g} ps of sign-off")
    return 0


if __name__ == "__main__":
    sys.exit(main())
