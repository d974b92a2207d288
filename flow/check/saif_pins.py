import re
import sys
from collections import defaultdict

CELL_PREFIX = "sky130_fd_sc_hd__"
MACROS = {"sky130_sram_2kbyte_1rw1r_32x512_8"}
PARTITIONS = ["u_strip0", "u_strip1", "u_strip2", "u_strip3"]


def fail(message):
    print(f"ERROR: {message}")
    sys.exit(1)


# ACTIVITY FILE

def saif_tokens(text):
    return re.findall(r'\(|\)|"[^"]*"|(?:\\.|[^\s()\\])+', text)


def unescape(name):
    return re.sub(r"\\(.)", r"\1", name)


# The timer's reader takes instance and pin names as they stand, and an
# escaped dot does not match. A name that the format cannot carry fails.
def escape(name):
    if re.search(r"[\s()/\\]", name):
        fail(f"the name {name} cannot be written into the activity file")
    return name


def parse_saif(path):
    """Header items and {instance path: {net: (T0, T1, TX, TC)}}."""
    tokens = saif_tokens(open(path).read())
    header = []
    nets = defaultdict(dict)
    stack = []
    position = 0

    def expect(token):
        nonlocal position
        if tokens[position] != token:
            fail(f"{path}: expected {token} at token {position}, found {tokens[position]}")
        position += 1

    expect("(")
    expect("SAIFILE")
    while tokens[position] != ")":
        expect("(")
        keyword = tokens[position]
        if keyword == "INSTANCE":
            position = parse_instance(tokens, position + 1, stack, nets, path)
        else:
            start = position
            depth = 1
            while depth:
                depth += {"(": 1, ")": -1}.get(tokens[position], 0)
                position += 1
            header.append(tokens[start:position - 1])
    return header, nets


def parse_instance(tokens, position, stack, nets, path):
    stack.append(unescape(tokens[position]))
    position += 1
    scope = "/".join(stack)
    while tokens[position] != ")":
        if tokens[position] != "(":
            fail(f"{path}: unparsed token {tokens[position]} in {scope}")
        keyword = tokens[position + 1]
        if keyword == "INSTANCE":
            position = parse_instance(tokens, position + 2, stack, nets, path)
        elif keyword == "NET":
            position += 2
            while tokens[position] != ")":
                # (name (T0 a) (T1 b) (TX c) (TC d))
                if tokens[position] != "(":
                    fail(f"{path}: unparsed net entry in {scope}")
                name = unescape(tokens[position + 1])
                position += 2
                values = {}
                while tokens[position] == "(":
                    values[tokens[position + 1]] = tokens[position + 2]
                    if tokens[position + 3] != ")":
                        fail(f"{path}: unparsed value of {name} in {scope}")
                    position += 4
                position += 1
                if set(values) != {"T0", "T1", "TX", "TC"}:
                    fail(f"{path}: {name} in {scope} has {sorted(values)}")
                nets[scope][name] = tuple(values[key] for key in ("T0", "T1", "TX", "TC"))
            position += 1
        else:
            fail(f"{path}: unknown section {keyword} in {scope}")
    stack.pop()
    return position + 1


# NETLISTS

def netlist_tokens(text):
    text = re.sub(r"//[^\n]*", "", text)
    text = re.sub(r"/\*.*?\*/", "", text, flags=re.S)
    return re.findall(r"\\\S+|[A-Za-z_][A-Za-z0-9_$]*|\d+'[bhdoBHDO][0-9a-fA-FxXzZ_]+|\d+|[()\[\]{}.,;:=]", text)


def net_name(tokens):
    """The net of a pin connection, or None for a constant or a bus."""
    if not tokens:
        return None
    first = tokens[0]
    if first.startswith("\\"):
        return first[1:] if len(tokens) == 1 else None
    if not re.match(r"[A-Za-z_]", first):
        return None
    if len(tokens) == 1:
        return first
    if len(tokens) == 4 and tokens[1] == "[" and tokens[3] == "]":
        return f"{first}[{tokens[2]}]"
    return None


