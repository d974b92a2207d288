include = "signoff/zse_strip_83.limits.toml"
design = "designs/zse_strip_83.json"

# PORT BUDGETS
# Each counts from the mean clock arrival at the partition's registers.
# The grade's cut of 1.333 ns falls on the top's side of every crossing
# but the matrix inputs, as the specification's Release 3.0 derives.
[[timing.port]]
name = ["mtx_hit*", "mtx_count*", "mtx_valid"]
modes = ["func"]
input_ns = [0.1, 7.0]

[[timing.port]]
name = ["rst_n", "strip_id*", "frame_*", "fb_rd_data*", "out_grant"]
modes = ["func"]
input_ns = [-0.3, 6.667]

[[timing.port]]
name = ["credit_return", "busy", "fb_rd_en", "fb_rd_addr*", "fb_wr_*", "out_data*", "out_valid", "out_last", "out_burst_*"]
modes = ["func"]
output_ns = [-0.5, 6.667]

[[timing.port]]
name = ["scan_in*"]
input_ns = [-0.3, 4.0]          # against the falling edge

[[timing.port]]
name = ["scan_out*"]
modes = ["shift"]
output_ns = [-0.5, 22.2]

[[timing.port]]
name = ["*"]
modes = ["shift"]
input_ns = [0.5, 10.0]
output_ns = [0.0, 10.0]

[[timing.port]]
name = ["*"]
driver = "sky130_fd_sc_hd__buf_4"
load_ff = 20

[files]
synth = "build/grade83/zse_strip/synth/zse_strip.v"
def = "build/grade83/zse_strip/final/zse_strip.def"
gds = "build/grade83/zse_strip/final/zse_strip.gds"

[[mode]]
name = "func"
sdc = ["constraints/zse_strip_83.func.sdc"]

[[mode]]
name = "shift"
sdc = ["constraints/zse_strip_83.shift.sdc"]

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

[[allow]]
what = "latch"
names = ["g_scan*.u_lockup.u_latch"]
reason = "each scan chain ends in a lock-up latch at the level boundary, so that the next level's first flop holds on its own clock"
