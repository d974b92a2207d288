"""Writes a copy of a patched database's connectivity list with the first
two-input AND gate that the patch added made an OR gate.

usage: changed_gate_dump.py IN OUT
"""

import re
import sys


def main():
    source, target = sys.argv[1:3]
    changed = None
    lines = []
    for line in open(source):
        fields = line.rstrip("\n").split("\t")
        if changed is None and fields[0] == "I" and fields[1].startswith("eco_cell_") \
                and re.match(r"sky130_fd_sc_hd__and2_\d$", fields[2]):
            changed = fields[1]
            fields[2] = fields[2].replace("__and2_", "__or2_")
            line = "\t".join(fields) + "\n"
        lines.append(line)
    if changed is None:
        raise SystemExit("changed_gate_dump.py: no added and2 cell in %s" % source)
    open(target, "w").writelines(lines)
    print("%s made an OR gate" % changed)


if __name__ == "__main__":
    main()
