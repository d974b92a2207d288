#!/usr/bin/env python3
"""Spare-cluster plan of the compact top at the grade, from the release 2.1 base's final DEF."""

import argparse
import re
import sys
from collections import defaultdict

import numpy

CHANNEL_REACH = 150.0       # um along the channel
GAP_REACH = 215.0           # um from a register in an SRAM gap, out through a 10 um mouth
RELEASED_MOUTH = 10.0
CONTROL_REACH = 75.0        # um along the channel, for the control registers
ROOT_CORRIDOR = 60.0        # half width of the clock-root corridor at the clk pin
SPLIT_CORRIDOR = 20.0       # half width of the trunk's column to the first split
STEP = 5.0
LINE_STEP = 10.88           # four rows between candidate lines across a channel
CLOCK_MARGIN = 2.0          # a free-clock register moved 180 um between the 2.0 and 2.1 layouts
CLUSTER_HALF = (12.0, 9.0)  # half extent of a placed cluster, from the 2.1 base
FIXED_PAD = 5.0             # um either side of a cell fixed at the floorplan
BIN = 10.0                  # control logic map
CONTROL_DENSITY = 0.30      # a bin whose area the control logic fills to this is its own
POTENTIAL_DENSITY = 0.10    # a bin this far under that fill may pass it once later stages repair the logic
CONTROL_CLEARANCE = 10.0    # cluster box to the control logic, at the least
BESIDE = 30.0               # cluster box to the control logic's nearest bin, at the most
CONTROL = ("u_axi_regs", "u_sequencer", "u_reset_control", "u_framer")
CLOCK_GATES = {"u_datapath_gate.u_cell": "datapath", "u_axi_gate.u_cell": "axi"}
SRAM = "sky130_sram_2kbyte_1rw1r_32x512_8"
PARTITION = "zse_strip"
OUTPUTS = {"X", "Y", "Q", "Q_N", "GCLK", "HI", "LO"}
REGISTER = re.compile(r"__(sdf|df|edf|sedf)")
CLOCK_CELL = re.compile(r"__(clkbuf|buf|clkinv|inv|clkdlybuf)")
SPARE_MIX = {"inv_2": 2, "nand2_1": 2, "nor2_1": 2, "and2_1": 1, "or2_1": 1, "a21oi_1": 1, "o21ai_1": 1,
             "xor2_1": 1, "xnor2_1": 1, "mux2_1": 2, "buf_2": 1, "dlygate4sd3_1": 1, "diode_2": 2, "conb_1": 1}
SPARE_FLOP = "sdfxtp_1"
CELL_AREA_20 = 123251.0     # um2, cell area of the release 2.0 top at sign-off
REGIONS = ["bottom", "middle", "under", "pin rows"]


