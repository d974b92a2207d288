#!/usr/bin/env python3
"""Spare-cluster plan of the compact top, from the release 2.0 final DEF."""

import argparse
import math
import re
import sys

CHANNEL_REACH = 150.0       # um along the channel
GAP_REACH = 215.0           # um from a register in an SRAM gap, out through its mouth
CONTROL_REACH = 75.0        # um along the channel, for the control registers
MOUTH = 10.0                # soft blockage beyond each SRAM row
ROOT_CORRIDOR = 60.0        # half width of the clock-root corridor at the clk pin
SPLIT_CORRIDOR = 20.0       # half width of the trunk's column to the first split
STEP = 5.0
CLOCK_MARGIN = 1.5          # placement moved registers up to 80 um along a channel
CONTROL = ("u_axi_regs", "u_sequencer", "u_reset_control", "u_framer")
CLOCK_GATES = {"u_datapath_gate.u_cell": "datapath", "u_axi_gate.u_cell": "axi"}
SRAM = "sky130_sram_2kbyte_1rw1r_32x512_8"
PARTITION = "zse_strip"
OUTPUTS = {"X", "Y", "Q", "Q_N", "GCLK", "HI", "LO"}


def lef_sizes(paths):
    sizes = {}
    for path in paths:
        macro = None
        for line in open(path):
            words = line.split()
            if len(words) >= 2 and words[0] == "MACRO":
                macro = words[1]
            elif len(words) >= 4 and words[0] == "SIZE" and macro:
                sizes[macro] = (float(words[1]), float(words[3]))
    return sizes


def read_def(path):
    text = open(path).read()
    dbu = int(re.search(r"UNITS DISTANCE MICRONS (\d+)", text).group(1))
    die = [int(v) / dbu for v in re.search(r"DIEAREA \( (-?\d+) (-?\d+) \) \( (-?\d+) (-?\d+) \)", text).groups()]
    components = {}
    section = text[text.index("\nCOMPONENTS"):text.index("END COMPONENTS")]
    for entry in section.split(";"):
        match = re.search(r"-\s+(\S+)\s+(\S+).*?\+ (?:PLACED|FIXED) \( (-?\d+) (-?\d+) \)", entry, re.S)
        if match:
            name, master, x, y = match.groups()
            components[name.replace("\\", "")] = (master, int(x) / dbu, int(y) / dbu)
    nets = {}
    section = text[text.index("\nNETS"):text.index("END NETS")]
    for entry in section.split(";\n"):
        match = re.search(r"-\s+(\S+)", entry)
        if match:
            head = entry.split("+")[0]
            nets[match.group(1).replace("\\", "")] = [(inst.replace("\\", ""), pin)
                                                     for inst, pin in re.findall(r"\(\s*(\S+)\s+(\S+)\s*\)", head)]
    pins = dict(re.findall(r"- (\S+) \+ NET \S+.*?\+ (?:PLACED|FIXED) \( (-?\d+) -?\d+ \)", text, re.S))
    return die, components, nets, {name: int(x) / dbu for name, x in pins.items()}


