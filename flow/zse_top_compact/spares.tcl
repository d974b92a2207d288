# SPARE CLUSTERS
# Fixed clusters of spare cells for metal-only fixes, at the centres of the
# plan in spare_plan.tcl. Every input is tied to the cluster's own tie
# cell and every output is open. The flops are plain flops here, so that
# the scan stage swaps and the stitch chains them as any other, and each
# takes a branch of its clock from the tree builder. Gates and ties are
# kept from repair. Flops are not, because the tree builder refuses to
# connect a flop that is, and the tie nets are not, because the scan stage
# moves each flop's pins to its scan twin.

set spare_plan {}
set plan_keep_outs {}
proc spare_cluster {index region x y clocks} { lappend ::spare_plan [list $index $region $x $y $clocks] }
proc spare_keep_out {x1 y1 x2 y2} { lappend ::plan_keep_outs [list $x1 $y1 $x2 $y2] }
source $::env(SPARE_PLAN)

set spare_mix {
    inv_2 2 nand2_1 2 nor2_1 2 and2_1 1 or2_1 1 a21oi_1 1 o21ai_1 1
    xor2_1 1 xnor2_1 1 mux2_1 2 buf_2 1 dlygate4sd3_1 1 diode_2 2
}
set spare_flop sky130_fd_sc_hd__dfxtp_1
set spare_reach [expr {round(40 * $dbu)}]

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

# KEEP-OUTS
# No spare stands in an SRAM gap or its mouth, by the clock root at the
# clk pin, in the trunk's gap column through the channels above the lower
# row, or in the trunk's column to the first split. The boxes are marked
# as used sites, so that no spare is placed in them.
set keep_outs {}
foreach row_y [list $upper_y $lower_y] {
    foreach {x1 x2} $gap_edges {
        lappend keep_outs [list $x1 [expr {$row_y - $mouth}] $x2 [expr {$row_y + $sram_height + $mouth}]]
    }
}
set root_x [snap $centre_x $pin_step]
lappend keep_outs [list [expr {$root_x - 60.0}] $core_y [expr {$root_x + 60.0}] [expr {$lower_y - $mouth}]]
set trunk_gap_x {}
foreach {x1 x2} [lrange $gap_edges 2 5] { lappend trunk_gap_x [list $x1 $x2 [expr {abs(($x1 + $x2) / 2 - $root_x)}]] }
lassign [lindex [lsort -real -index 2 $trunk_gap_x] 0] trunk_left trunk_right
lappend keep_outs [list $trunk_left [expr {$lower_y + $sram_height}] $trunk_right $partition_y]
set split_x [expr {([[[lindex $partitions 1] getBBox] xMax] + [[[lindex $partitions 2] getBBox] xMin]) / 2.0 / $dbu}]
lappend keep_outs [list [expr {$split_x - 20.0}] [expr {$upper_y + $sram_height}] [expr {$split_x + 20.0}] $partition_y]

# A plan may add boxes of its own, such as deeper mouths.
set keep_outs [concat $keep_outs $plan_keep_outs]

start_fixing $block
foreach box $keep_outs {
    lassign [lmap value $box { expr {round($value * $dbu)} }] x1 y1 x2 y2
    dict for {y segments} $row_segments {
        if {$y + $row_height_dbu > $y1 && $y < $y2} { dict lappend used_sites $y [list $x1 $x2] }
    }
}

# CLUSTERS
proc place_spare {name master centre_x centre_y pad} {
    set cell [$::db findMaster $master]
    if {$cell eq "NULL"} { stage_fail "no master $master" }
    set inst [odb::dbInst_create $::block $cell $name]
    set site [[[lindex [$::block getRows] 0] getSite] getWidth]
    set width [expr {[footprint $cell] + 2 * $pad * $site}]
    set spot [find_spot $centre_x $centre_y $width $::spare_reach]
    if {$spot eq ""} { stage_fail "no room for $name within 40 um of its cluster" }
    lassign $spot x y orient
    dict lappend ::used_sites $y [list $x [expr {$x + $width}]]
    $inst setOrient $orient
    $inst setLocation [expr {$x + $pad * $site}] $y
    $inst setPlacementStatus FIRM
    return $inst
}

set spare_count 0
set spare_area 0
set spare_flops [dict create free 0 datapath 0 axi 0]
foreach cluster $spare_plan {
    lassign $cluster index region x y clocks
    set prefix spare_$index
    set cx [expr {round($x * $dbu)}]
    set cy [expr {round($y * $dbu)}]

    # The tie cell keeps a site free either side, as legalisation gives
    # every tie cell.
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
        lappend cells $flop
        dict incr spare_flops $clock
    }

    # Inputs alternate between the two tie outputs, so that each carries
    # about half of the cluster's loads. Diodes are left open.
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
    }

    foreach inst $cells {
        set master [$inst getMaster]
        set spare_area [expr {$spare_area + [$master getWidth] * [$master getHeight]}]
        incr spare_count
    }
}
puts [format "spares: %d clusters, %d cells, %.0f um2, flops free %d, datapath %d, axi %d" \
    [llength $spare_plan] $spare_count [expr {$spare_area / double($dbu) / $dbu}] \
    [dict get $spare_flops free] [dict get $spare_flops datapath] [dict get $spare_flops axi]]
