# zse_strip: one strip partition, hardened and placed four times at the top
kind = "block"
kit = "sky130hd"
cells = 34000                  # ceiling: twice the planned 17,000

[limits]
ir_drop_pct = 1.5              # this level's share of the 3% per rail

[routing]
top_layer = "met4"
top_supply_layer = "met4"

[[timing.clock]]
name = "*"
modes = ["func"]
period_ns = 13.333             # 75 MHz core clock
uncertainty_ns = [0.05, 0.4]

[[timing.clock]]
name = "*"
modes = ["shift"]
period_ns = 50.0               # 20 MHz scan shift
uncertainty_ns = [0.05, 0.4]

# OUTLINE AT RTL FREEZE
[[goal]]
figure = "die_area_um2"
max = 417000                   # 532.22 x 783.36 um: the frozen netlist at 50% utilization
