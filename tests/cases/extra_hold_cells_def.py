import re
import sys

# A layout with some thousand more hold buffers, named as hold repair names
# them and stacked at the core's corner, for the hold-buffer area check to
# fail on. Only the area check reads it.
if len(sys.argv) != 4:
    sys.exit("usage: extra_hold_cells_def.py DEF OUTPUT COUNT")
source, output, count = sys.argv[1], sys.argv[2], int(sys.argv[3])
added = False
with open(source) as layout, open(output, "w") as out:
    for line in layout:
        match = re.match(r"COMPONENTS (\d+) ;", line)
        if match:
            out.write(f"COMPONENTS {int(match.group(1)) + count} ;\n")
            for index in range(count):
                out.write(f"    - hold{900000 + index} sky130_fd_sc_hd__dlygate4sd3_1 + PLACED ( 0 0 ) N ;\n")
            added = True
            continue
        out.write(line)
if not added:
    sys.exit(f"no COMPONENTS section in {source}")
print(f"{count} hold buffers added")
