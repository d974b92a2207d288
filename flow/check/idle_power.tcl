source [file join [file dirname [info script]] flat_load.tcl]
package require json

set limit_pct 15.0

# Standard-cell power in mW from the activity file given: the whole block
# less its macros, which are the six SRAMs.
proc cell_power {activity_file} {
    if {![file exists $activity_file]} { fail_check "$activity_file not found" }
    read_saif -scope zse_tb/dut $activity_file
    sta::redirect_string_begin
    report_power -format json -digits 6
    set groups [json::json2dict [sta::redirect_string_end]]
    foreach group {Total Macro} {
        if {![dict exists $groups $group total]} { fail_check "the power report has no $group total" }
    }
    set total [dict get $groups Total total]
    set macro [dict get $groups Macro total]
    puts [format "%s: total %.3f mW, macros %.3f mW" [file tail $activity_file] [expr {1e3 * $total}] [expr {1e3 * $macro}]]
    foreach group {Sequential Combinational Clock} {
        puts [format "  %-13s %.3f mW" $group [expr {1e3 * [dict get $groups $group total]}]]
    }
    return [expr {1e3 * ($total - $macro)}]
}

# Unannotated pins after the file is read. Ports, the partition and SRAM
# pins and unconnected outputs have no activity of their own, so only
# connected cell pins count.
proc unannotated_cell_pins {} {
    sta::redirect_string_begin
    report_activity_annotation -report_unannotated
    set text [sta::redirect_string_end]
    set count 0
    foreach line [split $text "\n"] {
        set name [string trim $line]
        if {![string match */* $name]} continue
        set pin [get_pins -quiet $name]
        if {[llength $pin] != 1} continue
        set net [get_nets -quiet -of_objects $pin]
        if {[llength $net] == 0 || $net eq "NULL"} continue
        set cell [get_cells -of_objects $pin]
        if {[get_property $cell is_hierarchical] || [get_property $cell is_macro]} continue
        if {[string match sky130_fd_sc_hd__tap* [get_property $cell ref_name]]} continue
        incr count
        if {$count <= 5} { puts "no activity on $name" }
    }
    return $count
}

set idle [cell_power $::env(IDLE_ACTIVITY)]
set idle_missing [unannotated_cell_pins]
set workload [cell_power $::env(WORKLOAD_ACTIVITY)]
set workload_missing [unannotated_cell_pins]
if {$idle_missing || $workload_missing} {
    fail_check "cell pins without activity: $idle_missing idle, $workload_missing workload"
}
if {$workload <= 0} { fail_check "no workload power" }

set share [expr {100.0 * $idle / $workload}]
puts [format "FIGURE idle_cell_power_mw_%s %.3f" $corner $idle]
puts [format "FIGURE workload_cell_power_mw_%s %.3f" $corner $workload]
puts [format "FIGURE idle_power_pct_%s %.2f" $corner $share]
if {$share > $limit_pct} {
    puts "idle power at $::env(CORNER_NAME) is over $limit_pct% of the workload's"
    puts FAIL
    exit 1
}
puts PASS
