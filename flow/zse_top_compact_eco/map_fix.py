#!/usr/bin/env python3
"""Maps the release 2.1 fix onto the spare cells of the base's final netlist."""

import argparse
import re
import sys

SEQUENTIAL = re.compile(r"__(sdf|df|edf|sedf|dlx)")
BUFFER = re.compile(r"__(buf|clkbuf|inv|clkinv|dlygate|clkdlybuf)_")
INVERTING = re.compile(r"__(inv|clkinv|mux2i)_")
OUTPUTS = {"X", "Y", "Q", "Q_N", "HI", "LO", "GCLK"}
SUPPLIES = {"VPWR", "VGND", "VPB", "VNB"}


class Netlist:
    def __init__(self, path):
        text = open(path).read()
        self.cells = {}
        self.loads = {}
        self.driver = {}
        for master, name, body in re.findall(r"\n\s*(sky130_fd_sc_hd__\w+)\s+(\\?\S+)\s*\((.*?)\);", text, re.S):
            name = name.lstrip("\\")
            pins = {pin: net.strip().lstrip("\\") for pin, net in re.findall(r"\.(\w+)\(([^()]*)\)", body)
                    if pin not in SUPPLIES}
            self.cells[name] = (master, pins)
            for pin, net in pins.items():
                if pin in OUTPUTS:
                    self.driver[net] = (name, pin)
                else:
                    self.loads.setdefault(net, []).append((name, pin))

    def master(self, name):
        return self.cells[name][0]

    def pin(self, name, pin):
        return self.cells[name][1][pin]

    def output(self, name):
        return next(net for pin, net in self.cells[name][1].items() if pin in OUTPUTS)

    def find(self, pattern):
        found = [name for name in self.cells if re.fullmatch(pattern, name)]
        if len(found) != 1:
            sys.exit(f"map_fix: {len(found)} cells match {pattern}")
        return found[0]

    def driven_by(self, net):
        return self.driver.get(net, (None, None))[0]


