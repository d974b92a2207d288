import re
import sys

# A compact top layout with one fault of its floorplan, for the floorplan
# checks to fail on. The SRAMs are found by their master, and the rows of
# SRAMs by their height.
CASES = {
    "lowered_sram": "the upper right SRAM 10 um below its row",
    "raised_row": "the upper row of SRAMs 190 um higher, into the partitions",
    "flipped_sram": "the upper middle SRAM mirrored",
    "swapped_srams": "the upper left and right SRAMs swapped",
    "sram_in_gap": "the lower middle SRAM moved 40 um left into its gap",
    "shifted_sram": "the lower right SRAM moved 2 um right",
    "cut_gap_rows": "the rows of the upper row's second gap removed",
    "dropped_blockage": "the soft blockage over the upper row's third gap removed",
    "added_cells": "20,000 buf_16 cells added",
    "spare_in_gap": "a spare NAND2 of the first cluster moved into the upper row's left inner gap",
    "untied_spare": "an input of a spare NAND2 of the first cluster moved to the second cluster's tie cell",
    "mouth_spare": "a spare NAND2 of the first cluster moved 25 um below the upper row's left inner gap",
    "redundant_cluster": "a cluster moved 20 um beside the cluster before it, which has the same clocks",
    "spare_among_control": "the first cluster moved onto the middle of the framer's CRC registers",
}
SRAM_MASTER = "sky130_sram_2kbyte_1rw1r_32x512_8"
COMPONENT = re.compile(r"(\s*-\s+(\S+)\s+(\S+)\s+\+\s+(?:FIXED|PLACED)\s+\(\s*)(-?\d+)\s+(-?\d+)(\s*\)\s*)(\S+)(.*)")
ROW = re.compile(r"ROW\s+\S+\s+\S+\s+(-?\d+)\s+(-?\d+)\s+\S+\s+DO\s+(\d+)\s+BY\s+\d+\s+STEP\s+(\d+)")
SOFT = re.compile(r"\s*-\s+PLACEMENT\s+\+\s+SOFT\s+RECT\s+\(\s*(-?\d+)\s+(-?\d+)\s*\)\s+\(\s*(-?\d+)\s+(-?\d+)\s*\)")

if len(sys.argv) != 4 or sys.argv[3] not in CASES:
    sys.exit("usage: compact_floorplan_def.py DEF OUTPUT CASE, CASE one of " + ", ".join(CASES))
source, output, case = sys.argv[1:]
with open(source) as layout:
    lines = layout.readlines()

units = None
srams = {}
partition_y = None
for line in lines:
    match = re.match(r"UNITS DISTANCE MICRONS (\d+)", line)
    if match:
        units = int(match.group(1))
    match = COMPONENT.match(line)
    if match and match.group(3) == SRAM_MASTER:
        srams[match.group(2)] = (int(match.group(4)), int(match.group(5)))
    elif match and match.group(3) == "zse_strip":
        y = int(match.group(5))
        partition_y = y if partition_y is None else min(partition_y, y)
if units is None or len(srams) != 6 or partition_y is None:
    sys.exit(f"{source}: no units, partitions or six SRAMs")
heights = sorted({y for x, y in srams.values()}, reverse=True)
if len(heights) != 2:
    sys.exit(f"{source}: the SRAMs stand in {len(heights)} rows, not two")
upper = sorted((x, name) for name, (x, y) in srams.items() if y == heights[0])
lower = sorted((x, name) for name, (x, y) in srams.items() if y == heights[1])

# Moves: instance to its shift in x and y, and whether it is mirrored
# about the x axis
MIRRORED = {"N": "FS", "FS": "N", "FN": "S", "S": "FN"}
moves = {}
if case == "lowered_sram":
    moves[upper[2][1]] = (0, -10 * units, False)
elif case == "raised_row":
    for x, name in upper:
        moves[name] = (0, 190 * units, False)
elif case == "flipped_sram":
    moves[upper[1][1]] = (0, 0, True)
elif case == "swapped_srams":
    distance = upper[2][0] - upper[0][0]
    moves[upper[0][1]] = (distance, 0, False)
    moves[upper[2][1]] = (-distance, 0, False)
elif case == "sram_in_gap":
    moves[lower[1][1]] = (-40 * units, 0, False)
elif case == "shifted_sram":
    moves[lower[2][1]] = (2 * units, 0, False)
elif case == "spare_in_gap":
    for line in lines:
        match = COMPONENT.match(line)
        if match and match.group(2) == "spare_00_nand2_1_0":
            target_x = upper[1][0] - 20 * units
            target_y = heights[0] + 100 * units
            moves["spare_00_nand2_1_0"] = (target_x - int(match.group(4)), target_y - int(match.group(5)), False)

elif case == "mouth_spare":
    for line in lines:
        match = COMPONENT.match(line)
        if match and match.group(2) == "spare_00_nand2_1_0":
            target_x = upper[1][0] - 20 * units
            target_y = heights[0] - 25 * units
            moves["spare_00_nand2_1_0"] = (target_x - int(match.group(4)), target_y - int(match.group(5)), False)
