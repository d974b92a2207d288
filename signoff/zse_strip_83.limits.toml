# zse_strip_83: the partition at the 83.33 MHz speed grade, placed four times in zse_top_83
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
period_ns = 12.0               # 83.33 MHz core clock
uncertainty_ns = [0.05, 0.4]

[[timing.clock]]
name = "*"
modes = ["shift"]
period_ns = 50.0               # 20 MHz scan shift
uncertainty_ns = [0.05, 0.4]

# OUTLINE
[[goal]]
figure = "die_area_um2"
max = 417000                   # the released partition's 532.22 x 783.36 um, so that the top's floorplan stays
