import re
import sys

# Parasitics of a level with every capacitance and resistance multiplied by
# a factor, for the flat timing and clock tree checks to fail on.
if len(sys.argv) != 4:
    sys.exit("usage: scaled_spef.py SPEF OUTPUT FACTOR")
source, output, factor = sys.argv[1], sys.argv[2], float(sys.argv[3])
section = None
scaled = 0
with open(source) as spef, open(output, "w") as out:
    for line in spef:
        stripped = line.strip()
        if stripped.startswith("*D_NET"):
            parts = stripped.split()
            parts[2] = f"{float(parts[2]) * factor:.6g}"
            line = " ".join(parts) + "\n"
        elif stripped in ("*CAP", "*RES"):
            section = stripped
        elif stripped.startswith("*") and not re.match(r"\*\d", stripped):
            section = None
        elif section and stripped:
            parts = stripped.split()
            parts[-1] = f"{float(parts[-1]) * factor:.6g}"
            line = " ".join(parts) + "\n"
            scaled += 1
        out.write(line)
if scaled == 0:
    sys.exit(f"no capacitance or resistance in {source}")
print(f"{scaled} values scaled by {factor}")