def register_clock(name, components, pin_net, driver):
    net = pin_net.get((name, "CLK"))
    for _ in range(64):
        if net is None or net not in driver:
            break
        inst, pin = driver[net]
        if inst == "PIN":
            return "free"
        master = components[inst][0]
        if inst in CLOCK_GATES:
            return CLOCK_GATES[inst]
        if not re.search(r"__(clkbuf|buf|clkinv|inv|clkdlybuf)", master):
            break
        net = pin_net.get((inst, "A"))
    sys.exit(f"spare_plan: no clock found for {name}")


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("def_file")
    parser.add_argument("lefs", nargs="+")
    args = parser.parse_args()
    die, components, nets, pin_x = read_def(args.def_file)
    sizes = lef_sizes(args.lefs)

    # FLOORPLAN GEOMETRY
    srams = sorted((x, y) for master, x, y in components.values() if master == SRAM)
    partitions = sorted((x, y) for master, x, y in components.values() if master == PARTITION)
    sram_width, sram_height = sizes[SRAM]
    partition_width, partition_height = sizes[PARTITION]
    row_bottoms = sorted({y for _, y in srams})
    if len(srams) != 6 or len(row_bottoms) != 2 or len(partitions) != 4:
        sys.exit("spare_plan: expected two rows of three SRAMs and four partitions")
    rows = [(y, y + sram_height) for y in row_bottoms]
    core_left = partitions[0][0]
    core_right = partitions[-1][0] + partition_width
    lefts = sorted(x for x, y in srams if y == row_bottoms[0])
    edges = [core_left] + [v for x in lefts for v in (x, x + sram_width)] + [core_right]
    gaps = [(edges[i], edges[i + 1]) for i in range(0, 8, 2)]
    partition_bottom = partitions[0][1]
    channels = [("bottom", die[1] + 20.0, rows[0][0]), ("middle", rows[0][1], rows[1][0]),
                ("under", rows[1][1], partition_bottom)]
    clock_x = pin_x["clk"]
    trunk_gap = min(gaps[1:3], key=lambda gap: abs((gap[0] + gap[1]) / 2 - clock_x))
    split_x = (partitions[1][0] + partition_width + partitions[2][0]) / 2

    def channel_of(x, y):
        for name, low, high in channels:
            if low <= y <= high:
                return name
        if y > partition_bottom:
            return "pin rows"
        return "gap"

    def legal(name, x, y):
        for left, right in gaps:
            if left <= x <= right and any(low - MOUTH <= y <= high + MOUTH for low, high in rows):
                return False
        if name == "bottom" and abs(x - clock_x) <= ROOT_CORRIDOR:
            return False
        if name in ("middle", "under") and trunk_gap[0] <= x <= trunk_gap[1]:
            return False
        if name == "under" and abs(x - split_x) <= SPLIT_CORRIDOR:
            return False
        return True

    # REGISTERS AND THEIR CLOCKS
    pin_net = {}
    driver = {}
    for net, connections in nets.items():
        for inst, pin in connections:
            pin_net[(inst, pin)] = net
            if inst == "PIN" and pin == "clk":
                driver[net] = (inst, pin)
            elif inst != "PIN" and pin in OUTPUTS:
                driver[net] = (inst, pin)
    registers = []
    for name, (master, x, y) in components.items():
        if re.search(r"__(sdf|df|edf|sedf)", master) and not name.startswith("spare_"):
            width, height = sizes[master]
            centre = (x + width / 2, y + height / 2)
            registers.append((name, *centre, channel_of(*centre), register_clock(name, components, pin_net, driver)))

    def distance(register, site):
        _, x, y, where, _ = register
        if where == "gap":
            return abs(x - site[1]) + abs(y - site[2])
        return abs(x - site[1]) if where == site[0] else float("inf")

    def plan_reach(register):
        name, _, _, where, _ = register
        if where == "gap":
            return GAP_REACH
        if name.startswith(CONTROL):
            return CONTROL_REACH
        return CHANNEL_REACH

    def reach(register):
        return GAP_REACH if register[3] == "gap" else CHANNEL_REACH

    # CANDIDATE SITES
    # Three lines along each channel, its centre and 8 um inside each edge,
    # and the centre of the pin rows above the partitions.
    sites = []
    for name, low, high in channels:
        for y in (low + 8.0, (low + high) / 2, high - 8.0):
            x = core_left + 6.0
            while x <= core_right - 6.0:
                if legal(name, x, y):
                    sites.append((name, x, y))
                x += STEP
    pin_row_y = partition_bottom + partition_height + 10.0
    x = core_left + 6.0
    while x <= core_right - 6.0:
        sites.append(("pin rows", x, pin_row_y))
        x += STEP

    # GREEDY COVER
    # Every register must be within reach of a cluster, and so must every
    # point of each channel's length, taken every 5 um, so that the plan
    # holds wherever placement moves a register along its channel. Each
    # step takes the site that brings the most of both within reach, nearer
    # the channel's centre line on a tie. Clusters that the others make
    # redundant are then dropped.
    centre_line = {name: (low + high) / 2 for name, low, high in channels}
    points = [("point", x, centre_line[name], name, "")
              for name, _, _ in channels for x in range(int(core_left), int(core_right) + 1, 5)]
    items = registers + points
    covers = [frozenset(i for i, item in enumerate(items) if distance(item, site) <= plan_reach(item))
              for site in sites]
    left = set(range(len(items)))
    chosen = []
    while left:
        best = max(range(len(sites)), key=lambda k: (len(left & covers[k]),
                                                     -abs(sites[k][2] - centre_line.get(sites[k][0], sites[k][2]))))
        if not left & covers[best]:
            names = ", ".join(items[i][0] for i in sorted(left))
            sys.exit(f"spare_plan: no legal site reaches {names}")
        chosen.append(best)
        left -= covers[best]
    pruned = True
    while pruned:
        pruned = False
        for k in sorted(chosen, key=lambda k: len(covers[k])):
            rest = [other for other in chosen if other != k]
            if len(frozenset().union(*(covers[other] for other in rest))) == len(items):
                chosen = rest
                pruned = True
                break
    clusters = sorted((sites[k] for k in chosen), key=lambda site: (["bottom", "middle", "under", "pin rows"].index(site[0]),
                                                                     site[1]))

    # OUTPUT
    print("# Generated by flow/zse_top_compact/spare_plan.py from the release 2.0")
    print("# final DEF (make spare-plan). Each line: cluster, region, centre in um,")
    print("# and the clocks of the registers within 1.5 times its reach.")
    worst = 0.0
    counts = {}
    for index, (where, x, y) in enumerate(clusters):
        clocks = sorted({register[4] for register in registers
                         if distance(register, (where, x, y)) <= CLOCK_MARGIN * reach(register)})
        counts[where] = counts.get(where, 0) + 1
        print(f'spare_cluster {index:02d} "{where}" {x:.2f} {y:.2f} {{{" ".join(clocks)}}}')
    for register in registers:
        nearest = min(distance(register, site) for site in clusters)
        worst = max(worst, nearest / reach(register))
    print(f"# clusters: {len(clusters)} ({', '.join(f'{name} {count}' for name, count in counts.items())}), "
          f"{len(registers)} registers, farthest at {worst:.2f} of its reach")


if __name__ == "__main__":
    main()
