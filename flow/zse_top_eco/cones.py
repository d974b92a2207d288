"""Functional ECO patch by cone copy.

Compares the released top's synthesized netlist with the changed one,
register by register, and writes the edits that bring the routed database
to the changed function. A root is an input pin of a register, latch, clock
gate or macro, or an output port. Its cone is the logic in front of it up to
registers, macros, ports and constants, whose names match in both netlists.
Every root whose function differs is rewired to a copy of the changed
netlist's cone. Nets of that cone that compute what a net of the database
already computes are taken from the database instead of copied.

Functions are compared by simulating both netlists and the database with
the same random values on every register output, macro output and input
port but scan_en, which is held at 0. scan_mode takes random values, since
test mode bypasses the reset synchronisers and the copied cones must keep
that too. A quarter of the values are even odds and the rest are biased,
so that carries and wide compares switch as well. The database is
simulated as it stands, since repair may have rebuilt a cone there under
the old net names. A net whose value hardly switches in one block of the
patterns is never matched, so a rare function is always copied, and a
database net is taken only where it depends on the same registers, macro
outputs and ports as the new net. The result is
proved by the sign-off equivalence check against the changed netlist.

usage: cones.py LIBERTY OLD_NETLIST NEW_NETLIST DATABASE_DUMP OUT_TCL OUT_REPORT
       cones.py --verify LIBERTY NEW_NETLIST DATABASE_DUMP
The second form simulates the patched database's dump against the new
netlist in the same way, with other values, and fails if any root of both
differs, the scan-in pins of the lock-up latches left out.
"""

import random
import re
import sys
from collections import defaultdict

BLOCK = 1 << 16
PATTERNS = 4 * BLOCK
MASK = (1 << PATTERNS) - 1
BIAS_LIMIT = 16
CELL_PREFIX = "sky130_fd_sc_hd__"
TIE_MASTER = CELL_PREFIX + "conb_1"


# LIBERTY
def read_liberty(path):
    cells = {}
    cell = None
    pin = None
    depth = 0
    cell_depth = pin_depth = -1
    for line in open(path):
        text = line.strip()
        match = re.match(r'cell\s*\(\s*"?([\w]+)"?\s*\)', text)
        if match and cell is None:
            cell = {"name": match.group(1), "pins": {}, "sequential": False}
            cells[cell["name"]] = cell
            cell_depth = depth
        elif cell is not None:
            if re.match(r'(ff|latch|statetable|clock_gating_integrated_cell)\b', text):
                cell["sequential"] = True
            match = re.match(r'pin\s*\(\s*"?([\w]+)"?\s*\)', text)
            if match and pin is None:
                pin = {"direction": None, "function": None, "clock": False}
                cell["pins"][match.group(1)] = pin
                pin_depth = depth
            elif pin is not None:
                match = re.match(r'direction\s*:\s*"?(\w+)"?', text)
                if match:
                    pin["direction"] = match.group(1)
                match = re.match(r'function\s*:\s*"([^"]*)"', text)
                if match:
                    pin["function"] = match.group(1)
                if re.match(r'clock\s*:\s*"?true', text):
                    pin["clock"] = True
                if re.match(r'clock_gate_clock_pin\s*:\s*"?true', text):
                    pin["clock"] = True
        depth += text.count("{") - text.count("}")
        if pin is not None and depth <= pin_depth:
            pin = None
        if cell is not None and depth <= cell_depth:
            cell = None
    return cells


def compile_function(text):
    expression = text.replace("!", " ~").replace("*", " & ").replace("+", " | ")
    expression = re.sub(r"([A-Za-z_]\w*)'", r"(~\1)", expression)
    expression = re.sub(r"\b([A-Za-z_]\w*)\b", r"v['\1']", expression)
    expression = re.sub(r"\b1\b", "MASK", expression)
    return compile(expression, text, "eval")


