source [file join [file dirname [info script]] .. load.tcl]
source [file join [file dirname [info script]] .. scan_stitch.tcl]

# SPARE CLUSTERS FROM THE PLACED LAYOUT
# The grade's clusters are drawn from the placed layout of the same run
# (flow/zse_top_83/spare_plan.py --margin, in SPARE_PLAN), since a plan
# drawn from another layout reaches the control registers only where
# that layout put them. The floorplan's clusters held the room: they are
# taken out here, their flops spliced out of the scan chains, and the
# plan's clusters are built in free sites nearest each centre, so that
# no placed cell moves. Each new flop is spliced into the chain beside
# the nearest scan flop on its clock net. CHAINS names the chains as
# stitched, and the stage writes them again as scan_chains.txt.

proc um {value} { expr {round($value * $::dbu)} }
proc micron {value} { expr {$value / double($::dbu)} }

set spare_plan {}
set plan_keep_outs {}
proc spare_cluster {index region x y clocks} { lappend ::spare_plan [list $index $region $x $y $clocks] }
proc spare_keep_out {x1 y1 x2 y2} { lappend ::plan_keep_outs [list $x1 $y1 $x2 $y2] }
source $::env(SPARE_PLAN)
if {![llength $spare_plan]} { stage_fail "no clusters in $::env(SPARE_PLAN)" }

set spare_mix {
    inv_2 2 nand2_1 2 nor2_1 2 and2_1 1 or2_1 1 a21oi_1 1 o21ai_1 1
    xor2_1 1 xnor2_1 1 mux2_1 2 buf_2 1 dlygate4sd3_1 1 diode_2 2
}
set spare_flop sky130_fd_sc_hd__sdfxtp_1
set spare_reach [um 40.0]

# CHAINS AS STITCHED
set chains {}
set handle [open $::env(CHAINS)]
foreach line [split [read $handle] "\n"] {
    if {[regexp {^chain (\d+) (\d+) (\S+)$} $line -> index count latch]} {
        lappend chains [list $index $latch {}]
    } elseif {[regexp {^  (\S+)$} $line -> name]} {
        if {![llength $chains]} { stage_fail "a chain member before any chain in $::env(CHAINS)" }
        set last [lindex $chains end]
        lset chains end 2 [concat [lindex $last 2] [list $name]]
    } elseif {$line ne ""} {
        stage_fail "unparsed line in $::env(CHAINS): $line"
    }
}
close $handle
if {[llength $chains] != 8} { stage_fail "[llength $chains] chains in $::env(CHAINS), not 8" }

proc find {name} {
    set inst [$::block findInst $name]
    if {$inst eq "NULL"} { stage_fail "no instance $name" }
    return $inst
}

# The pin that takes the chain from the member before it
proc chain_input {chain position} {
    lassign $chain - latch members
    if {$position >= [llength $members]} { return [[find $latch] findITerm D] }
    return [[find [lindex $members $position]] findITerm SCD]
}

# OLD CLUSTERS OUT
# A spare flop drives only the next member's scan input. That input takes
# the spare's own scan input net instead.
set removed_flops 0
set removed_area 0
set chain_index 0
foreach chain $chains {
    lassign $chain index latch members
    set kept {}
    foreach name $members {
        if {![string match spare_* $name]} { lappend kept $name; continue }
        set flop [find $name]
        set previous [[$flop findITerm SCD] getNet]
        set output [[$flop findITerm Q] getNet]
        if {$previous eq "NULL" || $output eq "NULL"} { stage_fail "$name is not in its chain" }
        if {[llength [$output getBTerms]]} { stage_fail "$name drives a port" }
        foreach iterm [$output getITerms] {
            if {[$iterm getInst] eq $flop} continue
            set inst [$iterm getInst]
            set keep [$inst isDoNotTouch]
            $inst setDoNotTouch 0
            $iterm disconnect
            $iterm connect $previous
            $inst setDoNotTouch $keep
        }
        set master [$flop getMaster]
        set removed_area [expr {$removed_area + [$master getWidth] * [$master getHeight]}]
        odb::dbInst_destroy $flop
        odb::dbNet_destroy $output
        incr removed_flops
    }
    lset chains $chain_index 2 $kept
    incr chain_index
}
set removed 0
foreach inst [$block getInsts] {
    if {![string match spare_* [$inst getName]]} continue
    set master [$inst getMaster]
    set removed_area [expr {$removed_area + [$master getWidth] * [$master getHeight]}]
    $inst setDoNotTouch 0
    odb::dbInst_destroy $inst
    incr removed
}
foreach net [$block getNets] {
    if {[string match spare_* [$net getName]]} {
        if {[llength [$net getITerms]] || [llength [$net getBTerms]]} { stage_fail "spare net [$net getName] still has pins" }
        odb::dbNet_destroy $net
    }
}
puts [format "floorplan clusters out: %d cells, %d of them flops, %.0f um2" [expr {$removed + $removed_flops}] $removed_flops [expr {$removed_area / double($dbu) / $dbu}]]