def read_places(path):
    text = open(path).read()
    places = {}
    for name, x, y in re.findall(r"-\s+(\S+)\s+\S+\s+\+\s+(?:FIXED|PLACED)\s+\(\s*(-?\d+)\s+(-?\d+)\s*\)", text):
        places[name.replace("\\", "")] = (int(x) / 1000.0, int(y) / 1000.0)
    return places


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("netlist")
    parser.add_argument("def_file")
    parser.add_argument("edits")
    args = parser.parse_args()
    nl = Netlist(args.netlist)
    places = read_places(args.def_file)

    # BASE NETS
    # The 1.0 command toggle shows the AXI write enable (with the AXI reset
    # folded in) and the AXI registers' reset term.
    toggle = nl.find(r"u_axi_regs\.clear_toggle\$\S*")
    toggle_gate = nl.driven_by(nl.pin(toggle, "D"))
    toggle_xor = nl.driven_by(nl.pin(toggle_gate, "B"))
    axi_reset = nl.pin(toggle_gate, "A")
    toggle_nand = nl.driven_by(nl.pin(toggle_xor, "B"))
    if not (nl.master(toggle_gate).endswith("nor2_1") and "xor2" in nl.master(toggle_xor) and "nand2" in nl.master(toggle_nand)):
        sys.exit("map_fix: the clear toggle's logic is not NOR2(reset, XOR2(Q, NAND2(data, enable)))")
    data_input = {nl.pin(toggle_nand, "A"), nl.pin(toggle_nand, "B")}
    wdata1 = next(net for net in data_input if re.search(r"s_axi_wdata\[1\]", str(nl.cells.get(nl.driven_by(net), ("", {}))[1])))
    write_enable = (data_input - {wdata1}).pop()
    wdata2 = next(nl.output(name) for name, (master, pins) in nl.cells.items() if pins.get("A") == "s_axi_wdata[2]")
    axi_reset_n = next(nl.output(name) for name, pin in nl.loads[axi_reset] if INVERTING.search(nl.master(name)))

    # The core reset tree: every net that the last stage of the reset
    # stretch (core_reset_n) reaches through buffers, inverters and the
    # scan bypass multiplexer, with its polarity.
    stretch = [name for name in nl.cells if re.fullmatch(r"u_reset_control\.stretch\[\d+\]\$\S*", name)]
    stage = max(stretch, key=lambda name: int(re.search(r"\[(\d+)\]", name).group(1)))
    polarity = {nl.pin(stage, "Q"): "low"}
    frontier = [nl.pin(stage, "Q")]
    while frontier:
        net = frontier.pop()
        for name, pin in nl.loads.get(net, []):
            master = nl.master(name)
            if not (BUFFER.search(master) or "mux2" in master):
                continue
            out = nl.output(name)
            if out in polarity:
                continue
            flip = bool(INVERTING.search(master))
            polarity[out] = {"low": "high", "high": "low"}[polarity[net]] if flip else polarity[net]
            frontier.append(out)

    # COUNTER CONE
    # The combinational cells whose every load lies on the way to a
    # TRIG_DROPPED register's D pin. Inputs from the core reset tree inside
    # this cone are the field's reset term.
    counter = [name for name in nl.cells if re.fullmatch(r"u_sequencer\.triggers_dropped\[\d+\]\$\S*", name)]
    if len(counter) != 16:
        sys.exit(f"map_fix: {len(counter)} TRIG_DROPPED registers")
    cone = set()
    frontier = [nl.pin(name, "D") for name in counter]
    seen = set()
    while frontier:
        net = frontier.pop()
        if net in seen:
            continue
        seen.add(net)
        name = nl.driven_by(net)
        if name is None or SEQUENTIAL.search(nl.master(name)) or net in polarity:
            continue
        cone.add(name)
        frontier += [n for p, n in nl.cells[name][1].items() if p not in OUTPUTS]
    exclusive = set()
    changed = True
    while changed:
        changed = False
        for name in cone - exclusive:
            ends = nl.loads.get(nl.output(name), [])
            if ends and all((load in counter and pin == "D") or load in exclusive for load, pin in ends):
                exclusive.add(name)
                changed = True
    moves = [(name, pin, polarity[net]) for name in sorted(exclusive)
             for pin, net in nl.cells[name][1].items() if pin not in OUTPUTS and net in polarity]
    if not moves:
        sys.exit("map_fix: no reset term found in the counter's cone")
    shared = sorted(name for name in cone - exclusive
                    if any(net in polarity for pin, net in nl.cells[name][1].items() if pin not in OUTPUTS))
    active_high = max((net for name, pin, sense in moves if sense == "high"
                       for net in [nl.pin(name, pin)]), key=lambda net: len(nl.loads[net]))

    # The ID's bit 0: the OR term of the read data's AOI cell on bit 0,
    # and the ID select, the one net that feeds the read data of exactly
    # the bits that the 1.1 ID sets.
    read0 = nl.find(r"u_axi_regs\.s_axi_rdata\[0\]\$\S*")
    id_ones = [bit for bit in range(32) if (0x5A5E0002 >> bit) & 1]
    def read_cone(bit, depth):
        register = nl.find(rf"u_axi_regs\.s_axi_rdata\[{bit}\]\$\S*")
        cells = set()
        nets = [nl.pin(register, "D")]
        for _ in range(depth):
            following = []
            for net in nets:
                name = nl.driven_by(net)
                if name and not SEQUENTIAL.search(nl.master(name)) and name not in cells:
                    cells.add(name)
                    following += [n for p, n in nl.cells[name][1].items() if p not in OUTPUTS]
            nets = following
        return cells
    cones = {bit: read_cone(bit, 6) for bit in range(32)}
    id_select = None
    for net, net_loads in nl.loads.items():
        bits = {bit for name, pin in net_loads for bit in range(32) if name in cones[bit]}
        if bits == set(id_ones) and len(net_loads) == len(id_ones):
            id_select = net
    if id_select is None:
        sys.exit("map_fix: no ID select net found")
    or_cell = next(name for name in sorted(cones[0]) if re.search(r"__a2\d+oi_", nl.master(name)) and "C1" in nl.cells[name][1])
    or_term = nl.pin(or_cell, "C1")

    # NEW LOGIC
    # The toggle and its copy, the crossing compare, the gated reset term
    # and the ID bit. The A21OI drives the term's inverse and a buffer for
    # its active-low pins: driving the eight active-low pins itself, it gave
    # them 1.67 ns of slew at ss (run r26). Spare flops by clock.
    gates = [
        ("flop_axi", "toggle", {"D": "fix_toggle_d"}, "Q", "fix_toggle"),
        ("nand2_1", "toggle_enable", {"A": wdata2, "B": write_enable}, "Y", "fix_toggle_enable_n"),
        ("xor2_1", "toggle_next", {"A": "fix_toggle", "B": "fix_toggle_enable_n"}, "X", "fix_toggle_hold_n"),
        ("nor2_1", "toggle_reset", {"A": axi_reset, "B": "fix_toggle_hold_n"}, "Y", "fix_toggle_d"),
        ("flop_free", "seen", {"D": "fix_toggle"}, "Q", "fix_seen"),
        ("xor2_1", "compare", {"A": "fix_seen", "B": "fix_toggle"}, "X", "fix_command"),
        ("a21oi_1", "dropped_reset_n", {"A1": axi_reset_n, "A2": "fix_command", "B1": active_high}, "Y", "fix_dropped_reset_n"),
        ("inv_2", "dropped_reset", {"A": "fix_dropped_reset_n"}, "Y", "fix_dropped_reset"),
        ("buf_2", "dropped_reset_buffer", {"A": "fix_dropped_reset_n"}, "X", "fix_dropped_reset_low"),
        ("or2_1", "id_bit0", {"A": or_term, "B": id_select}, "X", "fix_read_term"),
    ]

    # SPARES
    # Each new cell takes the free spare of its kind nearest by route
    # length, taken as the sum of Manhattan distances to the cells on its
    # nets; new nets count from the spares already taken.
    spares = {}
    for name, (master, pins) in nl.cells.items():
        match = re.fullmatch(r"spare_(\d+)_(.+)_\d+", name) or re.fullmatch(r"spare_(\d+)_(flop_\w+)", name)
        if match:
            kind = match.group(2) if match.group(2).startswith("flop_") else master.split("__")[1]
            spares.setdefault(kind, []).append(name)
    taken = {}
    new_place = {}

    # A new pin joins an existing net at the cell of that net nearest to
    # it, so each net counts by its nearest cell: the driver or a load of an
    # existing net, the spare already taken for a new net's driver, and the
    # loads of the cell's own output.
    moved_to = {"fix_dropped_reset_low": [name for name, pin, sense in moves if sense == "low"],
                "fix_dropped_reset": [name for name, pin, sense in moves if sense == "high"],
                "fix_read_term": [or_cell]}

    def net_points(net):
        if net.startswith("fix_"):
            return [new_place[net]] if net in new_place else []
        points = [places[name] for name, _ in nl.loads.get(net, []) if name in places]
        if nl.driven_by(net) in places:
            points.append(places[nl.driven_by(net)])
        return points

    def route_length(spare, pins, out_net):
        x, y = places[spare]
        groups = [net_points(net) for net in pins.values()]
        loads = [places[name] for name in moved_to.get(out_net, [])]
        loads += [new_place[g[4]] for g in gates if out_net in g[2].values() and g[4] in new_place]
        groups.append(loads)
        return sum(min(abs(x - px) + abs(y - py) for px, py in points) for points in groups if points)

    order = sorted(range(len(gates)), key=lambda i: not gates[i][0].startswith("flop_"))
    for _ in range(2):
        taken.clear()
        placed_now = {}
        for index in order:
            kind, role, pins, out_pin, out_net = gates[index]
            free = [name for name in spares.get(kind, []) if name not in taken.values()]
            if not free:
                sys.exit(f"map_fix: no free spare {kind}")
            best = min(free, key=lambda name: route_length(name, pins, out_net))
            taken[role] = best
            placed_now[out_net] = places[best]
            new_place[out_net] = places[best]

    # EDITS
    # A spare flop keeps its output net, which carries the scan chain on,
    # and the new logic reads that net.
    kept = {out_net: nl.pin(taken[role], "Q") for kind, role, pins, out_pin, out_net in gates if kind.startswith("flop_")}
    with open(args.edits, "w") as edits:
        edits.write("# Generated by flow/zse_top_compact_eco/map_fix.py from the base's final netlist\n")
        for kind, role, pins, out_pin, out_net in gates:
            if out_net not in kept:
                edits.write(f"fix_net {out_net}\n")
        for kind, role, pins, out_pin, out_net in gates:
            spare = taken[role]
            connections = list(pins.items()) + ([] if out_net in kept else [(out_pin, out_net)])
            for pin, net in connections:
                edits.write(f"fix_connect {spare} {pin} {kept.get(net, net)}\n")
        for name, pin, sense in moves:
            edits.write(f"fix_connect {name} {pin} {'fix_dropped_reset_low' if sense == 'low' else 'fix_dropped_reset'}\n")
        edits.write(f"fix_connect {or_cell} C1 fix_read_term\n")

    print(f"map: toggle enable {write_enable}, data {wdata2}, AXI reset {axi_reset} and {axi_reset_n}")
    print(f"map: counter cone {len(cone)} cells, {len(exclusive)} only on its way; reset pins moved {len(moves)}, "
          f"cells that also feed other logic and read the reset: {', '.join(shared) or 'none'}")
    print(f"map: ID select {id_select}, bit 0 OR term {or_term} at {or_cell}")
    for kind, role, pins, out_pin, out_net in gates:
        print(f"map: {role:16s} {taken[role]:28s} at {places[taken[role]][0]:8.1f} {places[taken[role]][1]:8.1f}")


if __name__ == "__main__":
    main()
