source [file join [file dirname [info script]] .. settings.tcl]

set design $::env(DESIGN)
set compact [expr {[info exists ::env(COMPACT)] && $::env(COMPACT) eq "1"}]
foreach file [list $::env(DEF) $::env(FLOORPLAN_DEF)] {
    if {![file exists $file]} { puts "ERROR: $file not found"; exit 1 }
}
read_lef $tech_lef
read_lef $cell_lef
if {$design eq "zse_top"} {
    read_lef $sram_lef
    read_lef $strip_lef
}
read_def $::env(DEF)
set block [ord::get_db_block]
set dbu [$block getDbUnitsPerMicron]
set die [$block getDieArea]
set core [$block getCoreArea]
set misses 0
set macros {}
foreach inst [$block getInsts] {
    if {[[$inst getMaster] isBlock]} { lappend macros $inst }
}

proc micron {value} { expr {$value / double($::dbu)} }
source [file join [file dirname [info script]] spare_check.tcl]

proc figure {name value unit limit pass} {
    set verdict [expr {$pass ? "ok" : "FAIL"}]
    puts [format "%-4s %-44s %12s %-4s %s" $verdict $name $value $unit $limit]
    if {!$pass} { incr ::misses }
}

proc pin_box {name} {
    set term [$::block findBTerm $name]
    if {$term eq "NULL"} { return {} }
    set box [$term getBBox]
    list [$box xMin] [$box yMin] [$box xMax] [$box yMax]
}

proc pin_layer {name} {
    set term [$::block findBTerm $name]
    foreach pin [$term getBPins] {
        foreach box [$pin getBoxes] { return [[$box getTechLayer] getName] }
    }
    return ""
}

# Edge of the die that a pin touches, or "inside".
proc pin_edge {name} {
    lassign [pin_box $name] x1 y1 x2 y2
    if {$x1 eq ""} { return missing }
    if {$y2 >= [$::die yMax]} { return top }
    if {$y1 <= [$::die yMin]} { return bottom }
    if {$x1 <= [$::die xMin]} { return left }
    if {$x2 >= [$::die xMax]} { return right }
    return inside
}

proc port_names {pattern} {
    set names {}
    foreach term [$::block getBTerms] {
        if {[$term getSigType] in {POWER GROUND}} continue
        if {[string match $pattern [$term getName]]} { lappend names [$term getName] }
    }
    lsort -dictionary $names
}

# Pins of the given patterns that are not on the edge named.
proc pins_off_edge {patterns edge} {
    set count 0
    set wrong 0
    foreach pattern $patterns {
        foreach name [port_names $pattern] {
            incr count
            if {[pin_edge $name] ne $edge} {
                incr wrong
                if {$wrong <= 5} { puts "     $name is on the [pin_edge $name] edge" }
            }
        }
    }
    list $count $wrong
}

proc check_side {label patterns edge} {
    lassign [pins_off_edge $patterns $edge] count wrong
    figure "$label pins off the $edge edge" $wrong "of" "$count, none allowed" [expr {$count > 0 && $wrong == 0}]
}

# UTILIZATION AT THE FLOORPLAN
# The synthesized cells of the floorplan's DEF, taps left out, over the core.
set cell_area 0.0
set reading 0
set file [open $::env(FLOORPLAN_DEF)]
while {[gets $file line] >= 0} {
    if {[string match "COMPONENTS *" $line]} { set reading 1; continue }
    if {[string match "END COMPONENTS*" $line]} break
    if {!$reading || ![regexp {^\s*-\s+\S+\s+(\S+)} $line -> master_name]} continue
    set master [[ord::get_db] findMaster $master_name]
    if {$master eq "NULL"} { puts "ERROR: unknown master $master_name"; exit 1 }
    if {[$master isBlock] || [$master getType] eq "CORE_WELLTAP" || $master_name eq $tap_master} continue
    set cell_area [expr {$cell_area + [micron [$master getWidth]] * [micron [$master getHeight]]}]
}
close $file
set core_area [expr {[micron [$core dx]] * [micron [$core dy]]}]
puts [format "     die %.2f x %.2f um, core %.2f x %.2f um" [micron [$die dx]] [micron [$die dy]] [micron [$core dx]] [micron [$core dy]]]

