# SCAN STITCH BY LOCATION
# Chain i runs from port scan_in[i] through its share of the level's own
# flops to the lock-up latch that the RTL hangs on scan_in[i]. Flops are
# grouped by clock net, and each group is walked as a serpentine of
# columns, which is cut into chains of equal length. A chain is then
# ordered nearest flop first within each clock net, so that it stays
# compact and changes clock rarely.

proc clock_net {flop} {
    set pin [$flop findITerm CLK]
    if {$pin eq "NULL"} { set pin [$flop findITerm CLK_N] }
    if {$pin eq "NULL"} { return "" }
    return [$pin getNet]
}

proc inst_centre {inst} {
    set box [$inst getBBox]
    list [expr {([$box xMin] + [$box xMax]) / 2}] [expr {([$box yMin] + [$box yMax]) / 2}]
}

proc serpentine {flops columns} {
    set by_x [lsort -integer -index 1 [lmap flop $flops { list $flop {*}[inst_centre $flop] }]]
    set count [llength $by_x]
    set ordered {}
    for {set column 0} {$column < $columns} {incr column} {
        set first [expr {$column * $count / $columns}]
        set last [expr {($column + 1) * $count / $columns - 1}]
        set slice [lsort -integer -index 2 [lrange $by_x $first $last]]
        if {$column % 2} { set slice [lreverse $slice] }
        lappend ordered {*}[lmap entry $slice { lindex $entry 0 }]
    }
    return $ordered
}

# Each next flop is the nearest one left, from the given start. The
# serpentine alone can jump across a sparse column.
proc nearest_order {flops start} {
    set left [lmap flop $flops { list $flop {*}[inst_centre $flop] }]
    lassign $start x y
    set ordered {}
    while {[llength $left]} {
        set best 0
        set best_distance inf
        set index 0
        foreach entry $left {
            set distance [expr {abs([lindex $entry 1] - $x) + abs([lindex $entry 2] - $y)}]
            if {$distance < $best_distance} {
                set best $index
                set best_distance $distance
            }
            incr index
        }
        lassign [lindex $left $best] flop x y
        lappend ordered $flop
        set left [lreplace $left $best $best]
    }
    return $ordered
}

# Consecutive flops on one clock net, which nearest_order keeps together.
proc clock_runs {flops} {
    set runs {}
    set run {}
    set clock ""
    foreach flop $flops {
        set flop_clock [clock_net $flop]
        if {[llength $run] && $flop_clock ne $clock} {
            lappend runs $run
            set run {}
        }
        lappend run $flop
        set clock $flop_clock
    }
    if {[llength $run]} { lappend runs $run }
    return $runs
}

proc net_driver_place {net} {
    foreach term [$net getBTerms] {
        set box [$term getBBox]
        return [list [expr {([$box xMin] + [$box xMax]) / 2}] [expr {([$box yMin] + [$box yMax]) / 2}]]
    }
    foreach iterm [$net getITerms] {
        if {[$iterm isOutputSignal]} { return [inst_centre [$iterm getInst]] }
    }
    return {0 0}
}

# A flop whose asynchronous reset comes from a port, straight or through
# buffers that placement may have added, is the first stage of a reset
# synchroniser, and no chain may end on it.
proc synchroniser_stage {flop} {
    foreach pin {RESET_B SET_B} {
        set iterm [$flop findITerm $pin]
        if {$iterm eq "NULL"} continue
        set net [$iterm getNet]
        for {set depth 0} {$depth < 8 && $net ne "NULL"} {incr depth} {
            if {[llength [$net getBTerms]]} { return 1 }
            set driver ""
            foreach other [$net getITerms] {
                if {[$other isOutputSignal]} { set driver [$other getInst] }
            }
            if {$driver eq "" || ![regexp {__(buf|clkbuf|inv|clkinv)_} [[$driver getMaster] getName]]} break
            set net [[$driver findITerm A] getNet]
        }
    }
    return 0
}

