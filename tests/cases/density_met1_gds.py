"""Bad layout for the density check: a copy of a top's GDS with one met1
drawing box over the whole die, which leaves no met1 clear.

Run in KLayout: klayout -zz -rd input=GDS -rd output=GDS -r density_met1_gds.py
"""
import pya

layout = pya.Layout()
layout.read(input)  # noqa: F821 (set by -rd)
top = layout.top_cell()
met1 = layout.layer(68, 20)
top.shapes(met1).insert(top.bbox())
layout.write(output)  # noqa: F821 (set by -rd)
print(f"density_met1_gds: met1 box {top.bbox()} over {top.name}")