# NETLISTS
def split_bits(expression):
    expression = expression.strip()
    if expression.startswith("{"):
        parts = []
        depth = 0
        current = ""
        for char in expression[1:-1]:
            if char == "," and depth == 0:
                parts.append(current)
                current = ""
                continue
            depth += char in "{"
            depth -= char in "}"
            current += char
        parts.append(current)
        bits = []
        for part in parts:
            bits.extend(split_bits(part))
        return bits
    if re.match(r"\d+'[bh]", expression):
        width, value = expression.split("'")
        number = int(value[1:], 2 if value[0] == "b" else 16)
        return ["1'b%d" % ((number >> i) & 1) for i in reversed(range(int(width)))]
    if expression.startswith("\\"):
        return [expression[1:].strip()]
    return [expression]


class Netlist:
    """Cells, their pin nets and the ports of one flat netlist."""

    def __init__(self):
        self.cells = {}        # instance -> master
        self.pins = {}         # instance -> {pin: net}
        self.inputs = []
        self.outputs = []
        self.port_width = {}
        self.macro_pins = {}   # instance -> {pin: direction}

    def bus_pins(self, pin, count):
        if count == 1:
            return [pin]
        return ["%s[%d]" % (pin, i) for i in reversed(range(count))]


def read_verilog(path):
    netlist = Netlist()
    text = open(path).read()
    text = re.sub(r"/\*.*?\*/", "", text, flags=re.S)
    text = re.sub(r"//[^\n]*", "", text)
    body = text[text.index(";") + 1:text.rindex("endmodule")]
    aliases = {}
    for statement in body.split(";"):
        statement = statement.strip()
        if not statement:
            continue
        match = re.match(r"(input|output|inout|wire)\s*(\[(\d+):(\d+)\])?\s*(.*)", statement, re.S)
        if match:
            kind = match.group(1)
            names = [name.strip().lstrip("\\").strip() for name in match.group(5).split(",")]
            for name in names:
                if match.group(2):
                    high, low = int(match.group(3)), int(match.group(4))
                    bits = ["%s[%d]" % (name, i) for i in range(min(high, low), max(high, low) + 1)]
                else:
                    bits = [name]
                if kind == "input":
                    netlist.inputs.extend(bits)
                elif kind == "output":
                    netlist.outputs.extend(bits)
            continue
        match = re.match(r"assign\s+(.*?)\s*=\s*(.*)", statement, re.S)
        if match:
            left = split_bits(match.group(1))
            right = split_bits(match.group(2))
            for a, b in zip(left, right):
                aliases[a] = b
            continue
        match = re.match(r"(\S+)\s+(\\\S+|\S+)\s*\((.*)\)\s*$", statement, re.S)
        if not match:
            raise SystemExit("cones.py: unparsed statement in %s: %s" % (path, statement[:120]))
        master, instance, connections = match.group(1), match.group(2).lstrip("\\"), match.group(3)
        netlist.cells[instance] = master
        pins = {}
        for pin_match in re.finditer(r"\.(\w+)\s*\(((?:[^()]|\([^()]*\))*)\)", connections):
            pin, expression = pin_match.group(1), pin_match.group(2)
            if not expression.strip():
                continue
            bits = split_bits(expression)
            for name, net in zip(netlist.bus_pins(pin, len(bits)), bits):
                pins[name] = net
        netlist.pins[instance] = pins
    netlist.aliases = aliases
    return netlist


def read_dump(path):
    """The database's connectivity: 'I inst master', 'C inst pin net', 'P port net dir'."""
    netlist = Netlist()
    netlist.aliases = {}
    netlist.port_net = {}
    for line in open(path):
        fields = line.rstrip("\n").split("\t")
        if fields[0] == "I":
            netlist.cells[fields[1]] = fields[2]
            netlist.pins.setdefault(fields[1], {})
        elif fields[0] == "C":
            netlist.pins[fields[1]][fields[2]] = fields[3]
        elif fields[0] == "P":
            netlist.port_net[fields[1]] = fields[2]
            (netlist.inputs if fields[3] == "INPUT" else netlist.outputs).append(fields[1])
        elif fields[0] == "M":
            netlist.macro_pins.setdefault(fields[1], {})[fields[2]] = fields[3].lower()
        else:
            raise SystemExit("cones.py: unparsed dump line: %s" % line)
    return netlist


