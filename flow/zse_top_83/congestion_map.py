#!/usr/bin/env python3
"""Global-route overflow of the compact top by region, and what stands there."""

import argparse
import re
import sys
from collections import Counter, defaultdict

SRAM = "sky130_sram_2kbyte_1rw1r_32x512_8"
PARTITION = "zse_strip"
WELL_CELLS = ("tapvpwrvgnd", "fill_", "decap_", "diode_")
CONTROL = ("u_axi_regs", "u_sequencer", "u_reset_control", "u_framer")


def fail(message):
    sys.exit(f"congestion_map: {message}")


def lef_macros(paths):
    macros = {}
    for path in paths:
        macro = None
        pin_use = None
        for line in open(path):
            words = line.split()
            if not words:
                continue
            if words[0] == "MACRO":
                macro = words[1]
                macros[macro] = {"size": None, "pins": 0}
            elif words[0] == "SIZE" and macro:
                macros[macro]["size"] = (float(words[1]), float(words[3]))
            elif words[0] == "PIN" and macro:
                pin_use = "SIGNAL"
            elif words[0] == "USE" and pin_use is not None:
                pin_use = words[1].rstrip(";")
            elif words[0] == "END" and pin_use is not None and len(words) > 1:
                if pin_use in ("SIGNAL", "CLOCK"):
                    macros[macro]["pins"] += 1
                pin_use = None
    return macros


def read_def(path):
    text = open(path).read()
    dbu = int(re.search(r"UNITS DISTANCE MICRONS (\d+)", text).group(1))
    die = [int(v) / dbu for v in re.search(r"DIEAREA \( (-?\d+) (-?\d+) \) \( (-?\d+) (-?\d+) \)", text).groups()]
    components = {}
    section = text[text.index("\nCOMPONENTS"):text.index("END COMPONENTS")]
    for entry in section.split(";"):
        match = re.search(r"-\s+(\S+)\s+(\S+).*?\+ (PLACED|FIXED|FIRM) \( (-?\d+) (-?\d+) \) (\S+)", entry, re.S)
        if match:
            name, master, status, x, y, orient = match.groups()
            components[name.replace("\\", "")] = (master, int(x) / dbu, int(y) / dbu, status)
    pins = dict(re.findall(r"- (\S+) \+ NET \S+.*?\+ (?:PLACED|FIXED) \( (-?\d+) -?\d+ \)", text, re.S))
    return dbu, die, components, {name: int(x) / dbu for name, x in pins.items()}


def read_report(path):
    """Overflowing gcell edges: direction, centre, capacity, usage, nets."""
    edges = []
    if path is None:
        return edges
    entry = None
    for line in open(path):
        if line.startswith("violation type: "):
            entry = {"direction": line.split(":", 1)[1].split()[0].lower(), "nets": []}
        elif entry is None:
            continue
        elif line.strip().startswith("srcs:"):
            entry["nets"] = [word[4:] for word in line.split()[1:] if word.startswith("net:")]
        elif line.strip().startswith("comment:"):
            fields = dict(re.findall(r"(\w+):(-?\d+)", line))
            entry["capacity"] = int(fields["capacity"])
            entry["usage"] = int(fields["usage"])
        elif line.strip().startswith("bbox"):
            numbers = [float(v) for v in re.findall(r"-?\d+\.\d+", line)]
            if len(numbers) != 4 or "usage" not in entry:
                fail(f"{path}: entry not read: {line.strip()}")
            entry["x"] = (numbers[0] + numbers[2]) / 2
            entry["y"] = (numbers[1] + numbers[3]) / 2
            edges.append(entry)
            entry = None
    text = open(path).read()
    if len(edges) != len(re.findall(r"(?m)^violation type: ", text)):
        fail(f"{path}: {len(edges)} entries read of {len(re.findall(r'(?m)^violation type: ', text))}")
    return edges


