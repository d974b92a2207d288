set ::clock_tree_built 1
source [file join [file dirname [info script]] corners.tcl]

# A report of the router lists one entry for each fault, each opened by a
# line "violation type". An entry that cannot be read fails the stage.
proc report_entries {file} {
    if {![file exists $file]} { stage_fail "$file was not written" }
    set handle [open $file]
    set text [read $handle]
    close $handle
    set count [regexp -all -line {^violation type: } $text]
    if {$count == 0 && [string trim $text] ne ""} { stage_fail "$file could not be read" }
    return $count
}

# GLOBAL ROUTE
# The top routes on met1 to met5. The lower layers give up more of their
# capacity, since the cells' pins and the rails crowd them.
lassign $top_layers bottom_layer top_layer
set_routing_layers -signal $bottom_layer-$top_layer -clock $clock_bottom_layer-$top_layer
set_global_routing_layer_adjustment met1 0.5
set_global_routing_layer_adjustment met2 0.4
set_global_routing_layer_adjustment met3 0.2
set_global_routing_layer_adjustment met4-met5 0.15
set_placement_padding -masters $tie_master -left 1 -right 1

# Global routing stops the stage where tracks run out. Its report lists
# the gcell edges over their adjusted capacity and is written only when
# there is one, so a fresh file is asked for each time.
proc congested_edges {} {
    set file $::output_dir/congestion.rpt
    if {![file exists $file]} { return 0 }
    return [report_entries $file]
}
file delete $output_dir/congestion.rpt
global_route -congestion_iterations 100 -congestion_report_file $output_dir/congestion.rpt -verbose
puts "overflow: [congested_edges] gcell edges over their adjusted capacity after global route"
estimate_wires global_routing
reread_constraints
report_slacks

# REPAIR AT GLOBAL ROUTE
# Half of each slew limit is kept in hand, since the detailed routes and
# the antenna diodes add to it. With a fifth, a partition's output pin
# ended 3% over its limit once extracted.
global_route -start_incremental
repair_limits 50
repair_timing -setup
repair_timing -hold -hold_margin 0.05
repair_limits 50
detailed_placement
file delete $output_dir/congestion.rpt
global_route -end_incremental
puts "overflow: [congested_edges] gcell edges over their adjusted capacity after repair"
estimate_wires global_routing
reread_constraints
report_slacks

# ANTENNAS
# Diodes keep a 30% margin below the ratio limits, since the detailed
# routes run longer than the global ones.
repair_antennas sky130_fd_sc_hd__diode_2 -ratio_margin 30
check_placement

# DETAILED ROUTE
detailed_route -output_drc $output_dir/route_drc.rpt \
    -bottom_routing_layer $bottom_layer -top_routing_layer $top_layer -verbose 1

# REPAIR AFTER ROUTING
# The router's antenna cures and the detailed wires push a few edges past
# the slew limit (1.06 ns against 1.0 at ss once). Repair works on the
# extracted wires, and the router takes the nets that it touched again.
foreach {corner kind} {ss max ff min} {
    define_process_corner -ext_model_index 0 $kind
    extract_parasitics -ext_model_file [extraction_rules $kind]
    write_spef $output_dir/routed_$corner.spef
    read_spef -corner $corner $output_dir/routed_$corner.spef
}
reread_constraints
report_check_types -max_slew -max_capacitance -max_fanout -violators -digits 3
global_route -start_incremental
repair_limits 10
set_placement_padding -masters $tie_master -left 1 -right 1
detailed_placement
global_route -end_incremental
detailed_route -output_drc $output_dir/route_drc.rpt \
    -bottom_routing_layer $bottom_layer -top_routing_layer $top_layer -verbose 1

# FILL
# The channel rows were blocked to keep logic out of them. The row of the
# H-tree's tap buffers is filled, since a gap between two buffers breaks the
# n-well spacing rule. The other channel rows stay empty, because the top one
# shares its well with no row that holds a tap.
set buffer_rows {}
foreach inst [$block getInsts] {
    if {[string match htree_tap* [$inst getName]]} { lappend buffer_rows [[$inst getBBox] yMin] }
}
foreach blockage [$block getBlockages] {
    if {[$blockage isSoft]} continue
    if {[[$blockage getBBox] yMin] in $buffer_rows} { odb::dbBlockage_destroy $blockage }
}
filler_placement {
    sky130_fd_sc_hd__decap_12 sky130_fd_sc_hd__decap_8 sky130_fd_sc_hd__decap_6
    sky130_fd_sc_hd__decap_4 sky130_fd_sc_hd__decap_3
    sky130_fd_sc_hd__fill_2 sky130_fd_sc_hd__fill_1
}
global_connect

# Fill cells carry no poly, so they may stand in the tie cells' padding,
# which is cleared for the check.
set_placement_padding -masters $tie_master -left 0 -right 0
check_placement

# ROUTING CHECKS
drt::check_drc -output_file $output_dir/drc.rpt
set violations [report_entries $output_dir/drc.rpt]
set antennas [check_antennas -report_file $output_dir/antenna.rpt]
puts "drc: $violations violations by the router's checker"
puts "antenna: $antennas violations"
check_supplies 1
check_macros
check_constrained

write_stage
if {$violations || $antennas} { stage_fail "routing is not clean" }
