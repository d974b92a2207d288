# SPARE CELLS OF THE COMPACT TOP
# The clusters named spare_NN_*: fixed, every input on the cluster's own
# tie cell, every output open, each flop on the chains and on the clock
# that its name gives, none in an SRAM gap, a gap's mouth or the trunk's
# corridor, and every register of the top within reach of a cluster that
# has a spare flop on its clock. Reach is measured to the nearest cell of
# the cluster.
set spare_channel_reach 150.0
set spare_gap_reach 215.0
set spare_mouth 10.0

proc inst_centre_um {inst} {
    set box [$inst getBBox]
    list [micron [expr {([$box xMin] + [$box xMax]) / 2}]] [micron [expr {([$box yMin] + [$box yMax]) / 2}]]
}

proc net_driver {net} {
    if {[llength [$net getBTerms]]} { return PORT }
    foreach iterm [$net getITerms] {
        if {[$iterm isOutputSignal]} { return [$iterm getInst] }
    }
    return ""
}

# Clock kind of a register: free from the clk port, or the gate that its
# branch starts from.
proc clock_kind {inst} {
    set net [[$inst findITerm CLK] getNet]
    for {set depth 0} {$depth < 64 && $net ne "NULL"} {incr depth} {
        set driver [net_driver $net]
        if {$driver eq "PORT"} { return free }
        if {$driver eq ""} { return none }
        set name [$driver getName]
        if {$name eq "u_datapath_gate.u_cell"} { return datapath }
        if {$name eq "u_axi_gate.u_cell"} { return axi }
        if {![regexp {__(clkbuf|buf|clkinv|inv|clkdlybuf)} [[$driver getMaster] getName]]} { return "other" }
        set net [[$driver findITerm A] getNet]
    }
    return none
}

