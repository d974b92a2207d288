"""Copy a Liberty view with the late clock-to-output arc of one pin longer.

Usage: shifted_arc_liberty.py IN.lib OUT.lib PIN NS
"""
import re
import sys

source, target, pin, shift = sys.argv[1], sys.argv[2], sys.argv[3], float(sys.argv[4])
text = open(source).read()

start = text.find(f'pin("{pin}") {{')
if start < 0:
    sys.exit(f"no pin {pin} in {source}")
following = re.compile(r"\n\s*pin\(").search(text, start + 1)
end = following.start() if following else len(text)
body = text[start:end]

# The late arc is the timing group without an sdf_cond.
groups = body.split("timing() {")
late = [i for i, group in enumerate(groups) if i and "timing_type : rising_edge;" in group and "sdf_cond" not in group]
if len(late) != 1:
    sys.exit(f"{pin} has {len(late)} late rising-edge arcs, not one")


def shifted(match):
    values = re.sub(r"-?\d+\.\d+", lambda number: f"{float(number.group()) + shift:.5f}", match.group(2))
    return match.group(1) + values + ")"


group = groups[late[0]]
groups[late[0]], count = re.subn(r"((?:cell_rise|cell_fall)\(\w+\) \{\s*values\()([^)]*)\)", shifted, group)
if count != 2:
    sys.exit(f"{pin}: {count} delay tables in its late arc, not two")
open(target, "w").write(text[:start] + "timing() {".join(groups) + text[end:])
print(f"{pin}: late clock-to-output {shift:+.3f} ns in {target}")
