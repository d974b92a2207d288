#!/usr/bin/env python3
"""Compares the wires of the fix's layout with the base's, net by net."""

import re
import sys

ROUTED_LAYERS = {"li1", "met1", "met2", "met3", "met4", "mcon", "via", "via2", "via3"}


def sections(path):
    text = open(path).read()
    nets = {}
    body = text[text.index("\nNETS"):text.index("END NETS")]
    for entry in body.split(";\n"):
        match = re.search(r"-\s+(\S+)", entry)
        if match:
            wiring = entry.split("+ ROUTED", 1)[1] if "+ ROUTED" in entry else ""
            nets[match.group(1)] = " ".join(wiring.split())
    special = text[text.index("\nSPECIALNETS"):text.index("END SPECIALNETS")]
    components = text[text.index("\nCOMPONENTS"):text.index("END COMPONENTS")]
    return nets, special, components


def layers_and_length(wiring):
    layers = set()
    length = 0
    for segment in re.split(r"\bNEW\b", wiring):
        words = segment.split()
        if not words:
            continue
        layers.add(words[0])
        points = re.findall(r"\(\s*(-?\d+|\*)\s+(-?\d+|\*)(?:\s+-?\d+)?\s*\)", segment)
        previous = None
        for x, y in points:
            if previous is not None:
                x = previous[0] if x == "*" else int(x)
                y = previous[1] if y == "*" else int(y)
                length += abs(x - previous[0]) + abs(y - previous[1])
            else:
                x, y = int(x), int(y)
            previous = (x, y)
        for via in re.findall(r"\)\s+([A-Za-z]\w*)", segment):
            if via != "RECT":
                layers.add(via)
    return layers, length / 1000.0


def main():
    base_file, fix_file, changed_file = sys.argv[1:4]
    base_nets, base_special, base_components = sections(base_file)
    fix_nets, fix_special, fix_components = sections(fix_file)
    changed = set(open(changed_file).read().split())
    failures = 0

    moved = sorted(name for name in base_nets if name not in changed and base_nets[name] != fix_nets.get(name))
    print(f"wires: {len(moved)} held nets changed their wires{': ' + ', '.join(moved[:10]) if moved else ''}")
    failures += bool(moved)
    print(f"wires: special nets (power grid) {'unchanged' if base_special == fix_special else 'CHANGED'}")
    failures += base_special != fix_special
    print(f"wires: components (cells, places, fill) {'unchanged' if base_components == fix_components else 'CHANGED'}")
    failures += base_components != fix_components

    used = set()
    longest = (0.0, "")
    for name in sorted(changed):
        layers, length = layers_and_length(fix_nets.get(name, ""))
        used |= layers
        longest = max(longest, (length, name))
    above = sorted(layer for layer in used if re.match(r"(met5|via4)", layer, re.I))
    print(f"wires: {len(changed)} nets rerouted, on {', '.join(sorted(used))}")
    print(f"wires: longest rerouted net {longest[1]}, {longest[0]:.1f} um")
    if above:
        print(f"wires: rerouted nets reach {', '.join(above)}")
        failures += 1
    print("wires PASS" if failures == 0 else "wires FAIL")
    sys.exit(1 if failures else 0)


if __name__ == "__main__":
    main()
