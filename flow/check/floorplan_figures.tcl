source [file join [file dirname [info script]] .. settings.tcl]
set_thread_count $::env(THREADS)

set utilization_target 50.0
set utilization_tolerance 0.5
set channel_limit 30.0
set design $::env(DESIGN)
set compact [expr {[info exists ::env(COMPACT)] && $::env(COMPACT) eq "1"}]
set def_file $::env(DEF)
if {[info exists ::env(STRIP_LEF)]} { set strip_lef $::env(STRIP_LEF) }
set inputs [list $def_file $tech_lef $cell_lef]
if {$design eq "zse_top"} { lappend inputs $sram_lef $strip_lef }
foreach file $inputs {
    if {![file exists $file]} { puts "ERROR: $file not found"; puts FAIL; exit 1 }
}
foreach file [lrange $inputs 1 end] { read_lef $file }
read_def $def_file
set block [ord::get_db_block]
set dbu [$block getDbUnitsPerMicron]
proc micron {value} { expr {$value / double($::dbu)} }
puts "layout: $def_file"

set misses 0
if {$design eq "zse_strip"} {
    # UTILIZATION
    # Cells of the floorplan stage over the core, taps left out.
    set cell_area 0.0
    foreach inst [$block getInsts] {
        set master [$inst getMaster]
        if {[$master isBlock] || [$master getType] in {CORE_WELLTAP CORE_SPACER}} continue
        set cell_area [expr {$cell_area + [micron [$master getWidth]] * [micron [$master getHeight]]}]
    }
    set core [$block getCoreArea]
    set core_area [expr {[micron [$core dx]] * [micron [$core dy]]}]
    if {$cell_area == 0 || $core_area == 0} { puts "ERROR: no cells or no core"; puts FAIL; exit 1 }
    set utilization [expr {100.0 * $cell_area / $core_area}]
    puts [format "cells %.0f um2, core %.2f x %.2f um" $cell_area [micron [$core dx]] [micron [$core dy]]]
    puts [format "FIGURE partition_utilization_pct %.2f" $utilization]
    if {abs($utilization - $utilization_target) > $utilization_tolerance} {
        puts "utilization is not $utilization_target +- $utilization_tolerance%"
        incr misses
    }
} else {
    # CHANNELS
    # The partitions stand in one row. Each channel is the gap between the
    # facing edges of two neighbours.
    set partitions {}
    foreach inst [$block getInsts] {
        if {[[$inst getMaster] getName] ne "zse_strip"} continue
        set box [$inst getBBox]
        lappend partitions [list [micron [$box xMin]] [micron [$box yMin]] [micron [$box xMax]] [micron [$box yMax]] [$inst getName]]
    }
    if {[llength $partitions] != 4} { puts "ERROR: [llength $partitions] partitions, expected 4"; puts FAIL; exit 1 }
    set partitions [lsort -real -index 0 $partitions]
    set widest 0.0
    foreach left [lrange $partitions 0 end-1] right [lrange $partitions 1 end] {
        lassign $left x1 y1 x2 y2 left_name
        lassign $right u1 v1 u2 v2 right_name
        set channel [expr {$u1 - $x2}]
        set overlap [expr {min($y2, $v2) - max($y1, $v1)}]
        puts [format "channel %s to %s: %.2f um wide, %.2f um long" $left_name $right_name $channel $overlap]
        if {$channel <= 0 || $overlap <= 0} {
            puts "$left_name and $right_name do not face each other across a channel"
            incr misses
        }
        set widest [expr {max($widest, $channel)}]
    }
    puts [format "FIGURE partition_channel_um %.2f" $widest]
    if {$widest > $channel_limit} {
        puts "a channel is wider than $channel_limit um"
        incr misses
    }

    # UTILIZATION OF THE COMPACT TOP
    # Cells and macros over the core. The top's cells stand in the rows
    # left between the macros, which must hold them at the placement
    # density. Taps, fill, decap and antenna diodes are left out.
    if {$compact} {
        set cell_area 0.0
        set macro_area 0.0
        foreach inst [$block getInsts] {
            set master [$inst getMaster]
            set area [expr {[micron [$master getWidth]] * [micron [$master getHeight]]}]
            if {[$master isBlock]} {
                set macro_area [expr {$macro_area + $area}]
                continue
            }
            if {[$master getType] in {CORE_WELLTAP CORE_SPACER CORE_ANTENNACELL}} continue
            if {[string match *decap* [$master getName]] || [string match *diode* [$master getName]]} continue
            set cell_area [expr {$cell_area + $area}]
        }
        set row_area 0.0
        foreach row [$block getRows] {
            set box [$row getBBox]
            set row_area [expr {$row_area + [micron [$box dx]] * [micron [$box dy]]}]
        }
        set core [$block getCoreArea]
        set core_area [expr {[micron [$core dx]] * [micron [$core dy]]}]
        if {$cell_area == 0 || $row_area == 0} { puts "ERROR: no cells or no rows"; puts FAIL; exit 1 }
        set utilization [expr {100.0 * ($cell_area + $macro_area) / $core_area}]
        set row_utilization [expr {100.0 * $cell_area / $row_area}]
        puts [format "cells %.0f um2, macros %.0f um2, rows %.0f um2, core %.2f x %.2f um" \
            $cell_area $macro_area $row_area [micron [$core dx]] [micron [$core dy]]]
        puts [format "FIGURE top_core_utilization_pct %.2f" $utilization]
        puts [format "FIGURE top_row_utilization_pct %.2f" $row_utilization]
        if {$row_utilization > 100.0 * $place_density} {
            puts [format "the cells fill more of the rows than the placement density of %.0f%%" [expr {100.0 * $place_density}]]
            incr misses
        }
    }
}

if {$misses} {
    puts FAIL
    exit 1
}
puts PASS
