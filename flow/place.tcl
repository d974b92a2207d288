source [file join [file dirname [info script]] load.tcl]

# LEGALIZE
# Scan buffers beside SRAM pin registers stay where legalization puts them,
# so that later moves for wire length cannot pull them away.
set_placement_padding -masters $tie_master -left 1 -right 1
detailed_placement
foreach inst [$block getInsts] {
    if {[string match *__scan_buffer [$inst getName]]} { $inst setPlacementStatus FIRM }
}
estimate_parasitics -placement

# REPAIR
# Long paths that repair cannot close are fixed in the RTL, not here.
repair_design
detailed_placement
estimate_parasitics -placement
repair_timing -setup
detailed_placement
improve_placement
detailed_placement
check_placement
estimate_parasitics -placement

# REPORTS
set report_file $output_dir/timing.rpt
report_worst_slack -max -digits 3
report_tns -max -digits 3
report_worst_slack -max -digits 3 > $report_file
report_tns -max -digits 3 >> $report_file
report_checks -path_delay max -group_path_count 20 -endpoint_path_count 1 -fields {fanout cap slew} -digits 3 >> $report_file
report_check_types -max_slew -max_capacitance -max_fanout -violators >> $report_file

# Register-to-register paths, the ones that the RTL must fix if they fail,
# with their logic depth and the unit of their endpoint.
set paths [find_timing_paths -from [all_registers] -to [all_registers] -path_delay max \
    -group_path_count 10 -endpoint_path_count 1]
set summary [open $output_dir/register_paths.txt w]
foreach path $paths {
    set levels -1
    foreach point [get_property $path points] {
        if {[get_property [get_property $point pin] direction] eq "output"} { incr levels }
    }
    set start [get_full_name [get_property $path startpoint]]
    set end [get_full_name [get_property $path endpoint]]
    set unit [lindex [split $end .] 0]
    set line [format "%8.3f ns  %3d levels  %-12s %s -> %s" [get_property $path slack] $levels $unit $start $end]
    puts $summary $line
    puts "register path $line"
}
close $summary

# Slew at the SRAM address and mask pins, whose own 0.04 ns limit is
# taken out of the flow's view of the macro.
set worst_slew 0.0
set worst_pin ""
foreach sram [get_cells -quiet -filter "ref_name == $sram_master"] {
    foreach pin [get_pins -of_objects $sram -filter "direction == input"] {
        if {![regexp {/(addr0|addr1|wmask0)\[} [get_full_name $pin]]} continue
        set slew [get_property $pin slew_max]
        if {$slew > $worst_slew} {
            set worst_slew $slew
            set worst_pin [get_full_name $pin]
        }
    }
}
if {$worst_pin ne ""} {
    puts [format "SRAM address and mask pins: worst slew %.3f ns at %s" $worst_slew $worst_pin]
}
report_design_area

# CHECKS
check_supplies 1
check_macros
check_constrained

write_stage
write_verilog $output_dir/$design.v
