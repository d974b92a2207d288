import sys

import pya

# Outline and pin shapes of the top's GDS as plain lines, for the read-back
# of its abstract: "boundary X1 Y1 X2 Y2" and "pin NAME LAYER X1 Y1 X2 Y2"
# in microns. A pin shape without a label is named "-".
metals = {68: "met1", 69: "met2", 70: "met3", 71: "met4", 72: "met5"}
pin_datatype = 16
label_datatype = 5
boundary_layer = (235, 4)


def fail(message):
    print(f"ERROR: {message}")
    sys.exit(1)


layout = pya.Layout()
layout.read(gds_file)
top = layout.top_cell()
if top is None or top.name != "zse_top":
    fail(f"{gds_file} has no top cell zse_top")
scale = layout.dbu

lines = []
index = layout.find_layer(*boundary_layer)
if index is None or top.shapes(index).is_empty():
    fail("no boundary shape in the top cell")
box = top.bbox_per_layer(index)
lines.append(f"boundary {box.left * scale:.3f} {box.bottom * scale:.3f} {box.right * scale:.3f} {box.top * scale:.3f}")

shapes = 0
for layer, name in metals.items():
    pins = layout.find_layer(layer, pin_datatype)
    if pins is None:
        continue
    labels = []
    texts = layout.find_layer(layer, label_datatype)
    if texts is not None:
        for shape in top.shapes(texts).each():
            if shape.is_text():
                labels.append((shape.text_string, shape.text_pos))
    for shape in top.shapes(pins).each():
        pin = shape.bbox()
        named = [text for text, point in labels if pin.contains(point)]
        if len(set(named)) > 1:
            fail(f"pin shape {pin} on {name} carries the labels {sorted(set(named))}")
        label = named[0] if named else "-"
        lines.append(f"pin {label} {name} {pin.left * scale:.3f} {pin.bottom * scale:.3f} {pin.right * scale:.3f} {pin.top * scale:.3f}")
        shapes += 1
if shapes == 0:
    fail("no pin shape in the top cell")

with open(out_file, "w") as handle:
    handle.write("\n".join(lines) + "\n")
print(f"GDS pins: {shapes} shapes, outline {box.width() * scale:.3f} x {box.height() * scale:.3f} um")