proc check_spares {srams partitions} {
    global block dbu core
    set spares {}
    foreach inst [$block getInsts] {
        if {[regexp {^spare_(\d+)_} [$inst getName] -> cluster]} { dict lappend spares $cluster $inst }
    }
    figure "spare clusters" [dict size $spares] "" "at least 1" [expr {[dict size $spares] > 0}]
    if {![dict size $spares]} return

    # Geometry: two SRAM rows, their gaps and mouths, the channels, and the
    # trunk's corridor from the clk pin through the inner gap nearer to it
    # and up the channel between the middle partitions.
    set rows {}
    foreach sram $srams { dict lappend rows [lindex [macro_box $sram] 1] $sram }
    set row_boxes {}
    set gaps {}
    dict for {row_y members} $rows {
        set members [by_x $members]
        set edges [list [micron [$core xMin]]]
        foreach sram $members { lappend edges [lindex [macro_box $sram] 0] [lindex [macro_box $sram] 2] }
        lappend edges [micron [$core xMax]]
        set row_top [lindex [macro_box [lindex $members 0]] 3]
        lappend row_boxes [list $row_y $row_top]
        foreach {x1 x2} $edges { lappend gaps [list $x1 $row_y $x2 $row_top] }
    }
    set row_boxes [lsort -real -index 0 $row_boxes]
    lassign [lindex $row_boxes 0] lower_bottom lower_top
    lassign [lindex $row_boxes 1] upper_bottom upper_top
    set partition_boxes [lsort -real -index 0 [lmap name $partitions { macro_box [$block findInst $name] }]]
    set partition_bottom [lindex $partition_boxes 0 1]
    lassign [pin_box clk] px1 py1 px2 py2
    set root_x [micron [expr {($px1 + $px2) / 2}]]
    set inner [lsort -real -index 1 [lmap gap [lrange $gaps 1 2] { list $gap [expr {abs(([lindex $gap 0] + [lindex $gap 2]) / 2 - $root_x)}] }]]
    lassign [lindex $inner 0 0] trunk_left - trunk_right
    set split_x [expr {([lindex $partition_boxes 1 2] + [lindex $partition_boxes 2 0]) / 2}]
    set keep_outs {}
    foreach gap $gaps {
        lassign $gap x1 y1 x2 y2
        lappend keep_outs [list $x1 [expr {$y1 - $::spare_mouth}] $x2 [expr {$y2 + $::spare_mouth}]]
    }
    lappend keep_outs [list [expr {$root_x - 60}] [micron [$core yMin]] [expr {$root_x + 60}] [expr {$lower_bottom - $::spare_mouth}]]
    lappend keep_outs [list $trunk_left $lower_top $trunk_right $partition_bottom]
    lappend keep_outs [list [expr {$split_x - 20}] $upper_top [expr {$split_x + 20}] $partition_bottom]

    proc where {x y} [string map [list @LB@ $lower_bottom @LT@ $lower_top @UB@ $upper_bottom @UT@ $upper_top @PB@ $partition_bottom] {
        if {$y < @LB@} { return bottom }
        if {$y <= @LT@} { return gap }
        if {$y < @UB@} { return middle }
        if {$y <= @UT@} { return gap }
        if {$y < @PB@} { return under }
        return "pin rows"
    }]

    # Spares that a fix has taken, as its edit file lists them. They are
    # fixed and in their keep-outs as any other, and need not be tied.
    set listed {}
    if {[info exists ::env(SPARE_EDITS)] && $::env(SPARE_EDITS) ne ""} {
        set handle [open $::env(SPARE_EDITS)]
        foreach line [split [read $handle] "\n"] {
            if {[regexp {^fix_connect\s+(spare_\S+)} $line -> name]} { dict set listed $name 1 }
        }
        close $handle
        if {![dict size $listed]} { figure "spares in the fix's edit file" 0 "" "at least 1" 0 }
    }
    set in_use 0

    # Each cluster: its tie cell, fixed cells, tied inputs, open outputs,
    # flops on their named clocks, and no cell in a keep-out.
    set loose 0
    set untied 0
    set used 0
    set misclocked 0
    set kept_out 0
    set area 0.0
    set clusters {}
    dict for {cluster cells} $spares {
        set tie [$block findInst spare_${cluster}_tie]
        set flops {}
        set places {}
        set sum_x 0.0
        set sum_y 0.0
        foreach inst $cells {
            set master [$inst getMaster]
            set area [expr {$area + [micron [$master getWidth]] * [micron [$master getHeight]]}]
            if {[$inst getPlacementStatus] ni {FIRM LOCKED COVER}} { incr loose }
            lassign [inst_centre_um $inst] x y
            lappend places $x $y
            set sum_x [expr {$sum_x + $x}]
            set sum_y [expr {$sum_y + $y}]
            set box [$inst getBBox]
            foreach keep $keep_outs {
                lassign $keep x1 y1 x2 y2
                if {[micron [$box xMin]] < $x2 && [micron [$box xMax]] > $x1 && [micron [$box yMin]] < $y2 && [micron [$box yMax]] > $y1} {
                    incr kept_out
                    puts "spare [$inst getName] in a keep-out at [format {%.1f %.1f} $x $y]"
                    break
                }
            }
            if {$inst eq $tie} continue
            set flop [expr {[$inst findITerm SCD] ne "NULL"}]
            if {[dict exists $listed [$inst getName]]} {
                set driven 0
                foreach iterm [$inst getITerms] {
                    set net [$iterm getNet]
                    if {$net eq "NULL" || ![$iterm isOutputSignal]} continue
                    if {[llength [$net getITerms]] > 1 || [llength [$net getBTerms]]} { set driven 1 }
                }
                if {$driven} { incr in_use }
                if {$flop} {
                    regexp {_flop_(\w+)$} [$inst getName] -> named
                    if {![info exists named] || [clock_kind $inst] ne $named} { incr misclocked }
                    lappend flops [clock_kind $inst]
                    unset -nocomplain named
                }
                continue
            }
            if {$flop} {
                regexp {_flop_(\w+)$} [$inst getName] -> named
                set kind [clock_kind $inst]
                if {![info exists named] || $kind ne $named} { incr misclocked }
                lappend flops $kind
                unset -nocomplain named
            }
            foreach iterm [$inst getITerms] {
                set pin [[$iterm getMTerm] getName]
                if {[$iterm isInputSignal] && $pin ni {CLK SCD SCE DIODE}} {
                    set net [$iterm getNet]
                    if {$tie eq "NULL" || $net eq "NULL" || [net_driver $net] ne $tie} { incr untied }
                }
                if {[$iterm isOutputSignal] && !$flop && [$iterm getNet] ne "NULL"} {
                    set net [$iterm getNet]
                    if {[llength [$net getITerms]] > 1 || [llength [$net getBTerms]]} { incr used }
                }
            }
        }
        set count [llength $cells]
        set x [expr {$sum_x / $count}]
        set y [expr {$sum_y / $count}]
        lappend clusters [list $cluster [where $x $y] $places $flops]
    }
    if {[dict size $listed]} {
        figure "spare cells in use by the fix" $in_use "of" "[dict size $listed] listed" [expr {$in_use == [dict size $listed]}]
    }
    figure "spare cells not fixed" $loose "" "none" [expr {$loose == 0}]
    figure "free spare inputs off their cluster's tie cell" $untied "" "none" [expr {$untied == 0}]
    figure "free spare gate outputs in use" $used "" "none" [expr {$used == 0}]
    figure "spare flops off their named clock" $misclocked "" "none" [expr {$misclocked == 0}]
    figure "spare cells in a gap, mouth or corridor" $kept_out "" "none" [expr {$kept_out == 0}]
    set spare_flops 0
    set off_chain 0
    foreach inst [concat {*}[dict values $spares]] {
        if {[$inst findITerm SCD] eq "NULL"} continue
        incr spare_flops
        if {![info exists ::chained([$inst getName])]} { incr off_chain }
    }
    figure "spare flops off the scan chains" $off_chain "of" "$spare_flops, none" [expr {$off_chain == 0 && $spare_flops > 0}]
    puts [format "INFO spare cells: %d clusters, %d cells, %.0f um2" [dict size $spares] [llength [concat {*}[dict values $spares]]] $area]

    # Reach: along the channel for a register in a channel, out through
    # the mouth for one in a gap, to the nearest cluster that has a spare
    # flop on its clock.
    set farthest_channel 0.0
    set farthest_gap 0.0
    set without 0
    set beyond_gap 0
    foreach inst [$block getInsts] {
        if {[$inst findITerm CLK] eq "NULL" || [string match spare_* [$inst getName]]} continue
        if {![regexp {__(sdf|df|edf|sedf)} [[$inst getMaster] getName]]} continue
        lassign [inst_centre_um $inst] x y
        set region [where $x $y]
        set kind [clock_kind $inst]
        set best inf
        foreach cluster $clusters {
            lassign $cluster name cluster_region places flops
            if {$kind ni $flops} continue
            if {$region ne "gap" && $region ne $cluster_region} continue
            foreach {cx cy} $places {
                set distance [expr {$region eq "gap" ? abs($x - $cx) + abs($y - $cy) : abs($x - $cx)}]
                set best [expr {min($best, $distance)}]
            }
        }
        if {$best == inf} { incr without; puts "register [$inst getName] ($kind, $region) has no cluster with its clock"; continue }
        if {$region eq "gap" && $::spare_rule eq "grade"} {
            set reach [gap_reach $gaps $x]
            if {$best > $reach} { incr beyond_gap; puts "register [$inst getName] at [format {%.1f %.1f} $x $y] is [format %.1f $best] um from its cluster, over [format %.1f $reach]" }
        }
        if {$region eq "gap" && $best > $farthest_gap} {
            set farthest_gap $best
            set gap_register "[$inst getName] ($kind) at [format {%.1f %.1f} $x $y]"
        }
        if {$region ne "gap" && $best > $farthest_channel} {
            set farthest_channel $best
            set channel_register "[$inst getName] ($kind, $region) at [format {%.1f %.1f} $x $y]"
        }
    }
    if {[info exists channel_register]} { puts "INFO farthest channel register: $channel_register" }
    if {[info exists gap_register]} { puts "INFO farthest gap register: $gap_register" }
    figure "registers without a cluster of their clock" $without "" "none" [expr {$without == 0}]
    figure "farthest channel register from its cluster" [format %.1f $farthest_channel] "um" "at most $::spare_channel_reach" \
        [expr {$farthest_channel <= $::spare_channel_reach}]
    if {$::spare_rule eq "grade"} {
        puts [format "INFO farthest gap register from its cluster: %.1f um" $farthest_gap]
        figure "gap registers beyond their gap's reach" $beyond_gap "" "none" [expr {$beyond_gap == 0}]
        check_grade_spares $clusters $gaps $row_boxes
    } else {
        figure "farthest gap register from its cluster" [format %.1f $farthest_gap] "um" "at most $::spare_gap_reach" \
            [expr {$farthest_gap <= $::spare_gap_reach}]
    }
}