# ROUTING LAYERS
# The flow's settings, and the layers of this level's supply pins.
proc supply_pin_layers {} {
    set layers {}
    foreach net {VDD VSS} {
        set term [$::block findBTerm $net]
        if {$term eq "NULL"} continue
        foreach pin [$term getBPins] {
            foreach box [$pin getBoxes] { lappend layers [[$box getTechLayer] getName] }
        }
    }
    lsort -unique $layers
}

# SCAN CHAINS
# From scan_in[i], each scan input in turn, through buffers that repair
# may have added, to the lock-up latch at the end.
proc next_on_chain {net} {
    set frontier [list $net]
    for {set depth 0} {$depth < 64} {incr depth} {
        set next {}
        foreach current $frontier {
            foreach iterm [$current getITerms] {
                set inst [$iterm getInst]
                set pin [[$iterm getMTerm] getName]
                set master [[$inst getMaster] getName]
                if {$pin eq "SCD"} { return [list flop $inst] }
                if {$pin eq "D" && [string match *dlxtn* $master]} { return [list latch $inst] }
                if {[$iterm isInputSignal] && [regexp {__(buf|clkbuf|inv|clkinv|dlygate)} $master]} {
                    foreach out [$inst getITerms] {
                        if {[$out isOutputSignal] && [$out getNet] ne "NULL"} { lappend next [$out getNet] }
                    }
                }
            }
        }
        set frontier $next
    }
    return {}
}

proc trace_chain {chain} {
    set term [$::block findBTerm "scan_in\[$chain\]"]
    if {$term eq "NULL" || [$term getNet] eq "NULL"} { return {-1 ""} }
    set net [$term getNet]
    set length 0
    while {1} {
        lassign [next_on_chain $net] kind inst
        if {$kind eq "latch"} { return [list $length [$inst getName]] }
        if {$kind ne "flop"} { return [list -1 ""] }
        incr length
        set ::chained([$inst getName]) 1
        if {$length > 100000} { return {-1 ""} }
        set net [[$inst findITerm Q] getNet]
        if {$net eq "NULL"} { return {-1 ""} }
    }
}

proc check_chains {} {
    set flops 0
    foreach inst [$::block getInsts] {
        if {[$inst findITerm SCD] ne "NULL"} { incr flops }
    }
    set lengths {}
    for {set chain 0} {$chain < 8} {incr chain} {
        lassign [trace_chain $chain] length latch
        figure "scan chain $chain flops" $length "" "ends at a lock-up latch" [expr {$length > 0}]
        if {$length > 0} { lappend lengths $length }
    }
    set total [tcl::mathop::+ 0 {*}$lengths]
    figure "flops on the chains" $total "of" "$flops scan flops" [expr {[llength $lengths] == 8 && $total == $flops}]
    if {[llength $lengths] == 8} {
        set spread [expr {[tcl::mathfunc::max {*}$lengths] - [tcl::mathfunc::min {*}$lengths]}]
        figure "chain length spread" $spread "" "at most 1" [expr {$spread <= 1}]
    }
}

# MACROS
proc macro_box {inst} {
    set box [$inst getBBox]
    list [micron [$box xMin]] [micron [$box yMin]] [micron [$box xMax]] [micron [$box yMax]]
}

# Every macro has a halo, and no row reaches into it.
proc check_keepouts {} {
    set macros 0
    set without_halo 0
    set intrusions 0
    foreach inst [$::block getInsts] {
        if {![[$inst getMaster] isBlock]} continue
        incr macros
        set halo [$inst getHalo]
        if {$halo eq "NULL"} { incr without_halo; continue }
        set box [$inst getBBox]
        set x1 [expr {[$box xMin] - [$halo xMin]}]
        set y1 [expr {[$box yMin] - [$halo yMin]}]
        set x2 [expr {[$box xMax] + [$halo xMax]}]
        set y2 [expr {[$box yMax] + [$halo yMax]}]
        foreach row [$::block getRows] {
            set rbox [$row getBBox]
            if {[$rbox xMin] < $x2 && [$rbox xMax] > $x1 && [$rbox yMin] < $y2 && [$rbox yMax] > $y1} {
                incr intrusions
            }
        }
    }
    figure "macros without a halo" $without_halo "of" "$macros, none allowed" [expr {$macros > 0 && $without_halo == 0}]
    figure "rows inside a macro halo" $intrusions "" "none allowed" [expr {$intrusions == 0}]
}

