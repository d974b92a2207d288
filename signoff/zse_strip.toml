include = "signoff/zse_strip.limits.toml"
design = "designs/zse_strip.json"

[files]
synth = "build/zse_strip/synth/zse_strip.v"
def = "build/zse_strip/place/zse_strip.def"

[[mode]]
name = "func"
sdc = ["constraints/zse_strip.func.sdc"]

[[mode]]
name = "shift"
sdc = ["constraints/zse_strip.shift.sdc"]

[power]
workload = "test=workload"

# Scan flops, chains and their enable are added by the layout flow
[[inserted]]
hold = { scan_en = 0 }
ports = ["scan_in*", "scan_out*"]
stage = "layout"
reason = "scan flops are swapped in and stitched after the floorplan"

# The top's frame-buffer and link SRAMs stand in the bench that tests the partition where it stands
[[macro]]
name = "sky130_sram_2kbyte_1rw1r_32x512_8"
