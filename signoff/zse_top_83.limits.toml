# zse_top_83: the compact top at the 83.33 MHz speed grade, around four zse_strip_83 partitions
kind = "block"
kit = "sky130hd"
cells = 22000                  # ceiling: twice the planned 11,000 of the top's own logic

[limits]
ir_drop_pct = 1.5              # this level's share of the 3% per rail

[routing]
top_layer = "met5"
top_supply_layer = "met5"

[power]
macro_mw.sky130_sram_2kbyte_1rw1r_32x512_8 = 5.0

# CLOCKS
[[timing.clock]]
name = "clk_axi"               # clk divided by two
modes = ["func"]
period_ns = 24.0
uncertainty_ns = [0.05, 0.4]

[[timing.clock]]
name = "s_axi_aclk"            # clk_axi forwarded on its port
modes = ["func"]
period_ns = 24.0
uncertainty_ns = [0.05, 0.4]

[[timing.clock]]
name = "*"
modes = ["func"]
period_ns = 12.0               # 83.33 MHz core clock
uncertainty_ns = [0.05, 0.4]

[[timing.clock]]
name = "*"
modes = ["shift"]
period_ns = 50.0               # 20 MHz scan shift
uncertainty_ns = [0.05, 0.4]

# PORTS IN FUNCTIONAL MODE
# The external delays keep their 75 MHz values, since the logic and wires beyond the ports are unchanged
[[timing.port]]
name = ["mtx_hit*", "mtx_count*", "mtx_valid*"]
modes = ["func"]
input_ns = [0.5, 6.0]

[[timing.port]]
name = ["mtx_read", "mtx_row*", "mtx_group*"]
modes = ["func"]
output_ns = [0.0, 6.0]

[[timing.port]]
name = ["frame_trigger"]
modes = ["func"]
input_ns = [0.5, 7.0]

[[timing.port]]
name = ["link_*"]
modes = ["func"]
input_ns = [0.5, 5.3]
output_ns = [0.0, 5.3]

[[timing.port]]
name = ["s_axi_*"]
modes = ["func"]
input_ns = [0.5, 12.0]
output_ns = [0.0, 12.0]

# PORTS IN SCAN SHIFT
[[timing.port]]
name = ["*"]
modes = ["shift"]
input_ns = [0.5, 10.0]
output_ns = [0.0, 10.0]

# DRIVERS AND LOADS
[[timing.port]]
name = ["*"]
driver = "sky130_fd_sc_hd__buf_4"
load_ff = 20

# THROUGHPUT
[[goal]]
figure = "bench_link_mbps"     # FIGURE link_mbps of the workload run, with the bench's clock at 12.0 ns
min = 5067                     # 95% of 64 bits at 83.33 MHz

[[goal]]
figure = "bench_moderate_mbps" # FIGURE moderate_mbps: about 0.3 payload words per group per strip
min = 5067                     # the link must still run full where four strips only just saturate it

# OUTLINE
[[goal]]
figure = "die_area_um2"
max = 4600000                  # the compact outline of release 2.0