# SRAM ROWS OF THE COMPACT TOP
proc by_x {insts} {
    lmap entry [lsort -integer -index 0 [lmap inst $insts { list [[$inst getBBox] xMin] $inst }]] { lindex $entry 1 }
}

# The partition whose read-data pins an SRAM's read data reaches through
# a few cells, or none for a link SRAM. Buffers and inverters, which repair
# adds on the long paths, do not count, and scan inputs are not followed.
proc served_partition {sram} {
    set queue {}
    foreach iterm [$sram getITerms] {
        if {[string match dout1* [[$iterm getMTerm] getName]] && [$iterm getNet] ne "NULL"} { lappend queue [list [$iterm getNet] 0] }
    }
    set seen {}
    while {[llength $queue]} {
        set queue [lassign $queue entry]
        lassign $entry net depth
        if {[dict exists $seen $net] && [dict get $seen $net] <= $depth} continue
        dict set seen $net $depth
        foreach iterm [$net getITerms] {
            if {![$iterm isInputSignal] || [[$iterm getMTerm] getName] eq "SCD"} continue
            set inst [$iterm getInst]
            set master [$inst getMaster]
            if {[$master isBlock]} {
                if {[string match fb_rd_data* [[$iterm getMTerm] getName]]} { return $inst }
                continue
            }
            set next [expr {[regexp {__(buf|clkbuf|inv|clkinv)_} [$master getName]] ? $depth : $depth + 1}]
            if {$next > 3} continue
            foreach output [$inst getITerms] {
                if {[$output isOutputSignal] && [$output getNet] ne "NULL"} { lappend queue [list [$output getNet] $next] }
            }
        }
    }
    return ""
}

# Gaps of a row of SRAMs from the left core edge to the right one, each
# with the width that it needs: the halo and a clkinv_16 for every SRAM
# side that faces it.
proc row_gaps {row} {
    set driver [[[ord::get_db] findMaster sky130_fd_sc_hd__clkinv_16] getWidth]
    set x [$::core xMin]
    set need 0
    set gaps {}
    foreach sram $row {
        set box [$sram getBBox]
        set halo [$sram getHalo]
        set need [expr {$need + $driver + ($halo eq "NULL" ? 0 : [$halo xMin])}]
        lappend gaps [list $x [$box xMin] $need]
        set x [$box xMax]
        set need [expr {$driver + ($halo eq "NULL" ? 0 : [$halo xMax])}]
    }
    lappend gaps [list $x [$::core xMax] $need]
}

# Signal pins on the left and right edges of an SRAM
proc side_pins {sram} {
    set box [$sram getBBox]
    set pins {}
    foreach iterm [$sram getITerms] {
        if {[$iterm getNet] eq "NULL" || [[$iterm getMTerm] getSigType] in {POWER GROUND}} continue
        set pin [$iterm getBBox]
        if {[$pin xMin] <= [$box xMin] || [$pin xMax] >= [$box xMax]} { lappend pins $iterm }
    }
    return $pins
}

# Whether the union of boxes covers the target box
proc covered {target boxes} {
    lassign $target x1 y1 x2 y2
    set xs [list $x1 $x2]
    foreach box $boxes {
        foreach x [list [lindex $box 0] [lindex $box 2]] { if {$x > $x1 && $x < $x2} { lappend xs $x } }
    }
    set xs [lsort -integer -unique $xs]
    foreach left [lrange $xs 0 end-1] right [lrange $xs 1 end] {
        set spans {}
        foreach box $boxes {
            lassign $box a b c d
            if {$a <= $left && $c >= $right && $d > $y1 && $b < $y2} { lappend spans [list $b $d] }
        }
        set reach $y1
        foreach span [lsort -integer -index 0 $spans] {
            if {[lindex $span 0] > $reach} break
            set reach [expr {max($reach, [lindex $span 1])}]
        }
        if {$reach < $y2} { return 0 }
    }
    return 1
}

