proc clock_arrival {corner pin} {
    with_output_to_variable text [list report_arrival -scene $corner -digits 4 $pin]
    if {![regexp {\(clk \^\) r ([-0-9.]+):([-0-9.]+)} $text -> early late]} {
        stage_fail "no clock arrival at [get_full_name $pin]"
    }
    return [list $early $late]
}

proc corner_slacks {corner side} {
    set worst inf
    set total 0.0
    set failing 0
    foreach path [find_timing_paths -scenes $corner -path_delay $side -group_path_count 100000 \
                      -endpoint_path_count 1 -slack_max 0.0] {
        set slack [get_property $path slack]
        set total [expr {$total + $slack}]
        incr failing
    }
    foreach path [find_timing_paths -scenes $corner -path_delay $side -group_path_count 1 -endpoint_path_count 1] {
        set worst [expr {min($worst, [get_property $path slack])}]
    }
    return [list $worst $total $failing]
}

# SLACK BY CORNER
set mode ""
if {[info exists ::env(SIGNOFF_MODE)]} { set mode "$::env(SIGNOFF_MODE) " }
set report_file $output_dir/timing.rpt
set summary [open $output_dir/summary.txt w]
foreach corner $corners {
    foreach side {max min} check {setup hold} {
        lassign [corner_slacks $corner $side] worst total failing
        set line [format "%s %s%s: worst %.3f ns, tns %.3f ns, %d failing endpoints" $check $mode $corner $worst $total $failing]
        puts $line
        puts $summary $line
    }
}
report_checks -path_delay max -group_path_count 10 -endpoint_path_count 1 -fields {fanout cap slew} -digits 3 > $report_file
report_checks -path_delay min -group_path_count 10 -endpoint_path_count 1 -fields {fanout cap slew} -digits 3 >> $report_file

# CLOCK TREE
report_clock_latency -digits 3 >> $report_file
report_clock_skew -digits 3 >> $report_file
report_clock_skew -hold -digits 3 >> $report_file

# Insertion counts from the clock pin, so it leaves out the H-tree tap
# arrival that the constraints put in front of it.
foreach corner $corners {
    set pin_arrival [lindex [clock_arrival $corner [get_ports clk]] 0]
    set early inf
    set late -inf
    foreach pin [all_registers -clock_pins] {
        lassign [clock_arrival $corner $pin] min max
        set early [expr {min($early, $min)}]
        set late [expr {max($late, $max)}]
    }
    set line [format "clock tree %s: insertion %.3f to %.3f ns from the clock pin, spread %.3f ns" $corner \
        [expr {$early - $pin_arrival}] [expr {$late - $pin_arrival}] [expr {$late - $early}]]
    puts $line
    puts $summary $line
}

# LIMITS
report_check_types -max_slew -max_capacitance -max_fanout -violators >> $report_file
set line [format "limits: %d slew, %d capacitance, %d fanout violations" \
    [sta::max_slew_violation_count] [sta::max_capacitance_violation_count] [sta::max_fanout_violation_count]]
puts $line
puts $summary $line

# AREA
# Hold repair names its buffers hold1, hold2 and so on.
set physical {sky130_fd_sc_hd__fill_* sky130_fd_sc_hd__decap_* sky130_fd_sc_hd__tapvpwrvgnd_*}
set cell_count 0
set cell_area 0.0
set tap_area 0.0
set hold_count 0
set hold_area 0.0
foreach inst [$block getInsts] {
    set master [$inst getMaster]
    set area [expr {[$master getWidth] * [$master getHeight] / double($dbu * $dbu)}]
    set name [$master getName]
    if {[string match $tap_master $name]} { set tap_area [expr {$tap_area + $area}] }
    set skip 0
    foreach pattern $physical { if {[string match $pattern $name]} { set skip 1 } }
    if {$skip} continue
    incr cell_count
    set cell_area [expr {$cell_area + $area}]
    if {[regexp {^hold[0-9]+$} [$inst getName]]} {
        incr hold_count
        set hold_area [expr {$hold_area + $area}]
    }
}
set core [$block getCoreArea]
set core_area [expr {[$core dx] * [$core dy] / double($dbu * $dbu)}]
set lines [list \
    [format "cells: %d, area %.0f um2, utilization %.1f%% with taps in a %.0f um2 core" \
        $cell_count $cell_area [expr {100.0 * ($cell_area + $tap_area) / $core_area}] $core_area] \
    [format "hold buffers: %d cells, %.0f um2, %.2f%% of cell area" \
        $hold_count $hold_area [expr {100.0 * $hold_area / $cell_area}]]]
foreach line $lines {
    puts $line
    puts $summary $line
}
close $summary