def fail(message):
    sys.exit(f"spare_plan: {message}")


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
    fixed = set()
    section = text[text.index("\nCOMPONENTS"):text.index("END COMPONENTS")]
    for entry in section.split(";"):
        match = re.search(r"-\s+(\S+)\s+(\S+).*?\+ (PLACED|FIXED) \( (-?\d+) (-?\d+) \)", entry, re.S)
        if match:
            name, master, status, x, y = match.groups()
            components[name.replace("\\", "")] = (master, int(x) / dbu, int(y) / dbu)
            if status == "FIXED":
                fixed.add(name.replace("\\", ""))
    nets = {}
    section = text[text.index("\nNETS"):text.index("END NETS")]
    for entry in section.split(";\n"):
        match = re.search(r"-\s+(\S+)", entry)
        if match:
            head = entry.split("+")[0]
            nets[match.group(1).replace("\\", "")] = [(inst.replace("\\", ""), pin)
                                                     for inst, pin in re.findall(r"\(\s*(\S+)\s+(\S+)\s*\)", head)]
    pins = dict(re.findall(r"- (\S+) \+ NET \S+.*?\+ (?:PLACED|FIXED) \( (-?\d+) -?\d+ \)", text, re.S))
    return die, components, nets, {name: int(x) / dbu for name, x in pins.items()}, fixed


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("def_file")
    parser.add_argument("lefs", nargs="+")
    parser.add_argument("--source", default="the release 2.1 base's final DEF")
    parser.add_argument("--margin", type=float, default=0.0,
                        help="um: drawn from the placed layout of the same run, every item is reached this much "
                             "inside its reach, a control cluster stands this much nearer its logic, and every "
                             "keep-out is written out")
    args = parser.parse_args()
    margin = args.margin
    die, components, nets, pin_x, fixed = read_def(args.def_file)
    sizes = lef_sizes(args.lefs)

    # The base's own spares are left out, and so are the nets that only
    # they use.
    components = {name: value for name, value in components.items() if not name.startswith("spare_")}

    # FLOORPLAN GEOMETRY
    srams = sorted((x, y) for master, x, y in components.values() if master == SRAM)
    partitions = sorted((x, y) for master, x, y in components.values() if master == PARTITION)
    sram_width, sram_height = sizes[SRAM]
    partition_width, partition_height = sizes[PARTITION]
    row_bottoms = sorted({y for _, y in srams})
    if len(srams) != 6 or len(row_bottoms) != 2 or len(partitions) != 4:
        fail("expected two rows of three SRAMs and four partitions")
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

    # Each gap keeps its mouths free to the depth of its own width.
    keep_outs = []
    for left, right in gaps:
        for low, high in rows:
            keep_outs.append((left, low - (right - left), right, high + (right - left)))
    keep_outs.append((clock_x - ROOT_CORRIDOR, die[1], clock_x + ROOT_CORRIDOR, rows[0][0]))
    keep_outs.append((trunk_gap[0], rows[0][1], trunk_gap[1], partition_bottom))
    keep_outs.append((split_x - SPLIT_CORRIDOR, rows[1][1], split_x + SPLIT_CORRIDOR, partition_bottom))

    # The mouths grow from 10 um to the gap's width, which moves the nearest
    # legal site of a register up a gap out by the same depth. The reach
    # from a gap grows with it, so that it still ends 205 um beyond the
    # mouth as in release 2.1.
    def gap_reach(x):
        for left, right in gaps:
            if left <= x <= right:
                return GAP_REACH + (right - left) - RELEASED_MOUTH
        fail(f"no gap at x {x:.1f}")

    # Cells fixed at the floorplan (SRAM pin drivers, write data and capture
    # registers) get a box 5 um wider on each side, since the scan stage
    # swaps a fixed flop for its wider scan twin in place.
    fixed_boxes = []
    for name in fixed & components.keys():
        master, x, y = components[name]
        if master in (SRAM, PARTITION) or master not in sizes or "tapvpwrvgnd" in master:
            continue
        width, height = sizes[master]
        fixed_boxes.append((x - FIXED_PAD, y, x + width + FIXED_PAD, y + height))

    def channel_of(x, y):
        for name, low, high in channels:
            if low <= y <= high:
                return name
        if y > partition_bottom:
            return "pin rows"
        return "gap"

    def overlaps(box, others):
        x1, y1, x2, y2 = box
        return any(x1 < b[2] and x2 > b[0] and y1 < b[3] and y2 > b[1] for b in others)

    # REGISTERS AND THEIR CLOCKS
    pin_net = {}
    driver = {}
    inputs = defaultdict(list)
    for net, connections in nets.items():
        for inst, pin in connections:
            pin_net[(inst, pin)] = net
            if inst == "PIN" and pin == "clk":
                driver[net] = (inst, pin)
            elif inst != "PIN" and pin in OUTPUTS:
                driver[net] = (inst, pin)
            elif inst != "PIN":
                inputs[inst].append(net)

    def register_clock(name):
        net = pin_net.get((name, "CLK"))
        for _ in range(64):
            if net is None or net not in driver:
                break
            inst, _ = driver[net]
            if inst == "PIN":
                return "free"
            if inst in CLOCK_GATES:
                return CLOCK_GATES[inst]
            if inst not in components or not CLOCK_CELL.search(components[inst][0]):
                break
            net = pin_net.get((inst, "A"))
        fail(f"no clock found for {name}")

    registers = []
    for name, (master, x, y) in components.items():
        if REGISTER.search(master):
            width, height = sizes[master]
            centre = (x + width / 2, y + height / 2)
            registers.append((name, *centre, channel_of(*centre), register_clock(name)))

    # CONTROL LOGIC
    # Each control block's registers and the logic cones that feed them,
    # back to the next register or port, mapped on 10 um bins. A bin that
    # the block's cells fill to 30% is its logic, which clusters stay out of.
    block_bins = {}
    potential_bins = {}
    for block in CONTROL:
        front = [name for name, (master, _, _) in components.items()
                 if name.startswith(block + ".") and REGISTER.search(master)]
        if not front:
            fail(f"no registers of {block}")
        members = set(front)
        while front:
            following = []
            for inst in front:
                for net in inputs[inst]:
                    source = driver.get(net, ("PIN", ""))[0]
                    if source in members or source not in components:
                        continue
                    master = components[source][0]
                    if REGISTER.search(master) or "clk" in master or master not in sizes:
                        continue
                    members.add(source)
                    following.append(source)
            front = following
        area = defaultdict(float)
        for inst in members:
            master, x, y = components[inst]
            width, height = sizes[master]
            area[(int((x + width / 2) // BIN), int((y + height / 2) // BIN))] += width * height
        block_bins[block] = {key for key, value in area.items() if value >= CONTROL_DENSITY * BIN * BIN}
        potential_bins[block] = {key for key, value in area.items()
                                 if value >= (CONTROL_DENSITY - POTENTIAL_DENSITY) * BIN * BIN}
    control_boxes = [(i * BIN, j * BIN, (i + 1) * BIN, (j + 1) * BIN)
                     for bins in block_bins.values() for i, j in bins]
    potential_boxes = [(i * BIN, j * BIN, (i + 1) * BIN, (j + 1) * BIN)
                       for bins in potential_bins.values() for i, j in bins]

    def beside(box, distance=BESIDE - margin):
        x1, y1, x2, y2 = box
        return overlaps((x1 - distance, y1 - distance, x2 + distance, y2 + distance), control_boxes)

    # ROOM IN THE PIN ROWS
    # The few rows above the partitions fill with the request registers, so
    # drawn from a placed layout a cluster there stands only where its cells
    # find free sites within 40 um, clear of the keep-outs, as the stage
    # that builds it looks for them: a gap as wide as a flop, and free
    # length for every cell and three flops.
    band_low = partition_bottom + partition_height - 0.01
    band_spans = defaultdict(list)
    for name, (master, cell_x, cell_y) in components.items():
        if cell_y >= band_low and master in sizes and master != PARTITION:
            band_spans[round(cell_y, 3)].append((cell_x, cell_x + sizes[master][0]))
    flop_width, row_height = sizes["sky130_fd_sc_hd__" + SPARE_FLOP]
    for x1, y1, x2, y2 in keep_outs + control_boxes + fixed_boxes:
        for row_y, spans in band_spans.items():
            if y1 < row_y + row_height and y2 > row_y:
                spans.append((x1, x2))
    cluster_width = (sum(sizes["sky130_fd_sc_hd__" + kind][0] * count for kind, count in SPARE_MIX.items())
                     + 3 * flop_width)

    def pin_row_room(x, reach=40.0):
        free = 0.0
        widest = 0.0
        for spans in band_spans.values():
            start = x - reach
            for left, right in sorted(spans) + [(x + reach, x + reach)]:
                if right <= start:
                    continue
                gap = min(left, x + reach) - start
                if gap > 0:
                    free += gap
                    widest = max(widest, gap)
                start = max(start, right)
                if start >= x + reach:
                    break
        return widest >= flop_width and free >= cluster_width

    # CANDIDATE SITES
    # Lines along each channel every four rows, and the centre of the pin
    # rows above the partitions. A site is legal where a cluster's box
    # there clears every keep-out, and the control logic by 10 um. Beside
    # that logic means within 30 um of one of its bins.
    sites = []
    for name, low, high in channels:
        y = low + 8.0
        while y <= high - 8.0:
            x = core_left + 6.0
            while x <= core_right - 6.0:
                box = (x - CLUSTER_HALF[0], y - CLUSTER_HALF[1], x + CLUSTER_HALF[0], y + CLUSTER_HALF[1])
                clear = (box[0] - CONTROL_CLEARANCE, box[1] - CONTROL_CLEARANCE,
                         box[2] + CONTROL_CLEARANCE, box[3] + CONTROL_CLEARANCE)
                if not overlaps(box, keep_outs) and not overlaps(clear, control_boxes):
                    sites.append((name, x, y))
                x += STEP
            y += LINE_STEP / 2 if margin else LINE_STEP
    pin_row_y = partition_bottom + partition_height + 10.0
    x = core_left + 6.0
    while x <= core_right - 6.0:
        if not margin or pin_row_room(x):
            sites.append(("pin rows", x, pin_row_y))
        x += STEP

    # COVER
    # Items are the registers and every 5 um of each channel's length. A
    # control register counts as reached only from a site beside the
    # control logic.
    centre_line = {name: (low + high) / 2 for name, low, high in channels}
    points = [("point", float(x), centre_line[name], name, "")
              for name, _, _ in channels for x in range(int(core_left), int(core_right) + 1, 5)]
    # Control points: every 5 um of each channel within 25 um of a column
    # of control logic bins. Placement moves the control registers by tens
    # of um from one layout to the next, so the control logic's extent is
    # covered from beside it, not only the registers of this layout.
    control_columns = defaultdict(set)
    for left, bottom, right, top in control_boxes:
        region = channel_of((left + right) / 2, (bottom + top) / 2)
        if region not in ("gap", "pin rows"):
            control_columns[region].add(((left + right) / 2, (bottom + top) / 2))
    control_points = []
    for region, columns in control_columns.items():
        xs = [x for x, _ in columns]
        y = sum(y for _, y in columns) / len(columns)
        for x in range(int(min(xs) - 25.0), int(max(xs) + 25.0) + 1, 5):
            if min(abs(x - column) for column in xs) <= 25.0:
                control_points.append(("control point", float(x), y, region, ""))
    # With a margin, a control register that no site beside the logic
    # reaches within the control reach, but a site beside a bin that the
    # logic fills to 20% does, is reached from there at the control reach
    # as well: repair in later stages can fill such a bin to 30% (a lone
    # framer register went from 26% at placement to 34% at the end), and
    # the check then holds the register to the control reach.
    def beside_potential(box, distance=BESIDE - margin):
        x1, y1, x2, y2 = box
        return overlaps((x1 - distance, y1 - distance, x2 + distance, y2 + distance), potential_boxes)

    doubles = []
    if margin:
        real_x = defaultdict(list)
        potential_x = defaultdict(list)
        for region, x, y in sites:
            box = (x - CLUSTER_HALF[0], y - CLUSTER_HALF[1], x + CLUSTER_HALF[0], y + CLUSTER_HALF[1])
            if region != "pin rows" and beside(box):
                real_x[region].append(x)
            if region != "pin rows" and beside_potential(box):
                potential_x[region].append(x)
        for name, x, y, region, clock in registers:
            if not name.startswith(CONTROL) or region in ("gap", "pin rows"):
                continue
            if min([abs(site_x - x) for site_x in real_x[region]] + [numpy.inf]) <= CONTROL_REACH - margin:
                continue
            if min([abs(site_x - x) for site_x in potential_x[region]] + [numpy.inf]) <= CONTROL_REACH - margin:
                doubles.append(("potential " + name, x, y, region, clock))
    items = registers + control_points + doubles + points
    tested = len(registers) + len(control_points) + len(doubles)
    potential_items = numpy.array([item[0].startswith("potential ") for item in items])
    item_x = numpy.array([item[1] for item in items])
    item_y = numpy.array([item[2] for item in items])
    item_region = numpy.array([item[3] for item in items])
    in_gap = item_region == "gap"
    item_reach = numpy.array([gap_reach(item[1]) if item[3] == "gap" else
                              CONTROL_REACH if item[0].startswith(CONTROL) or item[0].startswith("potential ")
                              else CHANNEL_REACH for item in items])
    full_reach = item_reach.copy()
    control_items = numpy.array([item[0].startswith(CONTROL) or item[0] in ("control point",) or
                                 item[0].startswith("potential ") for item in items])

    # A control register that no site beside the control logic reaches
    # within the control reach lies deep in that logic, as the middle of
    # the framer's CRC block does in the grade's layout. It is reached from
    # beside the logic at the channel reach.
    beside_x = defaultdict(list)
    for region, x, y in sites:
        box = (x - CLUSTER_HALF[0], y - CLUSTER_HALF[1], x + CLUSTER_HALF[0], y + CLUSTER_HALF[1])
        if region != "pin rows" and beside(box):
            beside_x[region].append(x)
    deep = []
    for index, item in enumerate(items):
        if control_items[index] and not potential_items[index] and item[3] not in ("gap", "pin rows"):
            nearest = min([abs(x - item[1]) for x in beside_x[item[3]]] + [numpy.inf])
            if nearest > CONTROL_REACH - margin:
                item_reach[index] = CHANNEL_REACH
                full_reach[index] = CHANNEL_REACH
                if index < len(registers):
                    deep.append(item[0])

    # The floorplan check's own places beside the control logic (every
    # 5 um, a 44 by 38 um box clear of its bins, an 84 by 78 um box touching
    # them) decide where it holds a control register to the control reach.
    check_beside = defaultdict(list)
    x = numpy.ceil(core_left)
    while x <= core_right:
        for name, low, high in channels:
            y = numpy.ceil(low)
            while y <= high:
                if (not overlaps((x - 22, y - 19, x + 22, y + 19), control_boxes) and
                        overlaps((x - 42, y - 39, x + 42, y + 39), control_boxes)):
                    check_beside[name].append(x)
                    break
                y += STEP
        x += STEP

    # A control register in a gap, where no control logic stands, or one
    # that placement has put beyond the channel reach of every place beside
    # the control logic (the plan's sites and the check's places alike) has
    # no logic of its own to stand beside. It is reached as any register.
    lone = []
    for index, item in enumerate(items[:len(registers)]):
        if not control_items[index] or item[3] == "pin rows":
            continue
        if item[3] == "gap":
            control_items[index] = False
            lone.append(item[0])
            continue
        own = min([abs(x - item[1]) for x in beside_x[item[3]]] + [numpy.inf])
        check = min([abs(x - item[1]) for x in check_beside[item[3]]] + [numpy.inf])
        if own > CHANNEL_REACH - margin and check > CHANNEL_REACH + margin:
            control_items[index] = False
            item_reach[index] = CHANNEL_REACH
            full_reach[index] = CHANNEL_REACH
            lone.append(item[0])
    deep = [name for name in deep if name not in lone]

    # With a margin, a register that the plan reaches only at the channel
    # reach while such a place lies within the control reach and the margin
    # is fragile: the check may hold it to the control reach.
    fragile = []
    if margin:
        for index, item in enumerate(items[:len(registers)]):
            if control_items[index] and item[3] not in ("gap", "pin rows") and item_reach[index] > CONTROL_REACH:
                nearest = min([abs(x - item[1]) for x in check_beside[item[3]]] + [numpy.inf])
                if nearest <= CONTROL_REACH + margin:
                    fragile.append(item[0])
        # Registers fixed at the floorplan do not move, so they keep their
        # whole reach but for a site's width.
        item_reach = item_reach - numpy.array([0.5 if item[0] in fixed else margin for item in items])

    distance_cache = {}

    def distances(site):
        if site not in distance_cache:
            distance_cache[site] = site_distances(site)
        return distance_cache[site]

    def site_distances(site):
        region, x, y = site
        along = numpy.where(item_region == region, numpy.abs(item_x - x), numpy.inf)
        return numpy.where(in_gap, numpy.abs(item_x - x) + numpy.abs(item_y - y), along)

    def reached(site):
        region, x, y = site
        within = distances(site) <= item_reach
        box = (x - CLUSTER_HALF[0], y - CLUSTER_HALF[1], x + CLUSTER_HALF[0], y + CLUSTER_HALF[1])
        if region != "pin rows" and not beside(box):
            within &= ~(control_items & ~potential_items)
        if region != "pin rows" and not beside_potential(box):
            within &= ~potential_items
        return frozenset(numpy.nonzero(within)[0].tolist())

    covers = [reached(site) for site in sites]
    left = set(range(len(items)))
    chosen = []
    # Among sites that reach as many items, the one farther from the
    # clusters already in its region goes first, then the one nearer the
    # channel's centre line.
    def spread(k):
        region, x, _ = sites[k]
        return min([abs(x - sites[c][1]) for c in chosen if sites[c][0] == region] + [2 * CHANNEL_REACH])

    while left:
        best = max(range(len(sites)), key=lambda k: (len(left & covers[k]), spread(k),
                                                     -abs(sites[k][2] - centre_line.get(sites[k][0], sites[k][2]))))
        if not left & covers[best]:
            fail("no legal site reaches " + ", ".join(items[i][0] for i in sorted(left)[:10]))
        chosen.append(best)
        left -= covers[best]

    # Two clusters whose items that no other cluster reaches fit within one
    # site's reach give way to that site. The greedy order leaves such
    # pairs, two pin-row clusters 5 um apart for one.
    def others_cover(excluded):
        return frozenset().union(*(covers[k] for k in chosen if k not in excluded))

    joined = True
    while joined:
        joined = False
        for a in list(chosen):
            for b in chosen:
                if b == a or sites[a][0] != sites[b][0] or abs(sites[a][1] - sites[b][1]) > 2 * CHANNEL_REACH:
                    continue
                need = (covers[a] | covers[b]) - others_cover({a, b})
                fits = [k for k in range(len(sites)) if sites[k][0] == sites[a][0] and need <= covers[k]]
                if fits:
                    best = min(fits, key=lambda k: abs(sites[k][2] - centre_line.get(sites[k][0], sites[k][2])))
                    chosen = [k for k in chosen if k not in (a, b)] + [best]
                    joined = True
                    break
            if joined:
                break

    def clocks_of(site):
        near = distances(site)[:len(registers)]
        return frozenset(registers[i][4] for i in numpy.nonzero(
            near <= CLOCK_MARGIN * numpy.where(in_gap[:len(registers)], item_reach[:len(registers)], CHANNEL_REACH))[0])

    # REDUNDANT CLUSTERS
    # A cluster goes when every register and control point that it reaches
    # is reached as well by another cluster that has every clock of this
    # one. The one reaching the fewest goes first, and the test repeats
    # until no cluster goes. Channel points are not items here, so a
    # channel may keep a stretch without a cluster where it has no register.
    clocks = {k: clocks_of(sites[k]) for k in chosen}
    removed = []
    while True:
        registers_of = {k: {i for i in covers[k] if i < tested} for k in chosen}
        for k in sorted(chosen, key=lambda k: (len(registers_of[k]), k)):
            others = [other for other in chosen if other != k and clocks[other] >= clocks[k]]
            if all(any(i in covers[other] for other in others) for i in registers_of[k]):
                chosen.remove(k)
                removed.append(k)
                break
        else:
            break

    # With a margin, a cluster is firm when it reaches an item that every
    # other cluster with its clocks misses by twice the margin or more, so
    # that the item stays its own as cells spread round the centre and
    # registers move in later stages. A loose cluster moves to the nearest
    # site of its region that reaches every item that only it reaches and
    # is firm there, and the test repeats while one moves.
    def nearest_of_others(k, chosen_now, k_clocks):
        nearest = numpy.full(len(items), numpy.inf)
        for o in chosen_now:
            if o == k or not clocks[o] >= k_clocks:
                continue
            ox, oy = sites[o][1], sites[o][2]
            box = (ox - CLUSTER_HALF[0], oy - CLUSTER_HALF[1], ox + CLUSTER_HALF[0], oy + CLUSTER_HALF[1])
            reach_of = distances(sites[o])
            if sites[o][0] != "pin rows" and not beside(box, BESIDE + margin):
                reach_of = numpy.where(control_items & ~potential_items, numpy.inf, reach_of)
            if sites[o][0] != "pin rows" and not beside_potential(box, BESIDE + margin):
                reach_of = numpy.where(potential_items, numpy.inf, reach_of)
            nearest = numpy.minimum(nearest, reach_of)
        return nearest

    def firm(k, site_index, chosen_now):
        nearest = nearest_of_others(k, chosen_now, clocks_of(sites[site_index]))
        return any(nearest[i] > full_reach[i] + 2 * margin for i in covers[site_index] if i < tested)

    loose = []
    moved = 0
    if margin:
        for _ in range(len(chosen)):
            loose = [k for k in chosen if not firm(k, k, chosen)]
            change = None
            for k in loose:
                rest = [o for o in chosen if o != k]
                need = {i for i in covers[k] if i < tested} - others_cover(set(chosen) - set(rest))
                need = {i for i in need if not any(i in covers[o] for o in rest)}
                options = sorted((abs(sites[s][1] - sites[k][1]) + abs(sites[s][2] - sites[k][2]), s)
                                 for s in range(len(sites))
                                 if sites[s][0] == sites[k][0] and s not in chosen and need <= covers[s])
                for _, s in options:
                    clocks[s] = clocks_of(sites[s])
                    if firm(s, s, rest + [s]) and all(firm(o, o, rest + [s]) or o in loose for o in rest):
                        change = (k, s)
                        break
                if change:
                    break
            if not change:
                break
            chosen = [change[1] if c == change[0] else c for c in chosen]
            moved += 1
        loose = [k for k in chosen if not firm(k, k, chosen)]

        # Two loose clusters of one region that each reach the other's own
        # items move together: to the pair of sites within 60 um of them,
        # nearest first, that reaches every item that only they reach and
        # leaves both firm and every firm cluster firm.
        def pair_move(k, p):
            rest = [o for o in chosen if o not in (k, p)]
            need = {i for i in covers[k] | covers[p] if i < tested} - others_cover({k, p})
            near = {c: [s for s in range(len(sites)) if sites[s][0] == sites[c][0] and s not in chosen and
                        abs(sites[s][1] - sites[c][1]) + abs(sites[s][2] - sites[c][2]) <= 60.0] + [c]
                    for c in (k, p)}
            pairs = sorted((abs(sites[a][1] - sites[k][1]) + abs(sites[a][2] - sites[k][2]) +
                            abs(sites[b][1] - sites[p][1]) + abs(sites[b][2] - sites[p][2]), a, b)
                           for a in near[k] for b in near[p] if a != b and (a, b) != (k, p))
            firm_before = [o for o in rest if firm(o, o, chosen)]
            for _, a, b in pairs:
                if not need <= covers[a] | covers[b]:
                    continue
                clocks[a] = clocks_of(sites[a])
                clocks[b] = clocks_of(sites[b])
                trial = rest + [a, b]
                if firm(a, a, trial) and firm(b, b, trial) and all(firm(o, o, trial) for o in firm_before):
                    return a, b
            return None

        for _ in range(len(chosen)):
            loose = [k for k in chosen if not firm(k, k, chosen)]
            change = None
            for k in loose:
                for p in loose:
                    if p != k and sites[p][0] == sites[k][0] and abs(sites[p][1] - sites[k][1]) <= 2 * CHANNEL_REACH:
                        found = pair_move(k, p)
                        if found:
                            change = (k, p) + found
                            break
                if change:
                    break
            if not change:
                break
            k, p, a, b = change
            chosen = [a if c == k else b if c == p else c for c in chosen]
            moved += 2
        loose = [k for k in chosen if not firm(k, k, chosen)]

    clusters = sorted(((sites[k], clocks[k]) for k in chosen),
                      key=lambda entry: (REGIONS.index(entry[0][0]), entry[0][1]))

    # FIGURES
    cell_area = sum(sizes["sky130_fd_sc_hd__" + kind][0] * sizes["sky130_fd_sc_hd__" + kind][1] * count
                    for kind, count in SPARE_MIX.items())
    flop_area = sizes["sky130_fd_sc_hd__" + SPARE_FLOP][0] * sizes["sky130_fd_sc_hd__" + SPARE_FLOP][1]
    flops = sum(len(site_clocks) for _, site_clocks in clusters)
    area = len(clusters) * cell_area + flops * flop_area
    cells = len(clusters) * sum(SPARE_MIX.values()) + flops
    counts = defaultdict(int)
    farthest = defaultdict(float)
    for site, _ in clusters:
        counts[site[0]] += 1
    for index, register in enumerate(registers):
        nearest = min(distances(site)[index] for site, site_clocks in clusters if register[4] in site_clocks)
        farthest[register[3]] = max(farthest[register[3]], nearest)
    uncovered = [items[i][0] for i in range(len(registers))
                 if not any(i in covers[chosen_k] for chosen_k in chosen)]
    if uncovered:
        fail("registers out of reach after the removal: " + ", ".join(uncovered[:10]))

    # OUTPUT
    print("# Generated by flow/zse_top_83/spare_plan.py from " + args.source + ",")
    print("# its own spare cells left out (make grade-spare-plan). Each")
    print("# cluster line: cluster, region, centre in um, and the clocks of the")
    print("# registers within twice its reach. Each keep-out line: a box in um")
    print("# that no spare cell may take, a gap's mouth to the depth of the gap's")
    print("# width, a run of control logic bins or a cell fixed at the floorplan.")
    for index, (site, site_clocks) in enumerate(clusters):
        where, x, y = site
        print(f'spare_cluster {index:02d} "{where}" {x:.2f} {y:.2f} {{{" ".join(sorted(site_clocks))}}}')
    for x1, y1, x2, y2 in (keep_outs if margin else keep_outs[:8]):
        print(f"spare_keep_out {x1:.2f} {y1:.2f} {x2:.2f} {y2:.2f}")
    for x1, y1, x2, y2 in merge_bins(control_boxes) + merge_bins(fixed_boxes):
        print(f"spare_keep_out {x1:.2f} {y1:.2f} {x2:.2f} {y2:.2f}")
    print(f"# clusters: {len(clusters)} ({', '.join(f'{name} {counts[name]}' for name in REGIONS if counts[name])}), "
          f"{len(removed)} removed after the cover, {len(registers)} registers")
    print(f"# spare cells: {cells}, {area:.0f} um2, {100 * area / CELL_AREA_20:.1f}% of the release 2.0 cell area; "
          f"flops {flops}")
    print(f"# control registers deep in the control logic, reached at the channel reach: {len(deep)}")
    print(f"# control registers in a gap or beyond the channel reach of the control logic, reached as any register: {len(lone)}" +
          (" (" + ", ".join(lone[:8]) + ")" if lone else ""))
    if margin:
        print(f"# margin {margin:.1f} um: of these, reached at the control reach as well from beside a bin "
              f"filled to 20%: {len(doubles)}" + (" (" + ", ".join(item[0][10:] for item in doubles) + ")" if doubles else ""))
    if margin:
        print(f"# margin {margin:.1f} um: control registers reached only at the channel reach with a place beside "
              f"the logic within the control reach and the margin: {len(fragile)}" +
              (" (" + ", ".join(fragile[:8]) + ")" if fragile else ""))
        print(f"# margin {margin:.1f} um: loose clusters moved: {moved}; clusters without an item of their own "
              f"by twice the margin: {len(loose)}" +
              (" (" + ", ".join(f"{sites[k][0]} {sites[k][1]:.2f}" for k in loose) + ")" if loose else ""))
    print("# farthest register from a cluster of its clock: " +
          ", ".join(f"{name} {farthest[name]:.1f} um" for name in ["bottom", "middle", "under", "pin rows", "gap"]
                    if name in farthest))


def merge_bins(boxes):
    """Boxes of one line that touch or overlap joined into runs."""
    runs = []
    for box in sorted(set(boxes), key=lambda b: (b[1], b[3], b[0])):
        if runs and runs[-1][1] == box[1] and runs[-1][3] == box[3] and runs[-1][2] >= box[0]:
            runs[-1] = (runs[-1][0], runs[-1][1], max(runs[-1][2], box[2]), box[3])
        else:
            runs.append(box)
    return sorted(set(runs), key=lambda b: (b[1], b[0]))


if __name__ == "__main__":
    main()
