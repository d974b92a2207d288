import os
import re
import sys

import pya

platform_dir = os.path.join(os.environ["FLOW_HOME"], "platforms", "sky130hd")
tech_lef = os.path.join(platform_dir, "lef", "sky130_fd_sc_hd.tlef")
cell_lef = os.path.join(platform_dir, "lef", "sky130_fd_sc_hd_merged.lef")


def fail(message):
    print(f"ERROR: {message}")
    sys.exit(1)


# One picture for each image and width, both given as lists separated by
# commas.
images = image.split(",")
widths = [int(value) for value in str(width).split(",")]
if len(images) != len(widths):
    fail(f"{len(images)} images but {len(widths)} widths")

def_file, sram_lef, strip_lef = (os.path.abspath(path) for path in (def_file, sram_lef, strip_lef))
for path in (def_file, sram_lef, strip_lef, tech_lef, cell_lef):
    if not os.path.exists(path):
        fail(f"{path} not found")


# MACROS
# Size of each macro, and direction and use of each pin.
def read_macros(path):
    macros = {}
    macro = pin = None
    with open(path) as lef:
        for line in lef:
            words = line.split()
            if not words:
                continue
            if words[0] == "MACRO":
                macro = macros.setdefault(words[1], {"size": None, "pins": {}})
            elif words[0] == "SIZE" and macro is not None:
                macro["size"] = (float(words[1]), float(words[3]))
            elif words[0] == "PIN" and macro is not None:
                pin = macro["pins"].setdefault(words[1], {"direction": "INPUT", "use": "SIGNAL"})
            elif words[0] == "DIRECTION" and pin is not None:
                pin["direction"] = words[1]
            elif words[0] == "USE" and pin is not None:
                pin["use"] = words[1]
            elif words[0] == "END" and len(words) > 1 and pin is not None and words[1] in macro["pins"]:
                pin = None
    return macros


kit_macros = read_macros(cell_lef)
sram_macros = read_macros(sram_lef)
strip_macros = read_macros(strip_lef)
masters = {**kit_macros, **sram_macros, **strip_macros}
if not sram_macros or not strip_macros:
    fail("no macro in the SRAM or partition LEF")

# COMPONENTS AND CONNECTIONS
# Each statement is read up to its end. A DEF location is the lower left
# corner of the placed cell in every orientation. Of a net, only the pin
# list ahead of its first attribute is kept, since the layout reader
# below brings the wires.
placement = re.compile(r"\+ (?:PLACED|FIXED|COVER) \( (-?\d+) (-?\d+) \) (\S+)")
connection = re.compile(r"\(\s*(\S+)\s+(\S+)\s*\)")
def_units = None
components = {}
nets = {}
with open(def_file) as source:
    section = None
    text = ""
    for line in source:
        words = line.split()
        if not words:
            continue
        if section is None:
            if words[:3] == ["UNITS", "DISTANCE", "MICRONS"]:
                def_units = int(words[3])
            elif words[0] in ("COMPONENTS", "NETS"):
                section = words[0]
            continue
        if words[0] == "END":
            section = None
            continue
        text += " " + line.strip()
        if not text.endswith(";"):
            continue
        statement = text.split(maxsplit=2)
        text = ""
        if section == "COMPONENTS":
            place = placement.search(statement[2])
            components[statement[1]] = {
                "master": statement[2].split()[0],
                "place": place and (int(place[1]), int(place[2]), place[3]),
            }
        else:
            pins = statement[2].split(" +")[0].rstrip(" ;")
            nets[statement[1]] = connection.findall(pins)
if def_units is None or not components or not nets:
    fail(f"no units, components or nets in {def_file}")

instance_nets = {}
for net, pins in nets.items():
    for instance, pin in pins:
        instance_nets.setdefault(instance, {})[pin] = net


def pin_info(instance, pin):
    return masters[components[instance]["master"]]["pins"][pin]


def driver(net):
    for instance, pin in nets[net]:
        if instance != "PIN" and pin_info(instance, pin)["direction"] == "OUTPUT":
            return instance
    if any(instance == "PIN" for instance, pin in nets[net]):
        return "PIN"
    fail(f"net {net} has no driver")


# H-TREE NETS
# The nets driven by htree_* buffers, and the path back from the trunk's
# input through the partition gate and the root to the clock port. A
# clock gate is followed through its clock pin.
tree_buffers = {instance for instance in components if instance.startswith("htree_")}
if not tree_buffers:
    fail("no htree_* buffer in the DEF")
tree_nets = set()
for instance in tree_buffers:
    for pin, net in instance_nets.get(instance, {}).items():
        if pin_info(instance, pin)["direction"] == "OUTPUT":
            tree_nets.add(net)


def clock_input(instance):
    inputs = [pin for pin in instance_nets[instance] if pin_info(instance, pin)["direction"] == "INPUT"]
    clocks = [pin for pin in inputs if pin_info(instance, pin)["use"] == "CLOCK"]
    if len(clocks) == 1:
        inputs = clocks
    if len(inputs) != 1:
        fail(f"no single clock input on {instance}")
    return instance_nets[instance][inputs[0]]