# A chain may not end on a synchroniser's first stage.
foreach chain $chains {
    lassign $chain index latch members
    if {[synchroniser_stage [find [lindex $members end]]]} { stage_fail "chain $index would end on a synchroniser stage" }
}

# FREE SITES
# Taken by every cell, with a site either side of each tie cell as the
# placer pads them, and by every keep-out of the plan.
set site_width [[[lindex [$block getRows] 0] getSite] getWidth]
set rows {}
foreach row [$block getRows] {
    set box [$row getBBox]
    lappend rows [list [$box yMin] [$box xMin] [$box xMax] [$row getOrient]]
}
set row_height [expr {[[[lindex [$block getRows] 0] getSite] getHeight]}]
set row_ys [lsort -integer -unique [lmap row $rows { lindex $row 0 }]]
set row_base [lindex $row_ys 0]
set row_set [dict create]
foreach y $row_ys { dict set row_set $y 1 }
set taken {}
proc take {x1 y1 x2 y2} {
    set first [expr {max(0, int(floor(($y1 - $::row_base) / double($::row_height))))}]
    set last [expr {int(ceil(($y2 - $::row_base) / double($::row_height))) - 1}]
    for {set k $first} {$k <= $last} {incr k} {
        set y [expr {$::row_base + $k * $::row_height}]
        if {[dict exists $::row_set $y]} { dict lappend ::taken $y [list $x1 $x2] }
    }
}
foreach inst [$block getInsts] {
    set box [$inst getBBox]
    set pad [expr {[[$inst getMaster] getName] eq $tie_master ? $site_width : 0}]
    take [expr {[$box xMin] - $pad}] [$box yMin] [expr {[$box xMax] + $pad}] [$box yMax]
}
foreach blockage [$block getBlockages] {
    if {[$blockage isSoft]} continue
    set box [$blockage getBBox]
    take [$box xMin] [$box yMin] [$box xMax] [$box yMax]
}
foreach box $plan_keep_outs {
    lassign [lmap value $box { um $value }] x1 y1 x2 y2
    take $x1 $y1 $x2 $y2
}

# The free site nearest the centre with room for a cell of this width
proc free_spot {cx cy width} {
    set best ""
    set best_distance inf
    foreach row $::rows {
        lassign $row y x_min x_max orient
        set dy [expr {abs($y + $::row_height / 2 - $cy)}]
        if {$dy > $::spare_reach || $dy >= $best_distance} continue
        set spans [lsort -integer -index 0 [expr {[dict exists $::taken $y] ? [dict get $::taken $y] : {}}]]
        set start $x_min
        foreach span [concat $spans [list [list $x_max $x_max]]] {
            lassign $span a b
            set end [expr {min($a, $x_max)}]
            # Sites run from the row's start on its grid.
            set first [expr {$x_min + int(ceil(($start - $x_min) / double($::site_width))) * $::site_width}]
            set last [expr {$x_min + int(floor(($end - $width - $x_min) / double($::site_width))) * $::site_width}]
            if {$last >= $first} {
                set x [expr {$cx - $width / 2}]
                set x [expr {$x_min + int(round(($x - $x_min) / double($::site_width))) * $::site_width}]
                set x [expr {max($first, min($last, $x))}]
                set distance [expr {abs($x + $width / 2 - $cx) + $dy}]
                if {$distance < $best_distance && abs($x + $width / 2 - $cx) <= $::spare_reach} {
                    set best [list $x $y $orient]
                    set best_distance $distance
                }
            }
            set start [expr {max($start, $b)}]
        }
    }
    return $best
}