# GRADE RULES
# With SPARE_RULE=grade the layout is held to the grade's plan as well: a
# register in a gap may lie as much farther from its cluster as the gap is
# wider than 10 um, because its mouth is kept free to the gap's width; no
# spare stands in such a mouth; no cluster is redundant; and no spare
# stands among the control logic, while every control register has a
# cluster of its clock within reach that stands beside that logic.
set spare_rule [expr {[info exists ::env(SPARE_RULE)] ? $::env(SPARE_RULE) : ""}]
if {$spare_rule ni {"" grade}} { puts "ERROR: SPARE_RULE $spare_rule is not known"; exit 1 }
set spare_control_reach 75.0
set spare_control_bin 10.0
set spare_control_density 0.30
set spare_beside 30.0
set spare_control_blocks {u_axi_regs u_sequencer u_reset_control u_framer}

proc gap_reach {gaps x} {
    foreach gap $gaps {
        lassign $gap x1 - x2
        if {$x >= $x1 && $x <= $x2} { return [expr {$::spare_gap_reach + ($x2 - $x1) - $::spare_mouth}] }
    }
    return $::spare_gap_reach
}

proc control_block {name} {
    foreach block $::spare_control_blocks {
        if {[string match $block.* $name]} { return $block }
    }
    return ""
}

