source [file join [file dirname [info script]] load.tcl]
source [file join [file dirname [info script]] scan_stitch.tcl]

# GLOBAL PLACEMENT
set latches [lockup_latches $block 8]
set_placement_padding -masters $tie_master -left 1 -right 1
global_placement -timing_driven -density $place_density

# SCAN CHAINS
stitch_chains $block $latches $output_dir/scan_chains.txt
global_connect

# CHECKS
estimate_parasitics -placement
report_worst_slack -max -digits 3
report_tns -max -digits 3
check_supplies 0
check_macros
check_constrained

write_stage
write_verilog $output_dir/$design.v