# ANALYSIS
class Design:
    """One netlist with its drivers, loads and simulated net values."""

    def __init__(self, netlist, library, macros):
        self.netlist = netlist
        self.library = library
        self.macros = macros
        self.driver = {}
        self.loads = defaultdict(list)
        for instance, pins in netlist.pins.items():
            for pin, net in pins.items():
                net = self.resolve(net)
                pins[pin] = net
                if self.direction(instance, pin) == "output":
                    self.driver[net] = (instance, pin)
                else:
                    self.loads[net].append((instance, pin))

    def resolve(self, net):
        seen = 0
        while net in self.netlist.aliases and seen < 100:
            net = self.netlist.aliases[net]
            seen += 1
        return net

    def master(self, instance):
        return self.netlist.cells[instance]

    def is_cell(self, instance):
        return self.master(instance) in self.library

    def direction(self, instance, pin):
        master = self.master(instance)
        if master in self.library:
            return self.library[master]["pins"][pin]["direction"]
        return self.macros[master].get(pin, "input")

    def is_boundary_cell(self, instance):
        return not self.is_cell(instance) or self.library[self.master(instance)]["sequential"]

    def roots(self):
        roots = {}
        for instance, pins in self.netlist.pins.items():
            if not self.is_boundary_cell(instance):
                continue
            for pin, net in pins.items():
                if self.direction(instance, pin) != "output":
                    roots["%s/%s" % (instance, pin)] = net
        for port in self.netlist.outputs:
            roots["port:" + port] = self.resolve(port)
        return roots

    def simulate(self, values_of):
        self.value = {}
        for port in self.netlist.inputs:
            self.value[port] = values_of("port:" + port)
        self.value["1'b0"] = 0
        self.value["1'b1"] = MASK
        for instance, pins in self.netlist.pins.items():
            if self.is_boundary_cell(instance):
                for pin, net in pins.items():
                    if self.direction(instance, pin) == "output":
                        self.value[net] = values_of("%s/%s" % (instance, pin))
        order = self.combinational_order()
        for instance in order:
            cell = self.library[self.master(instance)]
            pins = self.netlist.pins[instance]
            inputs = {pin: self.value.get(pins.get(pin), None) for pin, data in cell["pins"].items()
                      if data["direction"] == "input"}
            for pin, data in cell["pins"].items():
                if data["direction"] != "output" or pin not in pins:
                    continue
                if data["function"] is None:
                    self.value[pins[pin]] = 0 if pin == "LO" else MASK
                    continue
                if any(value is None for value in inputs.values()):
                    raise SystemExit("cones.py: %s has an undriven input" % instance)
                self.value[pins[pin]] = eval(data["code"], {"MASK": MASK}, {"v": inputs}) & MASK

    def support(self, net):
        """The register outputs, macro outputs and ports that a net's value
        depends on."""
        if not hasattr(self, "supports"):
            self.supports = {}
        if net in self.supports:
            return self.supports[net]
        stack = [net]
        while stack:
            current = stack[-1]
            if current in self.supports:
                stack.pop()
                continue
            if current in self.netlist.inputs:
                self.supports[current] = frozenset(["port:" + current])
                stack.pop()
                continue
            if current not in self.driver:
                self.supports[current] = frozenset()
                stack.pop()
                continue
            instance, pin = self.driver[current]
            if self.is_boundary_cell(instance):
                self.supports[current] = frozenset(["%s/%s" % (instance, pin)])
                stack.pop()
                continue
            inputs = [input_net for input_pin, input_net in self.netlist.pins[instance].items()
                      if self.direction(instance, input_pin) == "input"]
            missing = [input_net for input_net in inputs if input_net not in self.supports]
            if missing:
                stack.extend(missing)
                continue
            self.supports[current] = frozenset().union(*[self.supports[input_net] for input_net in inputs])
            stack.pop()
        return self.supports[net]

    def combinational_order(self):
        pending = {}
        ready = []
        for instance in self.netlist.pins:
            if self.is_boundary_cell(instance):
                continue
            sources = set()
            for pin, net in self.netlist.pins[instance].items():
                if self.direction(instance, pin) == "input" and net in self.driver:
                    source = self.driver[net][0]
                    if not self.is_boundary_cell(source):
                        sources.add(source)
            pending[instance] = len(sources)
            if not sources:
                ready.append(instance)
        users = defaultdict(list)
        for instance in pending:
            for pin, net in self.netlist.pins[instance].items():
                if self.direction(instance, pin) == "output":
                    for load, _ in self.loads[net]:
                        if load in pending:
                            users[instance].append(load)
        order = []
        while ready:
            instance = ready.pop()
            order.append(instance)
            for user in sorted(set(users[instance])):
                pending[user] -= 1
                if pending[user] == 0:
                    ready.append(user)
        if len(order) != len(pending):
            raise SystemExit("cones.py: combinational loop")
        return order


