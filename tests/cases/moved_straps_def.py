import re
import sys

# A top layout whose met5 supply straps have moved up by some microns, for
# the feed-point check to fail on.
if len(sys.argv) != 4:
    sys.exit("usage: moved_straps_def.py DEF OUTPUT MICRONS")
source, output, microns = sys.argv[1], sys.argv[2], float(sys.argv[3])
units = None
moved = 0
in_special = False
strap = re.compile(r"((?:ROUTED|NEW) met5 \d+ .*?\( -?\d+ )(-?\d+)( \) \( (?:-?\d+|\*) )(-?\d+|\*)( \).*)")
with open(source) as layout, open(output, "w") as out:
    for line in layout:
        match = re.match(r"UNITS DISTANCE MICRONS (\d+)", line)
        if match:
            units = int(match.group(1))
        if line.startswith("SPECIALNETS"):
            in_special = True
        elif line.startswith("END SPECIALNETS"):
            in_special = False
        match = strap.search(line) if in_special else None
        if match:
            if units is None:
                sys.exit("no units before the special nets")
            step = round(microns * units)
            first = int(match.group(2)) + step
            second = match.group(4) if match.group(4) == "*" else str(int(match.group(4)) + step)
            line = line[:match.start()] + f"{match.group(1)}{first}{match.group(3)}{second}{match.group(5)}\n"
            moved += 1
        out.write(line)
if moved == 0:
    sys.exit("no met5 strap found in the special nets")
print(f"{moved} met5 straps moved {microns} um up")