for instance in tree_buffers:
    net = clock_input(instance)
    while net not in tree_nets:
        tree_nets.add(net)
        source = driver(net)
        if source == "PIN":
            break
        net = clock_input(source)
print(f"H-tree: {len(tree_buffers)} buffers, {len(tree_nets)} nets from the clock port")

# READ
# Only the die outline and the signal wires are needed. The kit's cells
# come in empty and are drawn from their LEF size below.
options = pya.LoadLayoutOptions()
lefdef = options.lefdef_config
lefdef.lef_files = [tech_lef, cell_lef, sram_lef, strip_lef]
lefdef.read_lef_with_def = False
lefdef.net_property_name = "net"
lefdef.produce_special_routing = False
lefdef.produce_via_geometry = False
lefdef.produce_lef_pins = False
lefdef.produce_obstructions = False
lefdef.produce_cell_outlines = True
outline_layer = lefdef.cell_outline_layer
options.lefdef_config = lefdef

layout = pya.Layout()
layout.read(def_file, options)
top = layout.top_cell()
outline = layout.find_layer(outline_layer)
if outline is None or top.shapes(outline).is_empty():
    fail("the DEF has no die area")
die = top.bbox_per_layer(outline)

# INSTANCES
# Decap, fill and tap cells connect to no signal net and are left out,
# because they fill every row.
scale = def_units * layout.dbu
partitions = pya.Region()
srams = pya.Region()
cells = pya.Region()
spares = pya.Region()
for name, component in components.items():
    master = masters.get(component["master"])
    if master is None or master["size"] is None or component["place"] is None:
        fail(f"{name} has no size or place")
    x, y, orient = component["place"]
    size_x, size_y = master["size"]
    if orient in ("E", "W", "FE", "FW"):
        size_x, size_y = size_y, size_x
    box = pya.Box(x, y, x + round(size_x * def_units), y + round(size_y * def_units)) * scale
    if component["master"] in strip_macros:
        partitions.insert(box)
    elif component["master"] in sram_macros:
        srams.insert(box)
    elif name.startswith("spare_"):
        spares.insert(box)
    elif name in instance_nets:
        cells.insert(box)
print(f"partitions {partitions.count()}, SRAMs {srams.count()}, connected cells {cells.count()}, spare cells {spares.count()}")
if partitions.is_empty() or srams.is_empty() or cells.is_empty():
    fail("no partition, SRAM or connected cell")

# WIRES
tree = pya.Region()
tree_shapes = {}
for index in layout.layer_indexes():
    layer = layout.get_info(index).name
    if not re.fullmatch(r"met\d", layer):
        continue
    for shape in top.shapes(index).each():
        if shape.property("net") in tree_nets:
            tree.insert(shape.polygon)
            tree_shapes[layer] = tree_shapes.get(layer, 0) + 1
print("H-tree wires: " + ", ".join(f"{layer} {count}" for layer, count in sorted(tree_shapes.items())))
if "met5" not in tree_shapes:
    fail("no met5 wire on the H-tree nets")

# PICTURE
# A layout of its own with one layer for each kind, drawn in list order.
# Spare clusters are drawn larger than they are, so that they show.
# The tree's line width is in pixels, so that it stays visible at any
# image size.
styles = [
    ("die", pya.Region(die), "#ffffff", "#808080"),
    ("srams", srams, "#f2c14e", "#a07810"),
    ("partitions", partitions, "#9ecae1", "#3a78b0"),
    ("cells", cells, "#2ca02c", "#2ca02c"),
    ("spares", spares.sized(die.width() // 300), "#7b2cbf", "#7b2cbf"),
    ("tree", tree, "#d7191c", "#d7191c"),
]
picture = pya.Layout()
picture.dbu = layout.dbu
canvas = picture.create_cell("zse_top_picture")
for number, (name, region, fill, frame) in enumerate(styles, 1):
    canvas.shapes(picture.layer(number, 0, name)).insert(region.merged())

view = pya.LayoutView()
view.set_config("background-color", "#ffffff")
view.set_config("grid-visible", "false")
view.set_config("text-visible", "false")
view.set_config("cell-box-visible", "false")
view.set_config("drawing-workers", "2")
view.show_layout(picture, False)
view.clear_layers()
for number, (name, region, fill, frame) in enumerate(styles, 1):
    properties = pya.LayerPropertiesNode()
    properties.source = f"{number}/0@1"
    properties.fill_color = int(fill[1:], 16)
    properties.frame_color = int(frame[1:], 16)
    properties.dither_pattern = 0
    properties.width = 1
    node = view.insert_layer(view.end_layers(), properties)
    if name == "tree":
        tree_layer = node
view.max_hier()

margin = die.width() // 100
window = die.enlarged(margin, margin).to_dtype(picture.dbu)
for path, pixels in zip(images, widths):
    tree_layer.width = max(3, round(pixels / 300))
    height = round(pixels * window.height() / window.width())
    view.save_image_with_options(path, pixels, height, 1, 1, 0, window, False)
    print(f"picture written to {path}: {pixels} x {height} px")