proc is_register {inst} {
    expr {[$inst findITerm CLK] ne "NULL" && [regexp {__(sdf|df|edf|sedf)} [[$inst getMaster] getName]]}
}

# Bins of 10 um that the control registers and their logic cones, back to
# the next register or port, fill to 30% or more.
proc control_bins {} {
    global block
    set members {}
    set front {}
    foreach inst [$block getInsts] {
        if {[control_block [$inst getName]] ne "" && [is_register $inst]} {
            dict set members [$inst getName] 1
            lappend front $inst
        }
    }
    while {[llength $front]} {
        set following {}
        foreach inst $front {
            foreach iterm [$inst getITerms] {
                if {![$iterm isInputSignal] || [$iterm getNet] eq "NULL"} continue
                set source [net_driver [$iterm getNet]]
                if {$source eq "" || $source eq "PORT" || [dict exists $members [$source getName]]} continue
                set master [[$source getMaster] getName]
                if {[is_register $source] || [string match *clk* $master] || [string match spare_* [$source getName]]} continue
                if {[[$source getMaster] isBlock]} continue
                dict set members [$source getName] 1
                lappend following $source
            }
        }
        set front $following
    }
    set area {}
    dict for {name -} $members {
        set inst [$block findInst $name]
        lassign [inst_centre_um $inst] x y
        set master [$inst getMaster]
        set key "[expr {int(floor($x / $::spare_control_bin))}] [expr {int(floor($y / $::spare_control_bin))}]"
        set cell_area [expr {[micron [$master getWidth]] * [micron [$master getHeight]]}]
        dict set area $key [expr {([dict exists $area $key] ? [dict get $area $key] : 0.0) + $cell_area}]
    }
    set bins {}
    dict for {key value} $area {
        if {$value >= $::spare_control_density * $::spare_control_bin * $::spare_control_bin} { dict set bins $key 1 }
    }
    return $bins
}

proc near_bins {bins x y distance} {
    set step $::spare_control_bin
    set i1 [expr {int(floor(($x - $distance) / $step))}]
    set i2 [expr {int(floor(($x + $distance) / $step))}]
    set j1 [expr {int(floor(($y - $distance) / $step))}]
    set j2 [expr {int(floor(($y + $distance) / $step))}]
    for {set i $i1} {$i <= $i2} {incr i} {
        for {set j $j1} {$j <= $j2} {incr j} {
            if {[dict exists $bins "$i $j"]} { return 1 }
        }
    }
    return 0
}

proc bins_in_box {bins x1 y1 x2 y2} {
    set step $::spare_control_bin
    for {set i [expr {int(floor($x1 / $step))}]} {$i <= int(floor($x2 / $step))} {incr i} {
        for {set j [expr {int(floor($y1 / $step))}]} {$j <= int(floor($y2 / $step))} {incr j} {
            if {[dict exists $bins "$i $j"]} { return 1 }
        }
    }
    return 0
}

