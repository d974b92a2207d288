source [file join [file dirname [info script]] .. settings.tcl]
set_thread_count $::env(THREADS)

set limit_pct 8.0
set design $::env(DESIGN)
set def_file $::env(DEF)
if {[info exists ::env(STRIP_LEF)]} { set strip_lef $::env(STRIP_LEF) }
foreach file [list $def_file $tech_lef $cell_lef] {
    if {![file exists $file]} { puts "ERROR: $file not found"; puts FAIL; exit 1 }
}

read_lef $tech_lef
read_lef $cell_lef
if {$design eq "zse_top"} {
    foreach file [list $sram_lef $strip_lef] {
        if {![file exists $file]} { puts "ERROR: $file not found"; puts FAIL; exit 1 }
        read_lef $file
    }
}
read_def $def_file
set block [ord::get_db_block]
set dbu [$block getDbUnitsPerMicron]

# HOLD CELLS
# Hold repair names its buffers hold1, hold2 and so on. Delay cells are
# barred from every other step of the flow, so any that stands in the
# layout was put there for hold as well.
set hold_pattern {^hold[0-9]+$}
set delay_pattern {^sky130_fd_sc_hd__(dlygate4sd|clkdlybuf4s|dlymetal6s)}

# Cell area counts the level's own standard cells. Macros, partitions, taps,
# fill, decap and antenna diodes are left out.
set cell_area 0.0
set cells 0
set named_area 0.0
set named 0
set delay_area 0.0
set delay 0
foreach inst [$block getInsts] {
    set master [$inst getMaster]
    if {[$master isBlock] || [$master getType] in {CORE_WELLTAP CORE_SPACER CORE_ANTENNACELL}} continue
    set master_name [$master getName]
    if {[string match *decap* $master_name] || [string match *diode* $master_name]} continue
    set area [expr {double([$master getWidth]) * [$master getHeight] / $dbu / $dbu}]
    set cell_area [expr {$cell_area + $area}]
    incr cells
    if {[regexp $hold_pattern [$inst getName]]} {
        set named_area [expr {$named_area + $area}]
        incr named
    } elseif {[regexp $delay_pattern $master_name]} {
        set delay_area [expr {$delay_area + $area}]
        incr delay
    }
}
if {$cells == 0} { puts "ERROR: no standard cells in $def_file"; puts FAIL; exit 1 }

set hold_area [expr {$named_area + $delay_area}]
set share [expr {100.0 * $hold_area / $cell_area}]
puts "layout: $def_file"
puts [format "cells: %d, %.0f um2" $cells $cell_area]
puts [format "hold buffers by name: %d, %.1f um2" $named $named_area]
puts [format "other delay cells: %d, %.1f um2" $delay $delay_area]
puts [format "FIGURE hold_area_pct_%s %.2f" $design $share]
if {$share >= $limit_pct} {
    puts "hold cells take $limit_pct% of the cell area or more"
    puts FAIL
    exit 1
}
puts PASS
