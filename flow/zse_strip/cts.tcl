source [file join [file dirname [info script]] corners.tcl]
read_constraints $::env(SDC_FILE)

# PORT BUFFERS
# Every port meets a buffer of its own, not logic, so that the top sees
# one known load and drive at each pin.
buffer_ports -inputs -outputs -buffer_cell sky130_fd_sc_hd__buf_2
set_placement_padding -masters $tie_master -left 1 -right 1
detailed_placement

# CLOCK TREE
# One tree from the clock pin at the centre reaches every flop and the
# eight lock-up latches. Small leaves (24 sinks within 80 um) keep the
# clock edges at the registers short and the tree's own skew near 0.1 ns.
# CTS_ARGS carries the router's own bound on skew.
set clock_buffers {sky130_fd_sc_hd__clkbuf_8 sky130_fd_sc_hd__clkbuf_16}
set tree_args [expr {[info exists ::env(CTS_ARGS)] ? $::env(CTS_ARGS) : {}}]
clock_tree_synthesis -buf_list $clock_buffers -root_buf sky130_fd_sc_hd__clkbuf_16 \
    -sink_clustering_size 24 -sink_clustering_max_diameter 80 {*}$tree_args
set_propagated_clock [all_clocks]

# Port budgets now follow the tree's mean arrival at the registers. The
# reference register is chosen as the constraints are read, so the wires
# are estimated first.
estimate_parasitics -placement
set ::clock_tree_built 1
read_constraints $::env(SDC_FILE)
set_propagated_clock [all_clocks]

# Every register and latch must hang on a buffer of the tree, not on the
# clock port itself.
set sinks 0
set loose 0
foreach pin [all_registers -clock_pins] {
    incr sinks
    set driver [get_pins -quiet -of_objects [get_nets -of_objects $pin] -filter "direction == output"]
    if {[llength $driver] == 0 || ![string match sky130_fd_sc_hd__clkbuf_* [get_property [get_property [lindex $driver 0] instance] ref_name]]} {
        incr loose
        if {$loose <= 10} { puts "no tree buffer drives [get_full_name $pin]" }
    }
}
if {$loose} { stage_fail "$loose of $sinks register clock pins are off the tree" }
puts "clock pins: $sinks registers and latches on the tree"

# REPAIR
# Setup is repaired at the slow corner and hold at both, with a small
# margin for the wires that routing adds.
repair_design -slew_margin $::env(SLEW_MARGIN) -cap_margin $::env(CAP_MARGIN)
repair_timing -setup
repair_timing -hold -hold_margin $::env(HOLD_SLACK_MARGIN)
set_placement_padding -masters $tie_master -left 1 -right 1
detailed_placement
check_placement
estimate_parasitics -placement

# REPORTS
source [file join [file dirname [info script]] report.tcl]

check_supplies 1
check_constrained
write_stage
