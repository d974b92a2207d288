import re
import sys

# A copy of the partition's tap constraints with one corner role's tap
# arrival moved by some nanoseconds, for the clock tree check to fail on.
if len(sys.argv) != 5:
    sys.exit("usage: moved_tap_arrival.py SDC OUTPUT ROLE NANOSECONDS")
source, output, role, shift = sys.argv[1], sys.argv[2], sys.argv[3], float(sys.argv[4])
text = open(source).read()
tables = list(re.finditer(r"^(\s*set\s+tap_arrival\s+\{)([^}]*)(\})", text, re.MULTILINE))
if len(tables) != 1:
    sys.exit(f"tap_arrival is set {len(tables)} times in {source}")
table = tables[0]
items = table.group(2).split()
if len(items) % 2 or role not in items[0::2]:
    sys.exit(f"no {role} value in the table {{{table.group(2)}}}")
index = items.index(role) + 1
old = float(items[index])
items[index] = f"{old + shift:.2f}"
text = text[: table.start(2)] + " ".join(items) + text[table.end(2) :]
with open(output, "w") as out:
    out.write(text)
print(f"{role} tap arrival moved from {old:.2f} to {items[index]} ns")