if {$design eq "zse_strip"} {
    set utilization [expr {100.0 * $cell_area / $core_area}]
    figure "utilization at the floorplan" [format %.2f $utilization] "%" "50 +- 0.5" [expr {abs($utilization - 50.0) <= 0.5}]

    # Pins
    check_side "matrix" {mtx_*} top
    set others {}
    foreach term [$block getBTerms] {
        set name [$term getName]
        if {[$term getSigType] in {POWER GROUND} || [string match mtx_* $name] || $name eq "clk"} continue
        lappend others [string map {[ \\[ ] \\]} $name]
    }
    check_side "other" $others bottom
    lassign [pin_box clk] x1 y1 x2 y2
    set offset_x [expr {abs(($x1 + $x2) / 2.0 - ([$die xMin] + [$die xMax]) / 2.0) / $dbu}]
    set offset_y [expr {abs(($y1 + $y2) / 2.0 - ([$die yMin] + [$die yMax]) / 2.0) / $dbu}]
    figure "clock pin from the centre" [format %.2f [expr {max($offset_x, $offset_y)}]] "um" "at most 15, on met4" \
        [expr {max($offset_x, $offset_y) <= 15 && [pin_layer clk] eq "met4"}]

    # Layers
    figure "routing layers" [join $strip_layers -] "" "met1-met4" [expr {$strip_layers eq {met1 met4}}]
    figure "supply pin layers" [join [supply_pin_layers] ,] "" "met4" [expr {[supply_pin_layers] eq {met4}}]
    figure "macros" [llength $macros] "" "none" [expr {[llength $macros] == 0}]
    check_chains
} else {
    set partitions {}
    set srams {}
    foreach inst $macros {
        set master_name [[$inst getMaster] getName]
        if {$master_name eq "zse_strip"} { lappend partitions [$inst getName] }
        if {$master_name eq $sram_master} { lappend srams $inst }
    }
    set partitions [lsort -dictionary $partitions]
    figure "partitions and SRAMs" "[llength $partitions] + [llength $srams]" "" "4 + 6" \
        [expr {[llength $partitions] == 4 && [llength $srams] == 6}]

    # Outline
    set aspect [expr {double([$die dy]) / [$die dx]}]
    figure "outline height over width" [format %.3f $aspect] "" "0.9 to 1.1" [expr {$aspect >= 0.9 && $aspect <= 1.1}]

    # Partitions in column order along the top edge
    set previous ""
    set index 0
    foreach name $partitions {
        set inst [$block findInst $name]
        lassign [macro_box $inst] x1 y1 x2 y2
        set top_gap [expr {[micron [$die yMax]] - $y2}]
        figure "$name below the top edge" [format %.2f $top_gap] "um" "20 +- 1, R0" \
            [expr {abs($top_gap - 20.0) <= 1.0 && [$inst getOrient] eq "R0"}]
        if {$previous ne ""} {
            set channel [expr {$x1 - $previous}]
            figure "channel left of $name" [format %.2f $channel] "um" "0 to 30" [expr {$channel > 0 && $channel <= 30.0}]
        }
        set previous $x2

        # Matrix pins of strip s stand above their partition.
        set above 0
        set count 0
        foreach pattern [list "mtx_hit\\\[*\\\]" "mtx_count\\\[*\\\]" "mtx_valid\\\[*\\\]"] width {16 192 1} {
            foreach port [port_names $pattern] {
                regexp {\[(\d+)\]} $port -> bit
                if {$bit / $width != $index} continue
                incr count
                lassign [pin_box $port] px1 py1 px2 py2
                set centre [micron [expr {($px1 + $px2) / 2}]]
                if {[pin_edge $port] eq "top" && $centre >= $x1 && $centre <= $x2} { incr above }
            }
        }
        figure "matrix pins above $name" $above "of" "$count, all" [expr {$count > 0 && $above == $count}]
        incr index
    }

    if {$compact} {
        set rows {}
        foreach sram $srams { dict lappend rows [lindex [macro_box $sram] 1] $sram }
        set heights [lsort -real -decreasing [dict keys $rows]]
        set sizes [lmap height $heights { llength [dict get $rows $height] }]
        figure "SRAM rows" [join $sizes " + "] "" "3 + 3" [expr {$sizes eq {3 3}}]
        if {$sizes eq {3 3}} {
            set upper [by_x [dict get $rows [lindex $heights 0]]]
            set lower [by_x [dict get $rows [lindex $heights 1]]]

            # The upper row holds three frame buffers, the lower one the
            # fourth at one end and the link SRAMs beside it. Frame buffers
            # turn their read ports (top edge at R0) up to the partitions,
            # link SRAMs down to the link pins.
            set lower_frame [expr {[served_partition [lindex $lower 0]] ne "" ? 0 : 2}]
            foreach row [list $upper $lower] row_name {upper lower} {
                foreach sram $row position {left middle right} index {0 1 2} {
                    set expected [expr {$row_name eq "upper" || $index == $lower_frame ? "frame-buffer" : "link"}]
                    set orients [dict get {frame-buffer {R0 MY} link {MX R180}} $expected]
                    set role [expr {[served_partition $sram] eq "" ? "link" : "frame-buffer"}]
                    figure "$row_name SRAM at $position" "$role [$sram getOrient]" "" "$expected, [join $orients " or "]" \
                        [expr {$role eq $expected && [$sram getOrient] in $orients}]
                }
            }

            # Each frame buffer under the partition that it serves
            set served {}
            foreach sram $srams {
                set partition [served_partition $sram]
                if {$partition ne ""} { lappend served [list [$partition getName] $sram $partition] }
            }
            foreach entry [lsort -dictionary -index 0 $served] {
                lassign $entry name sram partition
                lassign [macro_box $sram] x1 y1 x2 y2
                lassign [macro_box $partition] u1 v1 u2 v2
                set overlap [expr {min($x2, $u2) - max($x1, $u1)}]
                figure "frame-buffer SRAM under $name" [format %.1f $overlap] "um" "above 0" [expr {$overlap > 0}]
            }
            set highest [lindex [macro_box [lindex $upper 0]] 3]
            set partition_bottom [lindex [macro_box [$block findInst [lindex $partitions 0]]] 1]
            figure "upper SRAMs below the partitions" [format %.1f [expr {$partition_bottom - $highest}]] "um" "above 0" \
                [expr {$partition_bottom > $highest}]

            # Gaps: wide enough for the pin drivers, and the gaps of the
            # lower row straight under those of the upper one, within one site.
            set site [[lindex [$block getRows] 0] getSite]
            set gaps {}
            foreach row [list $upper $lower] row_name {upper lower} {
                dict set gaps $row_name [row_gaps $row]
                foreach gap [dict get $gaps $row_name] index {0 1 2 3} {
                    lassign $gap x1 x2 need
                    figure "$row_name row gap $index" [format %.2f [micron [expr {$x2 - $x1}]]] "um" \
                        [format "at least %.2f" [micron $need]] [expr {$x2 - $x1 >= $need}]
                }
            }
            foreach above [dict get $gaps upper] below [dict get $gaps lower] index {0 1 2 3} {
                set offset [expr {max(abs([lindex $above 0] - [lindex $below 0]), abs([lindex $above 1] - [lindex $below 1]))}]
                figure "gap $index offset between the rows" [format %.2f [micron $offset]] "um" \
                    [format "at most %.2f" [micron [$site getWidth]]] [expr {$offset <= [$site getWidth]}]
            }

            # Rows of sites beside every side pin, for its driver
            set row_boxes [lmap row [$block getRows] { set box [$row getBBox]; list [$box xMin] [$box yMin] [$box xMax] [$box yMax] }]
            set farthest 0.0
            set pins 0
            foreach sram $srams {
                foreach iterm [side_pins $sram] {
                    set pin [$iterm getBBox]
                    set x [expr {([$pin xMin] + [$pin xMax]) / 2.0}]
                    set y [expr {([$pin yMin] + [$pin yMax]) / 2.0}]
                    set nearest inf
                    foreach box $row_boxes {
                        lassign $box x1 y1 x2 y2
                        set nearest [expr {min($nearest, hypot(max(0, max($x1 - $x, $x - $x2)), max(0, max($y1 - $y, $y - $y2))))}]
                    }
                    set farthest [expr {max($farthest, $nearest / $dbu)}]
                    incr pins
                }
            }
            figure "farthest row from an SRAM side pin" [format %.1f $farthest] "um" "at most 10, $pins pins" \
                [expr {$pins > 0 && $farthest <= 10.0}]

            # Soft blockages over every gap, reaching 10 um past both of its
            # ends into the channels, where the routes through the gap fan out.
            set mouth [expr {round(10.0 * $dbu)}]
            set soft {}
            foreach blockage [$block getBlockages] {
                if {![$blockage isSoft]} continue
                set box [$blockage getBBox]
                lappend soft [list [$box xMin] [$box yMin] [$box xMax] [$box yMax]]
            }
            set open 0
            foreach row [list $upper $lower] row_name {upper lower} {
                set box [[lindex $row 0] getBBox]
                foreach gap [dict get $gaps $row_name] {
                    lassign $gap x1 x2
                    if {![covered [list $x1 [expr {[$box yMin] - $mouth}] $x2 [expr {[$box yMax] + $mouth}]] $soft]} { incr open }
                }
            }
            figure "SRAM gaps and mouths off the soft blockages" $open "of" "8, none allowed" [expr {$open == 0}]
        }
    } else {
        # SRAMs: stacks at the left and right edges below the partitions, link
        # SRAMs at the bottom centre, with the orientations of the plan.
        set die_centre [expr {[micron [$die dx]] / 2}]
        set rows {}
        foreach sram $srams { dict lappend rows [lindex [macro_box $sram] 1] $sram }
        set heights [lsort -real -decreasing [dict keys $rows]]
        figure "SRAM rows" [llength $heights] "" "3" [expr {[llength $heights] == 3}]
        foreach height $heights orient {R0 MX MX} role {"upper frame-buffer" "lower frame-buffer" "link"} {
            if {$height eq ""} continue
            foreach sram [dict get $rows $height] {
                lassign [macro_box $sram] x1 y1 x2 y2
                set side [expr {($x1 + $x2) / 2 < $die_centre ? "left" : "right"}]
                figure "$role SRAM at $side" [$sram getOrient] "" $orient [expr {[$sram getOrient] eq $orient}]
            }
        }
        if {[llength $heights] == 3} {
            foreach sram [dict get $rows [lindex $heights 2]] {
                lassign [macro_box $sram] x1 y1 x2 y2
                set centre [expr {($x1 + $x2) / 2}]
                figure "link SRAM from the centre" [format %.1f [expr {abs($centre - $die_centre)}]] "um" \
                    "within one SRAM width" [expr {abs($centre - $die_centre) <= $x2 - $x1}]
            }
            set lowest [lindex [macro_box [lindex [dict get $rows [lindex $heights 0]] 0]] 3]
            set partition_bottom [lindex [macro_box [$block findInst [lindex $partitions 0]]] 1]
            figure "upper SRAMs below the partitions" [format %.1f [expr {$partition_bottom - $lowest}]] "um" "above 0" \
                [expr {$partition_bottom > $lowest}]
        }
    }
    check_keepouts

    # SRAM pin drivers and their complement registers
    set farthest_driver 0.0
    set farthest_register 0.0
    set drivers 0
    foreach sram $srams {
        foreach iterm [$sram getITerms] {
            if {![regexp {^(addr0|addr1|wmask0)} [[$iterm getMTerm] getName]] || [$iterm getNet] eq "NULL"} continue
            set pin [$iterm getBBox]
            set pin_x [expr {([$pin xMin] + [$pin xMax]) / 2}]
            set pin_y [expr {([$pin yMin] + [$pin yMax]) / 2}]
            foreach other [[$iterm getNet] getITerms] {
                if {![$other isOutputSignal]} continue
                set driver [$other getInst]
                set cell [$driver getBBox]
                set gap_x [expr {max(0, max([$cell xMin] - $pin_x, $pin_x - [$cell xMax]))}]
                set gap_y [expr {max(0, max([$cell yMin] - $pin_y, $pin_y - [$cell yMax]))}]
                set farthest_driver [expr {max($farthest_driver, hypot($gap_x, $gap_y) / $dbu)}]
                incr drivers
                # A tie cell on a constant pin has no register behind it
                set driver_input [$driver findITerm A]
                if {$driver_input eq "NULL"} continue
                foreach input [[$driver_input getNet] getITerms] {
                    if {![$input isOutputSignal] || [[$input getInst] findITerm CLK] eq "NULL"} continue
                    set register [[$input getInst] getBBox]
                    set distance [expr {(abs([$register xMin] + [$register xMax] - [$cell xMin] - [$cell xMax]) / 2.0 + \
                        abs([$register yMin] + [$register yMax] - [$cell yMin] - [$cell yMax]) / 2.0) / $dbu}]
                    set farthest_register [expr {max($farthest_register, $distance)}]
                }
            }
        }
    }
    figure "farthest SRAM pin driver from its pin" [format %.1f $farthest_driver] "um" "about 10, at most 15" \
        [expr {$drivers > 0 && $farthest_driver <= 15.0}]
    figure "farthest register from its pin driver" [format %.1f $farthest_register] "um" "at most 50" \
        [expr {$farthest_register <= 50.0}]

    # Read capture registers beside dout1, and the forwarded clock's register
    # beside its port
    set farthest_capture 0.0
    set captures 0
    foreach sram $srams {
        foreach iterm [$sram getITerms] {
            if {![string match dout1* [[$iterm getMTerm] getName]] || [$iterm getNet] eq "NULL"} continue
            set pin [$iterm getBBox]
            foreach load [[$iterm getNet] getITerms] {
                if {[[$load getMTerm] getName] ne "D" || [[$load getInst] findITerm CLK] eq "NULL"} continue
                set cell [[$load getInst] getBBox]
                set distance [expr {(abs([$cell xMin] + [$cell xMax] - [$pin xMin] - [$pin xMax]) / 2.0 + \
                    abs([$cell yMin] + [$cell yMax] - [$pin yMin] - [$pin yMax]) / 2.0) / $dbu}]
                set farthest_capture [expr {max($farthest_capture, $distance)}]
                incr captures
            }
        }
    }
    figure "farthest read capture register from dout1" [format %.1f $farthest_capture] "um" "at most 40, all 192" \
        [expr {$captures == 192 && $farthest_capture <= 40.0}]
    set clock_register ""
    set net [[$block findBTerm s_axi_aclk] getNet]
    for {set depth 0} {$depth < 4 && $clock_register eq ""} {incr depth} {
        foreach iterm [$net getITerms] {
            if {![$iterm isOutputSignal]} continue
            set driver [$iterm getInst]
            if {[$driver findITerm CLK] ne "NULL"} { set clock_register $driver } else { set net [[$driver findITerm A] getNet] }
        }
    }
    set distance inf
    if {$clock_register ne ""} {
        lassign [pin_box s_axi_aclk] px1 py1 px2 py2
        set cell [$clock_register getBBox]
        set distance [expr {(abs([$cell xMin] + [$cell xMax] - $px1 - $px2) / 2.0 + abs([$cell yMin] + [$cell yMax] - $py1 - $py2) / 2.0) / $dbu}]
    }
    figure "s_axi_aclk register from its port" [format %.1f $distance] "um" "at most 40" [expr {$distance <= 40.0}]

    if {!$compact} {
        set soft 0
        foreach blockage [$block getBlockages] { if {[$blockage isSoft]} { incr soft } }
        figure "soft blockages in SRAM channels" $soft "" "3" [expr {$soft == 3}]
    }

    # Pins
    check_side "matrix control" {mtx_read mtx_row* mtx_group*} top
    check_side "link" {link_*} bottom
    check_side "clock" {clk} bottom
    check_side "control, AXI4-Lite and reset" {frame_trigger s_axi_* rst_n} left
    check_side "scan" {scan_*} right
    lassign [pin_box clk] x1 y1 x2 y2
    set offset [expr {abs(($x1 + $x2) / 2.0 - ([$die xMin] + [$die xMax]) / 2.0) / $dbu}]
    figure "clock pin from the bottom centre" [format %.2f $offset] "um" "at most 5" [expr {$offset <= 5}]
    set left 0
    set right 0
    foreach name [port_names link_*] {
        lassign [pin_box $name] px1 py1 px2 py2
        if {$px2 < $x1} { incr left } elseif {$px1 > $x2} { incr right }
    }
    figure "link pins left and right of clk" "$left + $right" "" "both sides" [expr {$left > 0 && $right > 0}]

    # Layers
    figure "routing layers" [join $top_layers -] "" "met1-met5" [expr {$top_layers eq {met1 met5}}]
    figure "supply pin layers" [join [supply_pin_layers] ,] "" "met5" [expr {[supply_pin_layers] eq {met5}}]
    check_chains
    if {$compact} { check_spares $srams $partitions }
}

if {$misses} {
    puts "FAIL: $misses targets missed"
    exit 1
}
puts "PASS: every floorplan and scan target is met"
