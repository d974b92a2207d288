#!/usr/bin/env python3
"""Throughput of bench runs held to a goal.

Each argument is LOG:FIGURE. The log must hold one 'BENCH PASS' line, no
'BENCH FAIL' line and exactly one 'FIGURE <FIGURE> <value>' line, and the
value must reach the goal in Mb/s. A missing or repeated figure fails.
"""

import argparse
import re
import sys


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("--goal", type=float, required=True)
    parser.add_argument("runs", nargs="+", metavar="LOG:FIGURE")
    args = parser.parse_args()
    failed = 0
    for run in args.runs:
        path, _, figure = run.rpartition(":")
        try:
            text = open(path).read()
        except OSError as error:
            print(f"FAIL {figure}: {error}")
            failed += 1
            continue
        values = re.findall(rf"^FIGURE {re.escape(figure)} (\S+)$", text, re.M)
        passed = re.search(r"^BENCH PASS$", text, re.M) and not re.search(r"^BENCH FAIL", text, re.M)
        if len(values) != 1:
            print(f"FAIL {figure}: {len(values)} figures in {path}")
            failed += 1
            continue
        try:
            value = float(values[0])
        except ValueError:
            print(f"FAIL {figure}: unparsed value {values[0]!r} in {path}")
            failed += 1
            continue
        ok = passed and value >= args.goal
        print(f"FIGURE {figure} {value:.0f}")
        print(f"{'ok  ' if ok else 'FAIL'} {figure} {value:.0f} Mb/s, goal at least {args.goal:.0f}"
              + ("" if passed else ", and the run did not pass"))
        failed += not ok
    print("PASS" if not failed else "FAIL")
    return 1 if failed else 0


if __name__ == "__main__":
    sys.exit(main())
