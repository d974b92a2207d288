set ::clock_tree_built 1
source [file join [file dirname [info script]] corners.tcl]
source [file join [file dirname [info script]] .. eco.tcl]

# PARASITICS AND CONSTRAINTS
extract_wires routed
reread_constraints
eco_figures before

# REPAIR, LEGALISE AND ROUTE
# A round repairs what fails, legalises the changed cells, routes their
# nets again and extracts the result. Wires that the new route makes longer
# than the repair assumed can leave slew to repair, so up to three rounds
# run while anything fails. Fill cells may stand in the tie cells' padding,
# which is cleared for the placement check, as in the route stage.
for {set round 1} {$round <= 3} {incr round} {
    eco_snapshot
    global_route -start_incremental
    eco_repair {repair_limits $::env(ECO_SLEW_MARGIN)}
    set changed [eco_changes]
    if {![llength $changed]} {
        global_route -end_incremental
        break
    }
    remove_fillers
    set_placement_padding -masters $tie_master -left 1 -right 1
    eco_legalise $changed
    eco_reroute [lindex $top_layers 0] [lindex $top_layers 1]
    eco_fill
    set_placement_padding -masters $tie_master -left 0 -right 0
    check_placement
    extract_wires eco
    reread_constraints
    eco_figures "round $round"
    if {!$::eco_limit_violations && $::eco_worst(setup) >= 0 && $::eco_worst(hold) >= $::env(ECO_HOLD_MARGIN)} break
}

# NETS LEFT OPEN
# An incremental global route drops the wires of a net that it finds
# without guides, such as one that an earlier stage routed again, even when
# this stage changes nothing. Such nets are routed again here, before the
# checks.
set open_nets {}
foreach net [$block getNets] {
    if {[$net isSpecial] || [$net getSigType] in {POWER GROUND}} continue
    if {[llength [$net getITerms]] + [llength [$net getBTerms]] < 2} continue
    if {[$net getWire] eq "NULL"} { lappend open_nets [$net getName] }
}
puts "eco open: [llength $open_nets] nets without wires [lrange $open_nets 0 4]"
if {[llength $open_nets]} {
    detailed_route -output_drc $output_dir/route_drc.rpt \
        -bottom_routing_layer [lindex $top_layers 0] -top_routing_layer [lindex $top_layers 1] -verbose 1
    extract_wires eco
    reread_constraints
    eco_figures "open nets"
}
eco_figures after

# CHECKS
eco_route_checks
check_supplies 1
check_macros
check_constrained

write_stage
