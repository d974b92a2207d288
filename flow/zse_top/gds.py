import os
import sys

import pya

# The routed DEF takes each cell's layout from its GDS: the kit's cells, the
# SRAM macro and the partition. No cell may fall back to its LEF.
platform_dir = os.path.join(os.environ["FLOW_HOME"], "platforms", "sky130hd")
kit_dir = os.path.join(os.environ["PDK_ROOT"], "sky130A", "libs.ref")
cell_gds = os.path.join(kit_dir, "sky130_fd_sc_hd", "gds", "sky130_fd_sc_hd.gds")
sram_master = "sky130_sram_2kbyte_1rw1r_32x512_8"
sram_gds = os.path.join(kit_dir, "sky130_sram_macros", "gds", sram_master + ".gds")


def fail(message):
    print(f"ERROR: {message}")
    sys.exit(1)


# The reader takes relative LEF paths from the DEF's folder, so every
# input is made absolute first.
def_file, sram_lef, strip_lef, strip_gds = (os.path.abspath(path) for path in (def_file, sram_lef, strip_lef, strip_gds))
for path in (def_file, sram_lef, strip_lef, strip_gds, cell_gds, sram_gds):
    if not os.path.exists(path):
        fail(f"{path} not found")

# READ
technology = pya.Technology()
technology.load(os.path.join(platform_dir, "sky130hd.lyt"))
options = technology.load_layout_options
lefdef = options.lefdef_config
lefdef.lef_files = [
    os.path.join(platform_dir, "lef", "sky130_fd_sc_hd.tlef"),
    os.path.join(platform_dir, "lef", "sky130_fd_sc_hd_merged.lef"),
    sram_lef,
    strip_lef,
]
lefdef.macro_layout_files = [cell_gds, sram_gds, strip_gds]
lefdef.macro_resolution_mode = 2
options.lefdef_config = lefdef

layout = pya.Layout()
layout.read(def_file, options)
top = layout.top_cell()
if top is None or top.name != "zse_top":
    fail("the DEF gave no top cell zse_top")

# Every macro and kit cell must come from a GDS, which brings its own
# sub-cells. A cell named like a LEF macro but empty is a fallback.
called = {layout.cell(index).name for index in top.called_cells()}
for name in [sram_master, "zse_strip"]:
    if name not in called:
        fail(f"no instance of {name} in the layout")
    if layout.cell(name).bbox().empty():
        fail(f"{name} has no layout")
kit = pya.Layout()
kit.read(cell_gds)
kit_cells = {cell.name for cell in kit.each_cell()}

# The partition's GDS brings its own copies of the kit's cells, which come
# in renamed (NAME$1). Their instances are moved onto the kit's cell of the
# same name, so that each cell stands once.
merged = 0
for name in sorted(called):
    base = name.split("$")[0]
    if base == name or base not in kit_cells or layout.cell(base) is None:
        continue
    copy = layout.cell(name)
    if copy.bbox() != layout.cell(base).bbox():
        fail(f"{name} differs from the kit's {base}")
    for parent in list(copy.each_parent_inst()):
        parent.child_inst().cell_index = layout.cell(base).cell_index()
    if not copy.is_top():
        fail(f"{name} still has instances after the merge")
    layout.delete_cell(copy.cell_index())
    merged += 1
print(f"copies of kit cells merged: {merged}")
called = {layout.cell(index).name for index in top.called_cells()}
standard = sorted(name for name in called if name.startswith("sky130_fd_sc_hd__"))
missing = [name for name in standard if name not in kit_cells]
if missing:
    fail(f"cells without a layout in the kit: {' '.join(missing)}")

# PIN SHAPES
# The top's own pins are copied from datatype 16 to the drawn metal,
# datatype 20, so that checks see metal under them.
copied = 0
for index in layout.layer_indexes():
    info = layout.get_info(index)
    if info.datatype != 16 or info.layer not in (68, 69, 70, 71, 72):
        continue
    shapes = top.shapes(index)
    copied += shapes.size()
    top.shapes(layout.layer(info.layer, 20)).insert(shapes)
print(f"pin shapes copied to drawn metal: {copied}")
if copied == 0:
    fail("no pin shape in the top cell")

# Every routing layer must hold wires in the top cell itself, and every
# via layer must hold cuts.
for name, layer, datatype in [("met1", 68, 20), ("met2", 69, 20), ("met3", 70, 20), ("met4", 71, 20), ("met5", 72, 20)]:
    index = layout.find_layer(layer, datatype)
    if index is None or top.shapes(index).is_empty():
        fail(f"no {name} wires in the top cell")
for name, layer, datatype in [("via", 68, 44), ("via2", 69, 44), ("via3", 70, 44), ("via4", 71, 44)]:
    index = layout.find_layer(layer, datatype)
    if index is None or pya.RecursiveShapeIterator(layout, top, index).at_end():
        fail(f"no {name} cuts in the layout")

# WRITE
# No time stamps, so that the same database gives the same file.
save = pya.SaveLayoutOptions()
save.format = "GDS2"
save.gds2_write_timestamps = False
layout.write(gds_file, save)
print(f"GDS written to {gds_file}: {len(standard)} kinds of kit cell, {sram_master}, zse_strip")