elif case == "redundant_cluster":
    clusters = {}
    for line in lines:
        match = COMPONENT.match(line)
        name = match.group(2) if match else ""
        found = re.match(r"spare_(\d+)_", name)
        if found:
            cluster = clusters.setdefault(int(found.group(1)), {"cells": [], "clocks": set()})
            cluster["cells"].append((name, int(match.group(4)), int(match.group(5))))
            clock = re.search(r"_flop_(\w+)$", name)
            if clock:
                cluster["clocks"].add(clock.group(1))
    for index in sorted(clusters):
        before = clusters.get(index - 1)
        this = clusters[index]
        if before is None or before["clocks"] != this["clocks"]:
            continue
        centre = [sum(cell[axis] for cell in group["cells"]) // len(group["cells"]) for group in (before, this) for axis in (1, 2)]
        if abs(centre[1] - centre[3]) > 60 * units:
            continue
        dx = centre[0] + 20 * units - centre[2]
        dy = centre[1] - centre[3]
        for name, x, y in this["cells"]:
            moves[name] = (dx, dy, False)
        break
elif case == "spare_among_control":
    crc = []
    first = []
    for line in lines:
        match = COMPONENT.match(line)
        if match and match.group(2).startswith("u_framer.crc") and "__sdf" in match.group(3):
            crc.append((int(match.group(4)), int(match.group(5))))
        if match and match.group(2).startswith("spare_00_"):
            first.append((match.group(2), int(match.group(4)), int(match.group(5))))
    if crc and first:
        target_x = sorted(x for x, _ in crc)[len(crc) // 2]
        target_y = sorted(y for _, y in crc)[len(crc) // 2]
        centre_x = sum(x for _, x, _ in first) // len(first)
        centre_y = sum(y for _, _, y in first) // len(first)
        for name, x, y in first:
            moves[name] = (target_x - centre_x, target_y - centre_y, False)

# The first cluster's NAND2 loses an input to the second cluster's tie
# cell: its connection leaves the first cluster's tie net for the second's.
def retie(lines):
    moved = None
    result = []
    net = None
    for line in lines:
        match = re.match(r"\s*-\s+(\S+)", line)
        if match:
            net = match.group(1)
        if net in ("spare_00_lo", "spare_00_hi") and moved is None and "( spare_00_nand2_1_0 " in line:
            moved = re.search(r"\( spare_00_nand2_1_0 \S+ \)", line).group(0)
            line = line.replace(moved, "")
        result.append(line)
    if moved is None:
        return lines, 0
    for index, line in enumerate(result):
        if re.match(r"\s*-\s+spare_01_lo\b", line):
            result[index] = line.rstrip("\n") + " " + moved + "\n"
            return result, 1
    return lines, 0


if case == "untied_spare":
    lines, retied = retie(lines)
else:
    retied = 0

# The rows between the origins of the first two upper SRAMs, from just
# below that row up to the partitions: those of the gap, since the rows of
# the channels run past both origins.
def in_cut_gap(line):
    match = ROW.match(line)
    if not match:
        return False
    x, y, count, step = (int(value) for value in match.groups())
    return upper[0][0] < x and x + count * step < upper[1][0] and heights[0] - 10 * units <= y < partition_y


# The soft blockage that lies between the origins of the last two upper
# SRAMs across that row
def over_dropped_gap(line):
    match = SOFT.match(line)
    if not match:
        return False
    x1, y1, x2, y2 = (int(value) for value in match.groups())
    return upper[1][0] < x1 and x2 <= upper[2][0] and y1 < heights[0] < y2


dropped = sum(1 for line in lines if case == "dropped_blockage" and over_dropped_gap(line))
changed = dropped + retied
with open(output, "w") as out:
    for line in lines:
        match = COMPONENT.match(line)
        if match and match.group(2) in moves:
            dx, dy, mirrored = moves[match.group(2)]
            orient = MIRRORED[match.group(7)] if mirrored else match.group(7)
            line = (f"{match.group(1)}{int(match.group(4)) + dx} {int(match.group(5)) + dy}{match.group(6)}"
                    f"{orient}{match.group(8)}\n")
            changed += 1
        if case == "cut_gap_rows" and in_cut_gap(line):
            changed += 1
            continue
        if case == "dropped_blockage" and over_dropped_gap(line):
            continue
        match = re.match(r"BLOCKAGES (\d+) ;", line)
        if match and dropped:
            line = f"BLOCKAGES {int(match.group(1)) - dropped} ;\n"
        match = re.match(r"COMPONENTS (\d+) ;", line)
        if case == "added_cells" and match:
            out.write(f"COMPONENTS {int(match.group(1)) + 20000} ;\n")
            for index in range(20000):
                out.write(f"    - added{index} sky130_fd_sc_hd__buf_16 + PLACED ( 0 0 ) N ;\n")
            changed += 1
            continue
        out.write(line)
if changed == 0:
    sys.exit(f"{source}: nothing to change for {case}")
print(f"{output}: {CASES[case]}")
