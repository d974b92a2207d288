source [file join [file dirname [info script]] corners.tcl]

# Routing reports list one entry for each fault, each opened by a line
# "violation type". An entry that cannot be read fails the stage.
proc report_entries {file} {
    if {![file exists $file]} { stage_fail "$file was not written" }
    set handle [open $file]
    set text [read $handle]
    close $handle
    set count [regexp -all -line {^violation type: } $text]
    if {$count == 0 && [string trim $text] ne ""} { stage_fail "$file could not be read" }
    return $count
}

# The reference register of the port budgets is chosen as the
# constraints are read, so the wires are estimated first.
estimate_parasitics -placement
set ::clock_tree_built 1
read_constraints $::env(SDC_FILE)
set_propagated_clock [all_clocks]

# GLOBAL ROUTE
# Signals and the clock stay on met1 to met4, below the top's met5.
set bottom_layer [lindex $strip_layers 0]
set top_layer [lindex $strip_layers 1]
set_routing_layers -signal $bottom_layer-$top_layer -clock $clock_bottom_layer-$top_layer
set_global_routing_layer_adjustment $bottom_layer-$top_layer 0.2
set_placement_padding -masters $tie_master -left 1 -right 1
# Global routing stops the stage where tracks run out. Its report lists
# the gcell edges over their adjusted capacity and is written only when
# there is one.
proc congested_edges {} {
    set file $::output_dir/congestion.rpt
    if {![file exists $file]} { return 0 }
    return [report_entries $file]
}
file delete $output_dir/congestion.rpt
global_route -congestion_iterations 100 -congestion_report_file $output_dir/congestion.rpt -verbose
puts "overflow: [congested_edges] gcell edges over their adjusted capacity after global route"
estimate_parasitics -global_routing
report_worst_slack -max -digits 3
report_worst_slack -min -digits 3

# REPAIR AT GLOBAL ROUTE
# Routed wires replace the placement estimates. Setup and hold are
# repaired again where they changed, and the routes follow the cells.
global_route -start_incremental
repair_design -slew_margin $::env(SLEW_MARGIN) -cap_margin $::env(CAP_MARGIN)
repair_timing -setup
repair_timing -hold -hold_margin $::env(HOLD_SLACK_MARGIN)
detailed_placement
file delete $output_dir/congestion.rpt
global_route -end_incremental
puts "overflow: [congested_edges] gcell edges over their adjusted capacity after repair"
estimate_parasitics -global_routing

# ANTENNAS
# Diodes are placed with a 30% margin below the ratio limits, since the
# detailed routes run longer than the global ones.
set diode_master sky130_fd_sc_hd__diode_2
repair_antennas $diode_master -iterations 5 -ratio_margin 30
check_placement

# DETAILED ROUTE
detailed_route -output_drc $output_dir/route_drc.rpt \
    -bottom_routing_layer $bottom_layer -top_routing_layer $top_layer -verbose 1

# FILL
# Decap cells take every gap of three sites and more, plain fill the rest.
filler_placement {
    sky130_fd_sc_hd__decap_12 sky130_fd_sc_hd__decap_8 sky130_fd_sc_hd__decap_6
    sky130_fd_sc_hd__decap_4 sky130_fd_sc_hd__decap_3
    sky130_fd_sc_hd__fill_2 sky130_fd_sc_hd__fill_1
}
global_connect
check_placement

# ROUTING CHECKS
drt::check_drc -output_file $output_dir/drc.rpt
set violations [report_entries $output_dir/drc.rpt]
set antennas [check_antennas -report_file $output_dir/antenna.rpt]
puts "drc: $violations violations by the router's checker"
puts "antenna: $antennas violations"
check_supplies 1
check_constrained
source [file join [file dirname [info script]] report.tcl]

write_stage
write_verilog $output_dir/$design.v
if {$violations || $antennas} { stage_fail "routing is not clean" }