# A register that feeds an SRAM pin driver gives the chain its output
# through a small buffer beside it. A long scan wire on the register itself
# would slow the edge at the driver and so at the SRAM pin.
proc scan_output {flop} {
    set net [[$flop findITerm Q] getNet]
    set guarded 0
    foreach iterm [$net getITerms] {
        if {[$iterm isInputSignal] && [[$iterm getInst] isDoNotTouch]} { set guarded 1 }
    }
    if {!$guarded} { return $net }
    set block [$flop getBlock]
    set name [$flop getName]
    set buffer [odb::dbInst_create $block [[$block getDataBase] findMaster $::scan_buffer_master] "${name}__scan_buffer"]
    $buffer setLocation {*}[$flop getLocation]
    $buffer setPlacementStatus PLACED
    [$buffer findITerm A] connect $net
    set scan_net [odb::dbNet_create $block "${name}__scan"]
    [$buffer findITerm X] connect $scan_net
    incr ::scan_buffers
    return $scan_net
}

# The latches are found before placement, which may buffer the port nets.
# A chain then starts from whatever net drives its latch.
proc lockup_latches {block chain_count} {
    set latches {}
    for {set chain 0} {$chain < $chain_count} {incr chain} {
        set port [$block findBTerm "scan_in\[$chain\]"]
        if {$port eq "NULL" || [$port getNet] eq "NULL"} { stage_fail "scan_in\[$chain\] is missing or open" }
        set latch ""
        foreach iterm [[$port getNet] getITerms] {
            if {[[$iterm getMTerm] getName] eq "D" && [string match *dlxtn* [[[$iterm getInst] getMaster] getName]]} {
                set latch [$iterm getInst]
            }
        }
        if {$latch eq ""} { stage_fail "scan_in\[$chain\] reaches no lock-up latch" }
        lappend latches $latch
    }
    return $latches
}

proc stitch_chains {block latches report_file} {
    set chain_count [llength $latches]
    set heads [lmap latch $latches { [$latch findITerm D] getNet }]

    # Flops by clock net
    set domains {}
    foreach inst [$block getInsts] {
        if {[$inst findITerm SCD] eq "NULL"} continue
        set clock [clock_net $inst]
        dict lappend domains [expr {$clock in {"" NULL} ? "" : [$clock getName]}] $inst
    }
    set total 0
    dict for {clock flops} $domains { incr total [llength $flops] }
    if {$total < $chain_count} { stage_fail "only $total scan flops" }

    set order {}
    foreach clock [lsort [dict keys $domains]] {
        set flops [dict get $domains $clock]
        set columns [expr {max(2, int(round(2.0 * $chain_count * [llength $flops] / $total)))}]
        lappend order {*}[serpentine $flops $columns]
        puts [format "clock net %-30s %6d flops in %d columns" $clock [llength $flops] $columns]
    }

    # Cut into equal chains and wire them
    set ::scan_buffers 0
    set report [open $report_file w]
    for {set chain 0} {$chain < $chain_count} {incr chain} {
        set first [expr {$chain * $total / $chain_count}]
        set last [expr {($chain + 1) * $total / $chain_count - 1}]
        set members {}
        set start [net_driver_place [lindex $heads $chain]]
        foreach run [clock_runs [lrange $order $first $last]] {
            lappend members {*}[nearest_order $run $start]
            set start [inst_centre [lindex $members end]]
        }
        set index [expr {[llength $members] - 1}]
        while {$index >= 0 && [synchroniser_stage [lindex $members $index]]} { incr index -1 }
        if {$index < 0} { stage_fail "chain $chain holds only synchroniser stages" }
        set members [concat [lreplace $members $index $index] [list [lindex $members $index]]]

        set previous [lindex $heads $chain]
        set latch [lindex $latches $chain]
        set clock ""
        set clock_changes 0
        [$latch findITerm D] disconnect
        foreach flop $members {
            set keep [$flop isDoNotTouch]
            $flop setDoNotTouch 0
            set scan_input [$flop findITerm SCD]
            $scan_input disconnect
            $scan_input connect $previous
            $flop setDoNotTouch $keep
            set previous [scan_output $flop]
            set flop_clock [clock_net $flop]
            if {$clock ne "" && $flop_clock ne $clock} { incr clock_changes }
            set clock $flop_clock
        }
        [$latch findITerm D] connect $previous
        puts [format "chain %d: %5d flops, %d clock changes, ends at %s" $chain [llength $members] $clock_changes [$latch getName]]
        puts $report "chain $chain [llength $members] [$latch getName]"
        foreach flop $members { puts $report "  [$flop getName]" }
    }
    close $report
    puts "scan buffers beside SRAM pin registers: $::scan_buffers"
}
