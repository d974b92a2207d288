source [file join [file dirname [info script]] corners.tcl]
source [file join [file dirname [info script]] .. eco.tcl]

# PARASITICS AND CONSTRAINTS
set ::clock_tree_built 1
eco_extract routed
read_constraints $::env(SDC_FILE)
set_propagated_clock [all_clocks]
eco_figures before

# REPAIR
eco_snapshot
global_route -start_incremental
eco_repair {repair_design -slew_margin $::env(ECO_SLEW_MARGIN) -cap_margin $::env(ECO_CAP_MARGIN)}
set changed [eco_changes]

# LEGALISE AND ROUTE
if {[llength $changed]} {
    remove_fillers
    set_placement_padding -masters $tie_master -left 1 -right 1
    eco_legalise $changed
    eco_reroute [lindex $strip_layers 0] [lindex $strip_layers 1]
    eco_fill
    check_placement
    eco_extract eco
    read_constraints $::env(SDC_FILE)
    set_propagated_clock [all_clocks]
} else {
    global_route -end_incremental
}
eco_figures after

# CHECKS
eco_route_checks
check_supplies 1
check_constrained
source [file join [file dirname [info script]] report.tcl]

write_stage
write_verilog $output_dir/$design.v
