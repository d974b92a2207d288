import os
import re
import sys

import pya

# The routed DEF is read with the platform's layer map and the kit's cell
# layouts, so every instance takes its cell from the kit's GDS.
platform_dir = os.path.join(os.environ["FLOW_HOME"], "platforms", "sky130hd")
cell_gds = os.path.join(os.environ["PDK_ROOT"], "sky130A", "libs.ref", "sky130_fd_sc_hd", "gds", "sky130_fd_sc_hd.gds")


def fail(message):
    print(f"ERROR: {message}")
    sys.exit(1)


# READ
technology = pya.Technology()
technology.load(os.path.join(platform_dir, "sky130hd.lyt"))
options = technology.load_layout_options
lefdef = options.lefdef_config
lefdef.lef_files = [
    os.path.join(platform_dir, "lef", "sky130_fd_sc_hd.tlef"),
    os.path.join(platform_dir, "lef", "sky130_fd_sc_hd_merged.lef"),
]
lefdef.macro_layout_files = [cell_gds]
lefdef.macro_resolution_mode = 0
options.lefdef_config = lefdef

layout = pya.Layout()
layout.read(def_file, options)
top = layout.top_cell()
if top is None or top.name != "zse_strip":
    fail("the DEF gave no top cell zse_strip")

# Every cell below the top must be the kit's own layout, shape for shape,
# and not an abstract made from its LEF.
kit = pya.Layout()
kit.read(cell_gds)


def shape_count(source, cell):
    return sum(cell.shapes(index).size() for index in source.layer_indexes())


standard = sorted({layout.cell(index).name for index in top.called_cells()
                   if layout.cell(index).name.startswith("sky130_fd_sc_hd__")})
for name in standard:
    kit_cell = kit.cell(name)
    if kit_cell is None:
        fail(f"{name} has no layout in the kit")
    if shape_count(layout, layout.cell(name)) != shape_count(kit, kit_cell):
        fail(f"{name} differs from the kit's layout")

# PIN SHAPES
# The partition's own pins are copied from datatype 16 to the drawn metal,
# datatype 20, so that the top's wires and checks see metal under them.
copied = 0
for index in layout.layer_indexes():
    info = layout.get_info(index)
    if info.datatype != 16 or info.layer not in (68, 69, 70, 71):
        continue
    drawn = layout.layer(info.layer, 20)
    shapes = top.shapes(index)
    copied += shapes.size()
    top.shapes(drawn).insert(shapes)
print(f"pin shapes copied to drawn metal: {copied}")
if copied == 0:
    fail("no pin shape on met1 to met4")

# VIAS
# Every via that the DEF places on its nets must stand in the GDS. A tech
# LEF that is not found costs the signal vias with a warning alone.
with open(def_file) as handle:
    text = handle.read()
expected = {}
for section in ("SPECIALNETS", "NETS"):
    match = re.search(rf"^{section} \d+ ;(.*?)^END {section}", text, re.S | re.M)
    if match is None:
        fail(f"the DEF has no {section} section")
    for name, columns, rows in re.findall(r"\)\s+([A-Za-z]\w*)(?:\s+DO\s+(\d+)\s+BY\s+(\d+))?", match.group(1)):
        if name in ("NEW", "RECT", "MASK", "VIRTUAL"):
            continue
        expected[name] = expected.get(name, 0) + (int(columns) * int(rows) if columns else 1)
found = {}
for instance in top.each_inst():
    name = instance.cell.name
    if name.startswith("VIA_"):
        found[name[4:]] = found.get(name[4:], 0) + instance.cell_inst.size()
for name in sorted(expected):
    via = layout.cell("VIA_" + name)
    if via is None or via.is_empty():
        fail(f"via {name} has no layout")
if found != expected:
    wrong = sorted(name for name in set(found) | set(expected) if found.get(name) != expected.get(name))
    fail("via counts differ from the DEF: " + ", ".join(f"{name} {found.get(name, 0)} of {expected.get(name, 0)}" for name in wrong[:5]))
print(f"vias: {sum(found.values())} in {len(found)} kinds, as in the DEF")

# WRITE
# No time stamps, so that the same database gives the same file.
save = pya.SaveLayoutOptions()
save.format = "GDS2"
save.gds2_write_timestamps = False
layout.write(gds_file, save)
print(f"cells: {len(standard)} kit cells from its GDS, written to {gds_file}")