def random_value(generator):
    """One variable's values over the patterns, in four blocks: even odds,
    then one in eight, seven in eight and fifteen in sixteen ones, so that
    carries and wide compares, which even odds almost never reach, switch
    too."""
    def bits():
        return generator.getrandbits(BLOCK)
    blocks = [bits(), bits() & bits() & bits(), bits() | bits() | bits(), bits() | bits() | bits() | bits()]
    value = 0
    for index, block in enumerate(blocks):
        value |= block << (index * BLOCK)
    return value


def balanced(value):
    """True where the value switches in every block of patterns, at least
    BIAS_LIMIT times each way. A function that one block hardly ever
    switches, such as a compare with one address, is not matched."""
    block_mask = (1 << BLOCK) - 1
    for index in range(PATTERNS // BLOCK):
        count = bin((value >> (index * BLOCK)) & block_mask).count("1")
        if count < BIAS_LIMIT or count > BLOCK - BIAS_LIMIT:
            return False
    return True


def load_library(liberty_path):
    library = {name: cell for name, cell in read_liberty(liberty_path).items() if name.startswith(CELL_PREFIX)}
    for cell in library.values():
        for pin in cell["pins"].values():
            if pin["function"]:
                pin["code"] = compile_function(pin["function"])
    return library


def verify(liberty_path, new_path, dump_path):
    library = load_library(liberty_path)
    dump = read_dump(dump_path)
    new = Design(read_verilog(new_path), library, dump.macro_pins)
    database = Design(dump, library, dump.macro_pins)
    generator = random.Random(20261222)
    variables = {}

    def values_of(key):
        if key == "port:scan_en":
            return 0
        if key not in variables:
            variables[key] = random_value(generator)
        return variables[key]

    new.simulate(values_of)
    database.simulate(values_of)
    new_roots = new.roots()
    database_roots = database.roots()
    compared = 0
    differ = []
    for key, net in sorted(new_roots.items()):
        if re.search(r"u_lockup\.u_latch/D$", key):
            continue
        if key not in database_roots:
            differ.append(key + " (missing)")
            continue
        compared += 1
        if new.value[net] != database.value[database_roots[key]]:
            differ.append(key)
    print("verify: %d roots compared, %d differ" % (compared, len(differ)))
    for key in differ[:20]:
        print("verify: differs at %s" % key)
    return 1 if differ else 0


def main():
    if sys.argv[1] == "--verify":
        sys.exit(verify(*sys.argv[2:5]))
    liberty_path, old_path, new_path, dump_path, out_tcl, out_report = sys.argv[1:7]
    library = load_library(liberty_path)

    dump = read_dump(dump_path)
    macro_directions = dump.macro_pins
    old = Design(read_verilog(old_path), library, macro_directions)
    new = Design(read_verilog(new_path), library, macro_directions)
    database = Design(dump, library, macro_directions)

    # Two independent sets of values: a root is changed where either set
    # tells its netlists apart, and a net is taken from the database only
    # where both sets agree.
    values = {design: [] for design in ("old", "new", "database")}
    for seed in (20261221, 20261223):
        generator = random.Random(seed)
        variables = {}

        def values_of(key):
            if key == "port:scan_en":
                return 0
            if key not in variables:
                variables[key] = random_value(generator)
            return variables[key]

        for name, design in (("old", old), ("new", new), ("database", database)):
            design.simulate(values_of)
            values[name].append(design.value)
    for name, design in (("old", old), ("new", new), ("database", database)):
        first, second = values[name]
        design.value = {net: (value, second.get(net)) for net, value in first.items()}

    # Changed, added and removed roots
    old_roots = old.roots()
    new_roots = new.roots()
    changed = sorted(key for key in new_roots if key in old_roots
                     and new.value[new_roots[key]] != old.value[old_roots[key]])
    added = sorted(key for key in new_roots if key not in old_roots)
    removed_cells = sorted({key.split("/")[0] for key in old_roots if key not in new_roots and not key.startswith("port:")}
                           - set(new.netlist.cells))

    # Database nets by function, from the database's own logic, since repair
    # may have rebuilt a cone there under the old names
    by_value = {}
    for net, value in database.value.items():
        if balanced(value[0]) and balanced(value[1]) and net in database.driver:
            by_value.setdefault(value, net)

    def boundary_net(instance, pin):
        if instance in database.netlist.cells:
            return database.netlist.pins[instance].get(pin)
        return None

    def port_net(port):
        net = database.netlist.port_net[port]
        loads = database.loads[net]
        if len(loads) == 1:
            instance, pin = loads[0]
            master = database.master(instance)
            if re.match(CELL_PREFIX + r"(clk)?buf_\d+$", master):
                return database.netlist.pins[instance]["X"]
        return net

    edits = []
    new_cells = {}
    mapped = {}
    counter = [0]
    reused = []
    new_flops = []

    def fresh(prefix):
        counter[0] += 1
        return "eco_%s_%d" % (prefix, counter[0])

    def map_net(net):
        if net in mapped:
            return mapped[net]
        value = new.value[net]
        if net in ("1'b0", "1'b1"):
            tie = fresh("tie")
            edits.append(("cell", tie, TIE_MASTER))
            result = fresh("net")
            edits.append(("net", result))
            edits.append(("connect", tie, "HI" if net == "1'b1" else "LO", result))
            mapped[net] = result
            return result
        if net in new.netlist.inputs:
            result = port_net(net)
            mapped[net] = result
            return result
        instance, pin = new.driver[net]
        if new.is_boundary_cell(instance):
            if instance in new_cells:
                result = new_cells[instance]["outputs"][pin]
            else:
                result = boundary_net(instance, pin)
            if result is None:
                raise SystemExit("cones.py: %s/%s has no net in the database" % (instance, pin))
            mapped[net] = result
            return result
        if balanced(value[0]) and balanced(value[1]) and value in by_value \
                and database.support(by_value[value]) == new.support(net):
            mapped[net] = by_value[value]
            reused.append(net)
            return mapped[net]
        # Copy the driver
        master = new.master(instance)
        copy = fresh("cell")
        edits.append(("cell", copy, master))
        cell = new.library[master]
        for output, data in cell["pins"].items():
            if data["direction"] == "output" and output in new.netlist.pins[instance]:
                result = fresh("net")
                edits.append(("net", result))
                edits.append(("connect", copy, output, result))
                mapped[new.netlist.pins[instance][output]] = result
        for input_pin, data in cell["pins"].items():
            if data["direction"] == "input" and input_pin in new.netlist.pins[instance]:
                edits.append(("connect", copy, input_pin, map_net(new.netlist.pins[instance][input_pin])))
        return mapped[net]

    # New registers first, so that cones can reach their outputs
    for key in added:
        instance, pin = key.split("/") if not key.startswith("port:") else (None, None)
        if instance is None:
            raise SystemExit("cones.py: new output port %s" % key)
        if instance in new_cells or instance in database.netlist.cells:
            continue
        master = new.master(instance)
        if master not in library or not library[master]["sequential"]:
            raise SystemExit("cones.py: new boundary cell %s of %s is not a register" % (instance, master))
        outputs = {}
        edits.append(("flop", instance, master))
        for out_pin, data in library[master]["pins"].items():
            if data["direction"] == "output" and out_pin in new.netlist.pins[instance]:
                net = fresh("net")
                edits.append(("net", net))
                edits.append(("connect", instance, out_pin, net))
                outputs[out_pin] = net
                mapped[new.netlist.pins[instance][out_pin]] = net
        new_cells[instance] = {"master": master, "outputs": outputs}
        new_flops.append(instance)

    # Registers of the database by the clock source that drives them in the released netlist
    def clock_source(design, instance, pin):
        net = design.netlist.pins[instance][pin]
        if net in design.driver:
            return "%s/%s" % design.driver[net]
        return "port:" + net

    by_clock = defaultdict(list)
    for instance in old.netlist.cells:
        if instance not in database.netlist.cells or not old.is_cell(instance):
            continue
        for pin, data in library[old.master(instance)]["pins"].items():
            if data["clock"] and pin in old.netlist.pins[instance] and pin in ("CLK", "CLK_N", "GATE_N"):
                by_clock[(clock_source(old, instance, pin), pin)].append(instance)

    rewired = []
    for key in changed + added:
        if key.startswith("port:"):
            raise SystemExit("cones.py: output port %s changes, which the ECO does not handle" % key)
        instance, pin = key.split("/", 1)
        net = new_roots[key]
        pin_data = library.get(new.master(instance), {"pins": {}})["pins"].get(pin, {})
        if pin_data.get("clock"):
            if instance not in new_cells:
                raise SystemExit("cones.py: the clock of %s changes, which the ECO does not handle" % instance)
            source = clock_source(new, instance, pin)
            references = sorted(by_clock.get((source, pin), []))
            if not references:
                raise SystemExit("cones.py: no released register is clocked from %s" % source)
            edits.append(("clock", instance, pin, source, " ".join(references)))
            continue
        edits.append(("rewire", instance, pin, map_net(net)))
        rewired.append(key)

    with open(out_tcl, "w") as handle:
        handle.write("# Generated by flow/zse_top_eco/cones.py from the released and the changed netlist\n")
        for edit in edits:
            handle.write("eco_%s %s\n" % (edit[0], " ".join("{%s}" % field for field in edit[1:])))
        for instance in removed_cells:
            handle.write("eco_remove {%s}\n" % instance)

    copied = sum(1 for edit in edits if edit[0] == "cell")
    with open(out_report, "w") as handle:
        handle.write("roots changed %d, roots added %d, registers removed %d\n"
                     % (len(changed), len(added), len(removed_cells)))
        handle.write("cells copied %d, nets reused %d, new registers %d\n" % (copied, len(reused), len(new_flops)))
        for key in changed:
            handle.write("changed %s\n" % key)
        for key in added:
            handle.write("added %s\n" % key)
        for instance in removed_cells:
            handle.write("removed %s\n" % instance)
    print(open(out_report).read().splitlines()[0])
    print(open(out_report).read().splitlines()[1])


if __name__ == "__main__":
    main()