proc place_spare {name master cx cy pad} {
    set cell [$::db findMaster $master]
    if {$cell eq "NULL"} { stage_fail "no master $master" }
    set width [expr {[$cell getWidth] + 2 * $pad * $::site_width}]
    set spot [free_spot $cx $cy $width]
    if {$spot eq ""} { stage_fail "no free site for $name within 40 um of its cluster" }
    lassign $spot x y orient
    dict lappend ::taken $y [list $x [expr {$x + $width}]]
    set inst [odb::dbInst_create $::block $cell $name]
    $inst setOrient $orient
    $inst setLocation [expr {$x + $pad * $::site_width}] $y
    $inst setPlacementStatus FIRM
    return $inst
}

# Clock nets of the spare flops, by the kind that the plan names
proc gate_output {name} {
    set inst [$::block findInst $name]
    if {$inst eq "NULL"} { stage_fail "no clock gate $name" }
    return [[$inst findITerm GCLK] getNet]
}
set spare_clocks [dict create \
    free [[$block findBTerm clk] getNet] \
    datapath [gate_output u_datapath_gate.u_cell] \
    axi [gate_output u_axi_gate.u_cell]]

# Each chain member's chain, clock net and place, to find a new flop's
# neighbour
set members {}
set chain_index 0
foreach chain $chains {
    foreach name [lindex $chain 2] {
        set inst [find $name]
        set net [clock_net $inst]
        lappend members [list $name $chain_index [expr {$net in {"" NULL} ? "" : [$net getName]}] {*}[inst_centre $inst]]
    }
    incr chain_index
}

# The chains stay within one flop of each other in length: the longest
# after the old flops went out take the extra flop where the count does not
# divide by eight, and each chain takes new flops up to its share.
set new_flops 0
foreach cluster $spare_plan { incr new_flops [llength [lindex $cluster 4]] }
set lengths [lmap chain $chains { llength [lindex $chain 2] }]
set total [expr {[tcl::mathop::+ {*}$lengths] + $new_flops}]
set share [expr {$total / 8}]
set extra [expr {$total % 8}]
set order [lsort -integer -decreasing -indices $lengths]
set room [lrepeat 8 0]
foreach chain_index $order {
    set target [expr {$share + ($extra > 0 ? 1 : 0)}]
    if {$extra > 0} { incr extra -1 }
    set need [expr {$target - [lindex $lengths $chain_index]}]
    if {$need < 0} { stage_fail "chain $chain_index holds [lindex $lengths $chain_index] flops, over its share of $target" }
    lset room $chain_index $need
}

# The new flop goes into the chain just after its nearest member on the
# same clock net among the chains with room, or else its nearest member
# there on any clock, and takes that member's scan enable net.
proc splice_in {flop clock_net} {
    lassign [inst_centre $flop] x y
    set best ""
    foreach same {1 0} {
        set best_distance inf
        foreach entry $::members {
            lassign $entry name chain_index clock mx my
            if {[lindex $::room $chain_index] <= 0 || ($same && $clock ne [$clock_net getName])} continue
            set distance [expr {abs($mx - $x) + abs($my - $y)}]
            if {$distance < $best_distance} { set best $name; set best_distance $distance; set best_chain $chain_index }
        }
        if {$best ne ""} break
    }
    if {$best eq ""} { stage_fail "no chain with room for [$flop getName]" }
    set chain_index $best_chain
    lset ::room $chain_index [expr {[lindex $::room $chain_index] - 1}]
    set chain [lindex $::chains $chain_index]
    set position [lsearch -exact [lindex $chain 2] $best]
    set next [chain_input $chain [expr {$position + 1}]]
    set net [$next getNet]
    if {$net eq "NULL"} { stage_fail "the chain after $best is open" }
    [$flop findITerm SCD] connect $net
    set output [odb::dbNet_create $::block "[$flop getName]__q"]
    [$flop findITerm Q] connect $output
    set inst [$next getInst]
    set keep [$inst isDoNotTouch]
    $inst setDoNotTouch 0
    $next disconnect
    $next connect $output
    $inst setDoNotTouch $keep
    [$flop findITerm SCE] connect [[[find $best] findITerm SCE] getNet]
    lset ::chains $chain_index 2 [linsert [lindex $chain 2] [expr {$position + 1}] [$flop getName]]
    lappend ::members [list [$flop getName] $chain_index [$clock_net getName] $x $y]
    return [expr {$best_distance / double($::dbu)}]
}

