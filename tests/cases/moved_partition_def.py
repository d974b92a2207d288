import re
import sys

# A top layout with one partition moved to the right by some microns, for
# the channel check to fail on.
if len(sys.argv) != 5:
    sys.exit("usage: moved_partition_def.py DEF OUTPUT INSTANCE MICRONS")
source, output, instance, microns = sys.argv[1], sys.argv[2], sys.argv[3], float(sys.argv[4])
units = None
moved = 0
with open(source) as layout, open(output, "w") as out:
    for line in layout:
        match = re.match(r"UNITS DISTANCE MICRONS (\d+)", line)
        if match:
            units = int(match.group(1))
        match = re.match(rf"(\s*-\s+{re.escape(instance)}\s+zse_strip\s.*\(\s*)(-?\d+)(\s+-?\d+\s*\).*)", line)
        if match:
            if units is None:
                sys.exit("no units before the components")
            line = f"{match.group(1)}{int(match.group(2)) + round(microns * units)}{match.group(3)}\n"
            moved += 1
        out.write(line)
if moved != 1:
    sys.exit(f"{instance} found {moved} times")
print(f"{instance} moved {microns} um to the right")
