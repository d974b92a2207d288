set ::clock_tree_built 1
source [file join [file dirname [info script]] corners.tcl]
source [file join [file dirname [info script]] .. eco.tcl]

# PARASITICS AND CONSTRAINTS
eco_extract routed
reread_constraints
eco_figures before

# REPAIR
eco_snapshot
global_route -start_incremental
eco_repair {repair_limits $::env(ECO_SLEW_MARGIN)}
set changed [eco_changes]

# LEGALISE AND ROUTE
# Fill cells may stand in the tie cells' padding, which is cleared for the
# placement check, as in the route stage.
if {[llength $changed]} {
    remove_fillers
    set_placement_padding -masters $tie_master -left 1 -right 1
    eco_legalise $changed
    eco_reroute [lindex $top_layers 0] [lindex $top_layers 1]
    eco_fill
    set_placement_padding -masters $tie_master -left 0 -right 0
    check_placement
    eco_extract eco
    reread_constraints
} else {
    global_route -end_incremental
}
eco_figures after

# CHECKS
eco_route_checks
check_supplies 1
check_macros
check_constrained

write_stage