def read_guides(path, dbu):
    """Net to its guide boxes in um, with their layers."""
    guides = defaultdict(list)
    net = None
    for line in open(path):
        words = line.split()
        if len(words) == 1 and words[0] not in "()":
            net = words[0].replace("\\", "")
        elif len(words) == 5:
            box = [int(v) / dbu for v in words[:4]]
            guides[net].append((*box, words[4]))
    if not guides:
        fail(f"{path}: no guides read")
    return guides


class Floorplan:
    def __init__(self, die, components, macros, pin_x):
        srams = sorted((x, y) for master, x, y, _ in components.values() if master == SRAM)
        partitions = sorted((x, y) for master, x, y, _ in components.values() if master == PARTITION)
        if len(srams) != 6 or len(partitions) != 4:
            fail("expected six SRAMs and four partitions")
        sram_width, sram_height = macros[SRAM]["size"]
        partition_width = macros[PARTITION]["size"][0]
        bottoms = sorted({y for _, y in srams})
        if len(bottoms) != 2:
            fail("expected two rows of SRAMs")
        self.rows = [(y, y + sram_height) for y in bottoms]
        left = partitions[0][0]
        right = partitions[-1][0] + partition_width
        lefts = sorted(x for x, y in srams if y == bottoms[0])
        edges = [left] + [v for x in lefts for v in (x, x + sram_width)] + [right]
        self.gaps = [(edges[i], edges[i + 1]) for i in range(0, 8, 2)]
        self.partition_bottom = partitions[0][1]
        self.core_bottom = die[1] + 20.0
        self.channels = [("bottom", self.core_bottom, self.rows[0][0]), ("middle", self.rows[0][1], self.rows[1][0]),
                         ("under", self.rows[1][1], self.partition_bottom)]
        clock_x = pin_x["clk"]
        self.trunk_gap = min((1, 2), key=lambda i: abs(sum(self.gaps[i]) / 2 - clock_x))

    def region(self, x, y):
        """Gap, mouth (within the gap's width of its row) or channel."""
        for index, (left, right) in enumerate(self.gaps):
            if not left <= x <= right:
                continue
            width = right - left
            for row, (low, high) in enumerate(self.rows):
                name = f"{'lower' if row == 0 else 'upper'} gap {index}"
                if low <= y <= high:
                    return name
                if low - width <= y < low or high < y <= high + width:
                    return name + " mouth"
        for name, low, high in self.channels:
            if low <= y <= high:
                return name
        for row, (low, high) in enumerate(self.rows):
            if low <= y <= high:
                return f"over the {'lower' if row == 0 else 'upper'} row's SRAMs"
        return "pin rows" if y > self.partition_bottom else "below the core"


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("--def", dest="def_file", required=True)
    parser.add_argument("--report", help="congestion report of the global route; none means no overflow")
    parser.add_argument("--guides", required=True)
    parser.add_argument("--lef", nargs="+", required=True)
    parser.add_argument("--window", action="append", default=[],
                        help="NAME:X1,Y1,X2,Y2 in um, a box to report on its own")
    parser.add_argument("--against", help="DEF of the reference layout, for cells that left or entered a box")
    args = parser.parse_args()

    macros = lef_macros(args.lef)
    dbu, die, components, pin_x = read_def(args.def_file)
    plan = Floorplan(die, components, macros, pin_x)
    edges = read_report(args.report)
    guides = read_guides(args.guides, dbu)

    # OVERFLOW BY REGION
    by_region = Counter(plan.region(edge["x"], edge["y"]) for edge in edges)
    print(f"overflow: {len(edges)} edges")
    trunk = f"upper gap {plan.trunk_gap}"
    print(f"trunk gap: {trunk}, x {plan.gaps[plan.trunk_gap][0]:.2f} to {plan.gaps[plan.trunk_gap][1]:.2f} um")
    for region, count in sorted(by_region.items(), key=lambda item: -item[1]):
        direction = Counter(edge["direction"] for edge in edges if plan.region(edge["x"], edge["y"]) == region)
        excess = sum(edge["usage"] - edge["capacity"] for edge in edges if plan.region(edge["x"], edge["y"]) == region)
        print(f"region {region}: {count} edges ({', '.join(f'{k} {v}' for k, v in sorted(direction.items()))}), "
              f"usage minus capacity {excess}")

    # CELLS BY REGION
    cells = {}
    for name, (master, x, y, status) in components.items():
        if master not in macros or macros[master]["size"] is None:
            fail(f"no LEF size for {master}")
        if master in (SRAM, PARTITION) or any(key in master for key in WELL_CELLS):
            continue
        width, height = macros[master]["size"]
        cells[name] = (master, x + width / 2, y + height / 2, width * height, macros[master]["pins"], status)
    spares = {name for name in cells if name.startswith("spare_")}
    counts = Counter(plan.region(x, y) for name, (_, x, y, *_) in cells.items() if name not in spares)
    print("cells outside the channels (spares left out): " +
          ", ".join(f"{region} {count}" for region, count in sorted(counts.items()) if "gap" in region))
    spare_regions = Counter(plan.region(x, y) for name, (_, x, y, *_) in cells.items() if name in spares)
    print("spare cells by region: " + ", ".join(f"{region} {count}" for region, count in sorted(spare_regions.items())))

    # NETS THROUGH THE TRUNK GAP
    # A net is counted once if a guide of it lies inside the upper row's
    # trunk gap, on any layer.
    left, right = plan.gaps[plan.trunk_gap]
    low, high = plan.rows[1]
    through = set()
    for net, boxes in guides.items():
        for x1, y1, x2, y2, layer in boxes:
            if x1 < right and x2 > left and y1 < high - 10 and y2 > low + 10:
                through.add(net)
                break
    print(f"nets through the trunk gap: {len(through)}")

    # WINDOWS
    reference = None
    if args.against:
        _, _, reference, _ = read_def(args.against)
    for window in args.window:
        name, box = window.split(":")
        x1, y1, x2, y2 = (float(v) for v in box.split(","))
        inside = [(n, c) for n, c in cells.items() if x1 <= c[1] <= x2 and y1 <= c[2] <= y2]
        logic = [(n, c) for n, c in inside if n not in spares]
        area = sum(c[3] for _, c in inside)
        spare_area = sum(c[3] for n, c in inside if n in spares)
        pins = sum(c[4] for _, c in inside)
        box_area = (x2 - x1) * (y2 - y1)
        in_edges = [e for e in edges if x1 <= e["x"] <= x2 and y1 <= e["y"] <= y2]
        control = Counter(n.split(".")[0] for n, _ in logic if n.startswith(CONTROL))
        line = (f"window {name}: {len(logic)} cells and {len(inside) - len(logic)} spares, "
                f"cell area {100 * area / box_area:.0f}% of the box (spares {100 * spare_area / box_area:.0f}%), "
                f"{pins / box_area * 1000:.1f} pins per 1000 um2, {len(in_edges)} overflowing edges")
        if control:
            line += ", control registers " + ", ".join(f"{k} {v}" for k, v in sorted(control.items()))
        print(line)
        if reference is not None:
            before = {n for n, (master, x, y, _) in reference.items()
                      if x1 <= x <= x2 and y1 <= y <= y2 and master not in (SRAM, PARTITION)
                      and not any(key in master for key in WELL_CELLS)}
            # Both sets by cell origin, since the reference is read without
            # cell sizes.
            after = {n for n, (master, x, y, _) in components.items()
                     if x1 <= x <= x2 and y1 <= y <= y2 and n in cells and n not in spares}
            print(f"window {name} against the reference: {len(before - after)} cells left the box, "
                  f"{len((after - before) & set(reference))} entered it, "
                  f"{len(after - set(reference))} not in the reference")


if __name__ == "__main__":
    main()
