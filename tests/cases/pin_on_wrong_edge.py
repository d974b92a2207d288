#!/usr/bin/env python3
"""Write a copy of a placed partition DEF with mtx_hit[0] moved to the bottom edge.

The floorplan check must fail on the copy. Usage: pin_on_wrong_edge.py IN.def OUT.def
"""
import re
import sys

PIN = "mtx_hit[0]"


def main():
    source, target = sys.argv[1:3]
    lines = open(source).read().split("\n")
    in_pins = False
    in_pin = False
    moved = False
    for index, line in enumerate(lines):
        if line.startswith("PINS "):
            in_pins = True
        elif line.startswith("END PINS"):
            in_pins = False
        if not in_pins:
            continue
        if re.match(r"\s*- (\S+) ", line):
            in_pin = line.split()[1] == PIN
        if in_pin:
            placed = re.search(r"\+ (FIXED|PLACED) \( (-?\d+) (-?\d+) \) (\S+)", line)
            if placed:
                # The pin's own shape is centred on its place, so a place
                # of half its height puts it on the bottom edge.
                lines[index] = line[:placed.start()] + "+ %s ( %s 245 ) %s" % (
                    placed.group(1), placed.group(2), placed.group(4)) + line[placed.end():]
                moved = True
    if not moved:
        sys.exit("%s has no placed pin %s" % (source, PIN))
    open(target, "w").write("\n".join(lines))


if __name__ == "__main__":
    main()
