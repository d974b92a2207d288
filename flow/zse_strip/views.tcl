source [file join [file dirname [info script]] corners.tcl]

# Each corner's view is written in a session of its own, with only that
# corner's cells and wires loaded, and from the constraints in their
# partition-view form, which leaves the driver off the clock pin and the
# H-tree tap arrival out.
if {[llength $corners] != 1} { stage_fail "a view takes exactly one corner, not $corners" }
set corner [lindex $corners 0]
read_spef $::env(SPEF_DIR)/zse_strip_$corner.spef
set ::clock_tree_built 1
read_constraints $::env(SDC_FILE)
set_propagated_clock [all_clocks]

write_timing_model -library_name zse_strip_$corner -cell_name zse_strip $output_dir/zse_strip_$corner.lib

# Every port of the partition must stand in the view.
set handle [open $output_dir/zse_strip_$corner.lib]
set view [read $handle]
close $handle
set listed [dict create]
foreach {match name} [regexp -all -inline {pin\("([^"]+)"\)} $view] { dict set listed $name 1 }
set missing {}
foreach port [get_ports *] {
    if {![dict exists $listed [get_full_name $port]]} { lappend missing [get_full_name $port] }
}
if {[llength $missing]} { stage_fail "ports missing from the $corner view: [lrange $missing 0 9]" }
puts "view $corner: [llength [get_ports *]] ports"
