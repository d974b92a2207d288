set ::clock_tree_built 1
source [file join [file dirname [info script]] corners.tcl]

# PARASITICS
# One SPEF for each corner from the kit's rules, extracted as sign-off
# does: maximum wires for the slow corner, nominal for the typical one and
# minimum for the fast one.
extract_wires $design {ss max tt nom ff min}
reread_constraints

# TIMING
# Limits are reported with the test mode input's case analysis lifted, as
# sign-off counts its nets too.
report_slacks
unset_case_analysis [get_ports scan_mode]
report_check_types -max_slew -max_capacitance -max_fanout -violators -digits 3
reread_constraints
report_clock_skew -digits 3

# H-TREE TAPS
set partitions {}
foreach inst [$block getInsts] {
    if {[[$inst getMaster] getName] eq "zse_strip"} { lappend partitions $inst }
}
set partitions [lsort -command {apply {{a b} {expr {[[$a getBBox] xMin] - [[$b getBBox] xMin]}}}} $partitions]
report_taps $partitions $output_dir/taps.txt

# INSERTION AND SKEW
# Over every register and SRAM clock pin of the block. A partition's
# registers are counted from its tap by the shortest and longest clock
# tree path of its view.
set summary [open $output_dir/insertion.txt w]
foreach corner {ss ff} liberty [list $::env(STRIP_VIEW_SS) $::env(STRIP_VIEW_FF)] {
    set arrivals {}
    set top_arrivals {}
    set pins {}
    foreach pin [all_registers -clock_pins] {
        set master [get_property [get_property $pin instance] ref_name]
        if {$master eq "zse_strip" || [string match *dlclkp* $master]} continue
        lappend pins [get_full_name $pin]
    }
    foreach sram [get_cells -filter "ref_name == $sram_master"] {
        lappend pins [get_full_name $sram]/clk0 [get_full_name $sram]/clk1
    }
    foreach pin [lsort -unique $pins] {
        set arrival [clock_arrival $pin $corner]
        lappend arrivals $arrival
        lappend top_arrivals $arrival
    }
    foreach partition $partitions {
        set pin [get_pins [$partition getName]/clk]
        set tap [clock_arrival [get_full_name $pin] $corner]
        set slew [get_property $pin slew_max]
        lappend arrivals [expr {$tap + [view_tree_path $liberty min_clock_tree_path $slew]}]
        lappend arrivals [expr {$tap + [view_tree_path $liberty max_clock_tree_path $slew]}]
    }
    set low [tcl::mathfunc::min {*}$arrivals]
    set high [tcl::mathfunc::max {*}$arrivals]
    set line [format "insertion %s %.3f to %.3f ns, skew %.3f ns, top registers and SRAMs %.3f to %.3f ns" $corner \
        $low $high [expr {$high - $low}] [tcl::mathfunc::min {*}$top_arrivals] [tcl::mathfunc::max {*}$top_arrivals]]
    puts $line
    puts $summary $line
}
close $summary

# HOLD BUFFERS
# Cells that hold repair added, against the area of every cell but fill.
set hold_area 0.0
set cell_area 0.0
set hold_cells 0
foreach inst [$block getInsts] {
    set master [$inst getMaster]
    if {[$master isBlock] || [regexp {__(fill|decap)_[0-9]+$} [$master getName]]} continue
    set area [expr {[$master getWidth] * [$master getHeight] / double($dbu * $dbu)}]
    set cell_area [expr {$cell_area + $area}]
    if {[string match hold* [$inst getName]]} {
        set hold_area [expr {$hold_area + $area}]
        incr hold_cells
    }
}
puts [format "hold buffers: %d cells, %.0f um2, %.2f%% of %.0f um2 of cells" $hold_cells $hold_area \
    [expr {100.0 * $hold_area / $cell_area}] $cell_area]

# FINAL VIEWS
# Fill and decap cells carry no logic and stay out of the netlist.
set physical_only {}
foreach library [$db getLibs] {
    foreach master [$library getMasters] {
        if {[regexp {^sky130_fd_sc_hd__(fill|decap)_[0-9]+$} [$master getName]]} { lappend physical_only [$master getName] }
    }
}
write_verilog -remove_cells $physical_only $output_dir/$design.v
write_sdc $output_dir/$design.sdc
write_stage