# NEW CLUSTERS
set spare_count 0
set spare_area 0
set spare_flops [dict create free 0 datapath 0 axi 0]
set farthest_cell 0.0
set farthest_link 0.0
foreach cluster $spare_plan {
    lassign $cluster index region x y clocks
    set prefix spare_$index
    set cx [um $x]
    set cy [um $y]

    set tie [place_spare ${prefix}_tie $tie_master $cx $cy 1]
    set low [odb::dbNet_create $block ${prefix}_lo]
    set high [odb::dbNet_create $block ${prefix}_hi]
    [$tie findITerm LO] connect $low
    [$tie findITerm HI] connect $high
    set cells [list $tie]

    foreach clock $clocks {
        set flop [place_spare ${prefix}_flop_$clock $spare_flop $cx $cy 0]
        [$flop findITerm CLK] connect [dict get $spare_clocks $clock]
        [$flop findITerm D] connect $low
        set farthest_link [expr {max($farthest_link, [splice_in $flop [dict get $spare_clocks $clock]])}]
        lappend cells $flop
        dict incr spare_flops $clock
    }

    set tied 0
    foreach {kind count} $spare_mix {
        for {set n 0} {$n < $count} {incr n} {
            set inst [place_spare ${prefix}_${kind}_$n sky130_fd_sc_hd__$kind $cx $cy 0]
            foreach iterm [$inst getITerms] {
                if {![$iterm isInputSignal] || $kind eq "diode_2"} continue
                $iterm connect [expr {$tied % 2 ? $high : $low}]
                incr tied
            }
            lappend cells $inst
        }
    }
    foreach inst $cells {
        if {[$inst findITerm CLK] eq "NULL"} { $inst setDoNotTouch 1 }
        lassign [inst_centre $inst] ix iy
        set farthest_cell [expr {max($farthest_cell, (abs($ix - $cx) + abs($iy - $cy)) / double($dbu))}]
        set master [$inst getMaster]
        set spare_area [expr {$spare_area + [$master getWidth] * [$master getHeight]}]
        incr spare_count
    }
}
global_connect
puts [format "spares: %d clusters, %d cells, %.0f um2, flops free %d, datapath %d, axi %d" \
    [llength $spare_plan] $spare_count [expr {$spare_area / double($dbu) / $dbu}] \
    [dict get $spare_flops free] [dict get $spare_flops datapath] [dict get $spare_flops axi]]
puts [format "spare cells: farthest %.1f um from their cluster's centre; new flops: farthest %.1f um from their chain neighbour" \
    $farthest_cell $farthest_link]

# CHAINS AS SPLICED
set report [open $output_dir/scan_chains.txt w]
foreach chain $chains {
    lassign $chain index latch members
    puts $report "chain $index [llength $members] $latch"
    foreach name $members { puts $report "  $name" }
    puts [format "chain %d: %5d flops" $index [llength $members]]
}
close $report

# CHECKS
check_placement
estimate_parasitics -placement
report_worst_slack -max -digits 3
report_tns -max -digits 3
check_supplies 1

write_stage
write_verilog $output_dir/$design.v