# A bus pin of a macro is joined to a concatenation, most significant bit
# first.
def pin_nets(pin, tokens):
    if not tokens or tokens[0] != "{":
        return [(pin, net_name(tokens))]
    elements = [[]]
    depth = 0
    for token in tokens[1:-1]:
        depth += {"{": 1, "}": -1, "(": 1, ")": -1}.get(token, 0)
        if token == "," and depth == 0:
            elements.append([])
        else:
            elements[-1].append(token)
    width = len(elements)
    return [(f"{pin}[{width - 1 - index}]", net_name(element)) for index, element in enumerate(elements)]


def parse_netlist(path):
    """{module: [(cell type, instance, [(pin, net)])]} for standard cells and macros."""
    tokens = netlist_tokens(open(path).read())
    modules = {}
    position = 0
    while position < len(tokens):
        if tokens[position] != "module":
            position += 1
            continue
        name = tokens[position + 1]
        cells = []
        position += 2
        while tokens[position] != "endmodule":
            token = tokens[position]
            known = token.startswith(CELL_PREFIX) or token in MACROS
            if known and position + 2 < len(tokens) and tokens[position + 2] == "(":
                instance = tokens[position + 1].lstrip("\\")
                position += 3
                pins = []
                while tokens[position] == ".":
                    pin = tokens[position + 1]
                    if tokens[position + 2] != "(":
                        fail(f"{path}: unparsed connection of {instance}/{pin}")
                    depth = 1
                    start = position + 3
                    position = start
                    while depth:
                        depth += {"(": 1, ")": -1}.get(tokens[position], 0)
                        position += 1
                    pins.extend(pin_nets(pin, tokens[start:position - 1]))
                    if tokens[position] == ",":
                        position += 1
                if tokens[position] != ")" or tokens[position + 1] != ";":
                    fail(f"{path}: unparsed instance {instance}")
                position += 2
                cells.append((token, instance, pins))
            else:
                position += 1
        modules[name] = cells
        position += 1
    return modules


# PIN ACTIVITY
# The simulator writes the activity of every net, but the timer's reader
# annotates only the pins of the instances that the file names. Each
# standard-cell pin therefore gets the activity of the net on it.

def write_instance(out, name, cells, activity, counts):
    out.write(f"(INSTANCE {escape(name)}\n")
    for _, instance, pins in cells:
        entries = []
        for pin, net in pins:
            if net is None:
                continue
            if net not in activity:
                counts["missing"] += 1
                if counts["missing"] <= 10:
                    print(f"no activity for net {net} of {name}/{instance}/{pin}")
                continue
            entries.append((pin, activity[net]))
        if not entries:
            continue
        out.write(f"(INSTANCE {escape(instance)}\n(NET\n")
        for pin, (t0, t1, tx, tc) in entries:
            out.write(f"({escape(pin)} (T0 {t0}) (T1 {t1}) (TX {tx}) (TC {tc}))\n")
            counts["pins"] += 1
        out.write(")\n)\n")


def main():
    if len(sys.argv) != 6:
        fail("usage: saif_pins.py ACTIVITY SCOPE TOP_NETLIST STRIP_NETLIST OUTPUT")
    activity_file, scope, top_netlist, strip_netlist, output = sys.argv[1:]
    header, nets = parse_saif(activity_file)
    top_cells = parse_netlist(top_netlist).get("zse_top")
    strip_cells = parse_netlist(strip_netlist).get("zse_strip")
    if not top_cells or not strip_cells:
        fail("zse_top or zse_strip has no standard cells in the netlists")
    if scope not in nets:
        fail(f"{activity_file} has no instance {scope}")

    counts = {"pins": 0, "missing": 0}
    with open(output, "w") as out:
        out.write("(SAIFILE\n")
        for item in header:
            out.write("(" + " ".join(item) + ")\n")
        *parents, leaf = scope.split("/")
        for parent in parents:
            out.write(f"(INSTANCE {escape(parent)}\n")
        write_instance(out, leaf, top_cells, nets[scope], counts)
        for partition in PARTITIONS:
            path = f"{scope}/{partition}"
            if path not in nets:
                fail(f"{activity_file} has no instance {path}")
            write_instance(out, partition, strip_cells, nets[path], counts)
            out.write(")\n")
        out.write(")\n" * (len(parents) + 1))
        out.write(")\n")
    print(f"{counts['pins']} pins given activity, {counts['missing']} pin nets without activity")
    if counts["missing"]:
        fail("some nets of the netlists have no activity")


if __name__ == "__main__":
    main()
