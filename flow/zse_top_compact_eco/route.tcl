source [file join [file dirname [info script]] .. load.tcl]

# The router's report lists one fault for each entry opened by a line
# "violation type"; it is not written when there is none.
proc report_entries_or_zero {file} {
    if {![file exists $file]} { return 0 }
    set handle [open $file]
    set text [read $handle]
    close $handle
    set count [regexp -all -line {^violation type: } $text]
    if {$count == 0 && [string trim $text] ne ""} { stage_fail "$file could not be read" }
    return $count
}

# CHANGED NETS
# Only the nets that the mapping touched lose their wires and are routed
# again, on met1 to met4. Every other net is kept from the router, so that
# its wires stay, and the met5 and via4 layers with them.
set changed {}
set file [open $::env(CHANGED_NETS)]
foreach name [split [string trim [read $file]] "\n"] { dict set changed $name 1 }
close $file

set held 0
foreach net [$block getNets] {
    if {[$net isSpecial] || [$net getSigType] in {POWER GROUND}} continue
    if {[dict exists $changed [$net getName]]} {
        $net setDoNotTouch 0
    } else {
        $net setDoNotTouch 1
        incr held
    }
}
puts "route: [dict size $changed] nets to route, $held held"

# The design keeps its layers, since the router routes anew a net with
# wire above the design's top layer. The changed nets alone are held to
# met1 to met4.
lassign $top_layers bottom_layer top_layer
set_routing_layers -signal $bottom_layer-$top_layer -clock $clock_bottom_layer-$top_layer
set_net_routing -layers met1-met4 [get_nets [dict keys $changed]]
set_global_routing_layer_adjustment met1 0.5
set_global_routing_layer_adjustment met2 0.4
set_global_routing_layer_adjustment met3 0.2
set_global_routing_layer_adjustment met4-met5 0.15
global_route -start_incremental
dict for {name -} $changed {
    set net [$block findNet $name]
    if {$net eq "NULL"} { stage_fail "net $name is gone" }
    set wire [$net getWire]
    if {$wire ne "NULL"} { odb::dbWire_destroy $wire }
}
global_route -end_incremental -allow_congestion

# The router moves sound wires to make way, even of nets kept from it.
# The held nets whose pins lie in the changed nets' area, 20 um around,
# are named as the nets that give way last: without them one held net
# lost a jog (r26). Antennas on the new wires are mended by the router's
# metal bridges alone, so that no diode is added.
set margin [expr {round(20 * $dbu)}]
set area {}
dict for {name -} $changed {
    set box [[$block findNet $name] getTermBBox]
    if {$box eq "NULL"} continue
    set edges [list [$box xMin] [$box yMin] [$box xMax] [$box yMax]]
    if {$area eq ""} { set area $edges; continue }
    set area [list [expr {min([lindex $area 0], [lindex $edges 0])}] [expr {min([lindex $area 1], [lindex $edges 1])}] \
                   [expr {max([lindex $area 2], [lindex $edges 2])}] [expr {max([lindex $area 3], [lindex $edges 3])}]]
}
lassign $area x1 y1 x2 y2
set near {}
foreach net [$block getNets] {
    if {[$net isSpecial] || [$net getSigType] in {POWER GROUND} || [dict exists $changed [$net getName]]} continue
    set box [$net getTermBBox]
    if {$box eq "NULL"} continue
    if {[$box xMax] < $x1 - $margin || [$box xMin] > $x2 + $margin || [$box yMax] < $y1 - $margin || [$box yMin] > $y2 + $margin} continue
    lappend near [$net getName]
}
puts "route: [llength $near] held nets in the changed nets' area give way last"
detailed_route -output_drc $output_dir/route_drc.rpt -no_timing -bridge_antennas -verbose 1 -first_nets $near

# RESULT
set faults [report_entries_or_zero $output_dir/route_drc.rpt]
puts "route: $faults faults of the router's checker"
puts "route: [check_antennas] antenna violations"
write_stage
write_verilog $output_dir/$design.v
