#!/usr/bin/env python3
"""Verdict of the kit's chip-level density deck on a top's GDS.

The deck (met_min_ca_density.lydrc of sky130A's KLayout rules) computes,
for li1 and met1 to met5, the share of the die that the layer leaves clear,
prints it in its log as "<layer>_ca_density is <value>", and writes an item
to its report database for each layer below its minimum. This script reads
both: it prints each layer's figure, and passes only when the log names
every layer once with a number, the report database parses, and it holds no
item. A missing or unparsed log line, a missing report or a report that is
not a KLayout report database fails.
"""
import argparse
import math
import re
import sys
import xml.etree.ElementTree as ET

LAYERS = ["li1", "m1", "m2", "m3", "m4", "m5"]
LINE = re.compile(r"^(\w+)_ca_density is (\S+)\s*$")


def main():
    parser = argparse.ArgumentParser(description=__doc__.splitlines()[0])
    parser.add_argument("--log", required=True, help="the deck's log")
    parser.add_argument("--report", required=True, help="the deck's report database")
    args = parser.parse_args()
    status = 0

    found = {}
    try:
        with open(args.log) as handle:
            for line in handle:
                match = LINE.match(line.strip())
                if not match:
                    continue
                layer, text = match.groups()
                try:
                    value = float(text)
                except ValueError:
                    print(f"ERROR {layer}: density '{text}' is not a number")
                    status = 1
                    continue
                if not math.isfinite(value):
                    print(f"ERROR {layer}: density '{text}' is not finite")
                    status = 1
                    continue
                found.setdefault(layer, []).append(value)
    except OSError as error:
        print(f"ERROR log: {error}")
        return 1
    for layer in LAYERS:
        values = found.get(layer, [])
        if len(values) != 1:
            print(f"ERROR {layer}: the log gives {len(values)} density lines, not 1")
            status = 1
            continue
        print(f"FIGURE clear_area_density_{layer} {values[0]:.4f}")
    for layer in sorted(set(found) - set(LAYERS)):
        print(f"ERROR {layer}: a density line of a layer that this check does not know")
        status = 1

    try:
        root = ET.parse(args.report).getroot()
    except (OSError, ET.ParseError) as error:
        print(f"ERROR report: {error}")
        return 1
    if root.tag != "report-database" or root.find("items") is None:
        print("ERROR report: not a report database with an items list")
        return 1
    items = root.find("items").findall("item")
    counts = {}
    for item in items:
        category = (item.findtext("category") or "?").strip().strip("'")
        counts[category] = counts.get(category, 0) + 1
    for category, count in sorted(counts.items()):
        print(f"FAIL {category}: below the deck's minimum clear-area density ({count} items)")
    print(f"FIGURE density_items {len(items)}")
    if items:
        status = 1
    print("PASS" if status == 0 else "FAIL")
    return status


if __name__ == "__main__":
    sys.exit(main())