proc check_grade_spares {clusters gaps row_boxes} {
    global block

    # Mouths to the depth of the gap's width
    set mouths {}
    foreach gap $gaps {
        lassign $gap x1 y1 x2 y2
        set width [expr {$x2 - $x1}]
        lappend mouths [list $x1 [expr {$y1 - $width}] $x2 $y1] [list $x1 $y2 $x2 [expr {$y2 + $width}]]
    }
    set in_mouth 0
    foreach inst [$block getInsts] {
        if {![string match spare_* [$inst getName]]} continue
        set box [$inst getBBox]
        foreach mouth $mouths {
            lassign $mouth x1 y1 x2 y2
            if {[micron [$box xMin]] < $x2 && [micron [$box xMax]] > $x1 && [micron [$box yMin]] < $y2 && [micron [$box yMax]] > $y1} {
                incr in_mouth
                puts "spare [$inst getName] in a gap's mouth at [format {%.1f %.1f} {*}[inst_centre_um $inst]]"
                break
            }
        }
    }
    figure "spare cells in a gap's mouth by its width" $in_mouth "" "none" [expr {$in_mouth == 0}]

    # Places beside the control logic, every 5 um: a cluster's box there
    # (12 by 9 um each way) is clear of the logic by 10 um and within 30 um
    # of it. A control register with no such place within the control
    # reach along its channel lies deep in the logic, and a cluster beside
    # the logic reaches it at the channel reach, as the plan gives.
    set bins [control_bins]
    set core [$block getCoreArea]
    set beside_x {}
    for {set x [expr {ceil([micron [$core xMin]])}]} {$x <= [micron [$core xMax]]} {set x [expr {$x + 5.0}]} {
        for {set y [expr {ceil([micron [$core yMin]])}]} {$y <= [micron [$core yMax]]} {set y [expr {$y + 5.0}]} {
            set region [where $x $y]
            if {$region in {gap "pin rows"}} continue
            if {[bins_in_box $bins [expr {$x - 22}] [expr {$y - 19}] [expr {$x + 22}] [expr {$y + 19}]]} continue
            if {![bins_in_box $bins [expr {$x - 42}] [expr {$y - 39}] [expr {$x + 42}] [expr {$y + 39}]]} continue
            dict lappend beside_x $region $x
        }
    }
    foreach region [dict keys $beside_x] { dict set beside_x $region [lsort -real -unique [dict get $beside_x $region]] }

    # A cluster stands beside the control logic when a cell of it is within
    # 30 um of a bin of that logic. Only such a cluster reaches a control
    # register or control point.
    set beside {}
    foreach cluster $clusters {
        lassign $cluster name - places
        dict set beside $name 0
        foreach {cx cy} $places {
            if {[near_bins $bins $cx $cy $::spare_beside]} { dict set beside $name 1; break }
        }
    }

    # Registers each cluster reaches, at the plan's reach. A control
    # register in a gap, where no control logic stands, or with no such
    # place within the channel reach, has no logic of its own to stand
    # beside, and any cluster reaches it as any other register.
    set registers {}
    set deep 0
    set lone 0
    foreach inst [$block getInsts] {
        if {[string match spare_* [$inst getName]] || ![is_register $inst]} continue
        lassign [inst_centre_um $inst] x y
        set region [where $x $y]
        set control [expr {[control_block [$inst getName]] ne ""}]
        if {$region eq "gap"} {
            set reach [gap_reach $gaps $x]
            if {$control} {
                set control 0
                incr lone
            }
        } elseif {$control && $region ne "pin rows"} {
            set nearest inf
            foreach place [expr {[dict exists $beside_x $region] ? [dict get $beside_x $region] : {}}] {
                set nearest [expr {min($nearest, abs($place - $x))}]
            }
            if {$nearest <= $::spare_control_reach} {
                set reach $::spare_control_reach
            } elseif {$nearest <= $::spare_channel_reach} {
                set reach $::spare_channel_reach
                incr deep
            } else {
                set reach $::spare_channel_reach
                set control 0
                incr lone
            }
        } elseif {$control} {
            set reach $::spare_control_reach
        } else {
            set reach $::spare_channel_reach
        }
        lappend registers [list [$inst getName] $x $y $region [clock_kind $inst] $reach $control]
    }

    # Control points, as the plan has them: every 5 um of each channel
    # within 25 um of a column of control logic bins. They count for the
    # redundancy test and not as registers.
    set columns {}
    dict for {key -} $bins {
        lassign $key i j
        set cx [expr {($i + 0.5) * $::spare_control_bin}]
        set cy [expr {($j + 0.5) * $::spare_control_bin}]
        set region [where $cx $cy]
        if {$region in {gap "pin rows"}} continue
        dict lappend columns $region [list $cx $cy]
    }
    dict for {region list} $columns {
        set xs [lmap column $list { lindex $column 0 }]
        set y [expr {[tcl::mathop::+ {*}[lmap column $list { lindex $column 1 }]] / [llength $list]}]
        for {set x [expr {int([tcl::mathfunc::min {*}$xs] - 25.0)}]} {$x <= int([tcl::mathfunc::max {*}$xs] + 25.0)} {incr x 5} {
            set near 0
            foreach column $xs { if {abs($x - $column) <= 25.0} { set near 1; break } }
            if {!$near} continue
            set reach $::spare_channel_reach
            foreach place [expr {[dict exists $beside_x $region] ? [dict get $beside_x $region] : {}}] {
                if {abs($place - $x) <= $::spare_control_reach} { set reach $::spare_control_reach; break }
            }
            lappend registers [list "control point" [expr {double($x)}] $y $region "" $reach 1]
        }
    }
    set reached {}
    foreach cluster $clusters {
        lassign $cluster name cluster_region places flops
        set list {}
        set index 0
        foreach register $registers {
            lassign $register - x y region - reach control
            if {$control && $cluster_region ne "pin rows" && ![dict get $beside $name]} { incr index; continue }
            if {$region eq "gap" || $region eq $cluster_region} {
                set best inf
                foreach {cx cy} $places {
                    set distance [expr {$region eq "gap" ? abs($x - $cx) + abs($y - $cy) : abs($x - $cx)}]
                    set best [expr {min($best, $distance)}]
                }
                if {$best <= $reach} { lappend list $index }
            }
            incr index
        }
        dict set reached $name $list
    }

    # A cluster is redundant when every register that it reaches is reached
    # by another cluster that has every clock of this one.
    set redundant 0
    foreach cluster $clusters {
        lassign $cluster name - - flops
        set others {}
        foreach other $clusters {
            lassign $other other_name - - other_flops
            if {$other_name eq $name} continue
            set superset 1
            foreach kind $flops { if {$kind ni $other_flops} { set superset 0 } }
            if {$superset} { lappend others $other_name }
        }
        set alone 0
        foreach index [dict get $reached $name] {
            set shared 0
            foreach other $others {
                if {$index in [dict get $reached $other]} { set shared 1; break }
            }
            if {!$shared} { set alone 1; break }
        }
        if {!$alone} {
            incr redundant
            puts "cluster $name is redundant: its [llength [dict get $reached $name]] registers are reached by other clusters with its clocks"
        }
    }
    figure "redundant spare clusters" $redundant "" "none" [expr {$redundant == 0}]

    puts "control registers deep in the control logic, reached at the channel reach: $deep"
    puts "control registers in a gap or beyond the channel reach of the control logic, reached as any register: $lone"

    # Control logic. A cluster stands among it when half or more of the
    # bins in a 10 um ring around the cluster's cells are control logic, so
    # that the logic closes round it.
    set step $::spare_control_bin
    set among 0
    foreach cluster $clusters {
        lassign $cluster name - places
        set xs {}
        set ys {}
        foreach {cx cy} $places { lappend xs $cx; lappend ys $cy }
        set i1 [expr {int(floor(([tcl::mathfunc::min {*}$xs] - $step) / $step))}]
        set i2 [expr {int(floor(([tcl::mathfunc::max {*}$xs] + $step) / $step))}]
        set j1 [expr {int(floor(([tcl::mathfunc::min {*}$ys] - $step) / $step))}]
        set j2 [expr {int(floor(([tcl::mathfunc::max {*}$ys] + $step) / $step))}]
        set ring 0
        set logic 0
        for {set i $i1} {$i <= $i2} {incr i} {
            for {set j $j1} {$j <= $j2} {incr j} {
                if {$i > $i1 && $i < $i2 && $j > $j1 && $j < $j2} continue
                incr ring
                if {[dict exists $bins "$i $j"]} { incr logic }
            }
        }
        if {2 * $logic >= $ring} {
            incr among
            puts "cluster $name among the control logic: $logic of $ring bins around it"
        }
    }
    figure "spare clusters among the control logic" $among "" "none" [expr {$among == 0}]
    set away 0
    set index 0
    foreach register $registers {
        lassign $register register_name - - region kind - control
        if {$control && $register_name ne "control point" && $region ne "gap" && $region ne "pin rows"} {
            set found 0
            foreach cluster $clusters {
                lassign $cluster name - - flops
                if {$kind in $flops && [dict get $beside $name] && $index in [dict get $reached $name]} { set found 1; break }
            }
            if {!$found} { incr away; puts "control register $register_name has no cluster of its clock beside the control logic" }
        }
        incr index
    }
    figure "control registers without a cluster beside their logic" $away "" "none" [expr {$away == 0}]
}
