# Release 3.1: the compact top at 83.33 MHz with the repaired 2.1 function
include = ["signoff/zse_top_83.limits.toml", "signoff/zse_top_compact.sources.toml"]
design = "designs/zse_top_83.json"
patience = 3

[files]
synth = "build/grade83/eco/repairs/synth/zse_top.v"
def = "build/grade83/zse_top_compact/final/zse_top.def"
gds = "build/grade83/zse_top_compact/final/zse_top.gds"

[[mode]]
name = "func"
sdc = ["constraints/zse_top_83.func.sdc"]

[[mode]]
name = "shift"
sdc = ["constraints/zse_top_83.shift.sdc"]

# SRAM address and mask pins, each driven by its own clkinv_16 or tie cell
[[timing.macro_pin]]
name = ["u_fb_sram*.u_sram/addr0*", "u_fb_sram*.u_sram/addr1*", "u_fb_sram*.u_sram/wmask0*",
        "u_link_fifo.u_link_sram*.u_sram/addr0*", "u_link_fifo.u_link_sram*.u_sram/addr1*",
        "u_link_fifo.u_link_sram*.u_sram/wmask0*"]
reason = "the SRAM Liberty limits address and mask slew to 0.04 ns, the edge of its characterization, which no cell meets at ss; each switching pin has its own clkinv_16 and each constant pin its own tie cell beside it; the specification's 0.10 ns is held by an own check"

[power]
workload = "test=workload"

[[macro]]
name = "sky130_sram_2kbyte_1rw1r_32x512_8"

[[macro]]
name = "zse_strip"
lef = "build/grade83/zse_strip/views/zse_strip.lef"
gds = "build/grade83/zse_strip/views/zse_strip.gds"
lib = { slow = "build/grade83/zse_strip/views/zse_strip_ss.lib", typical = "build/grade83/zse_strip/views/zse_strip_tt.lib", fast = "build/grade83/zse_strip/views/zse_strip_ff.lib" }
report = "build/signoff/zse_strip_83/report.json"

# Scan flops, chains and their enables are added by the layout flow
[[inserted]]
hold = { scan_en = 0, scan_mode = 0, "g_scan*.u_lockup.u_latch/D" = 0 }
ports = ["scan_in*", "scan_out*"]
stage = "layout"
reason = "scan flops are swapped in and stitched after the floorplan; stitching moves the input of each top lock-up latch, which passes the chain into u_strip0, from scan_in to the last flop of the top's segment"

[[allow]]
what = "latch"
names = ["g_scan*.u_lockup.u_latch"]
reason = "each scan chain ends in a lock-up latch at the level boundary, so that the next level's first flop holds on its own clock"

# RESETS
[[crossing]]
scheme = "other"
from = ["rst_n", "s_axi_aresetn"]
modes = ["shift"]
reason = "in scan shift the synchronisers are bypassed by scan_mode and the tester holds both resets high"

[[crossing]]
scheme = "reset"
from = ["rst_n", "s_axi_aresetn"]
modes = ["func"]
reason = "both resets assert asynchronously and are synchronised in the clk domain, which clk_axi is gated from"

[[allow]]
what = "unread_input"
names = ["s_axi_awprot*", "s_axi_arprot*"]
reason = "the AXI4-Lite protection inputs are part of the port but not used, as the interface states"
