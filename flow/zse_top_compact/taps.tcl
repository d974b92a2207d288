set ::clock_tree_built 1
source [file join [file dirname [info script]] .. zse_top corners.tcl]
source [file join [file dirname [info script]] .. eco.tcl]
source [file join [file dirname [info script]] matching.tcl]

# TAPS ON THE ROUTED TOP
# The clock tree stage matches the taps on its own drawn wires, with the
# rest of the top unrouted. Routed wires beside the trunk add to its load,
# and in the first routed compact top the ss taps came 0.045 ns later than
# the clock tree stage had put them. Here the partition branch's chain is
# resized again on extracted wires, its cells are legalised with every
# other cell locked, and their nets are routed again. A cell may be added
# or taken out where resizing cannot reach the table.
set partitions {}
foreach inst [$block getInsts] {
    if {[[$inst getMaster] getName] eq "zse_strip"} { lappend partitions $inst }
}
set tap_pins [lmap partition [lsort -command {apply {{a b} {expr {[[$a getBBox] xMin] - [[$b getBBox] xMin]}}}} $partitions] {
    format %s/clk [$partition getName]
}]

# The chain runs from the root net to the partition gate: the clock
# buffers met going back from the gate's clock pin, up to the root buffer,
# which the clk port drives. The gate is met going
# back from a tap through the H-tree's buffers.
proc driver_of {iterm} {
    foreach other [[$iterm getNet] getITerms] {
        if {[$other isOutputSignal]} { return [$other getInst] }
    }
    return ""
}
set partition_gate [driver_of [[$block findInst [file dirname [lindex $tap_pins 0]]] findITerm clk]]
while {$partition_gate ne "" && ![string match *dlclkp* [[$partition_gate getMaster] getName]]} {
    set partition_gate [driver_of [$partition_gate findITerm A]]
}
if {$partition_gate eq ""} { stage_fail "no partition gate ahead of the taps" }
set chain {}
set pin [$partition_gate findITerm CLK]
while {1} {
    set driver [driver_of $pin]
    if {$driver eq "" || [$driver getMaster] ni $chain_masters} break
    if {[llength [[[$driver findITerm A] getNet] getBTerms]]} break
    set chain [linsert $chain 0 $driver]
    set pin [$driver findITerm A]
}
if {![llength $chain]} { stage_fail "no delay chain ahead of [$partition_gate getName]" }

proc match_error {branch aims} {
    set worst 0.0
    dict for {corner aim} $aims {
        set error [expr {[mean_arrival $::tap_pins $corner] - $aim}]
        if {abs($error) > abs($worst)} { set worst $error }
    }
    return $worst
}
proc report_taps_error {label} {
    foreach corner {ss ff} {
        puts [format "tap aim %s %s: mean tap %.3f ns, %+.3f ns from the table" $label $corner \
            [mean_arrival $::tap_pins $corner] [expr {[mean_arrival $::tap_pins $corner] - [dict get $::tap_aim $corner]}]]
    }
}

# PARASITICS
extract_wires routed
reread_constraints
eco_figures before
report_taps_error routed

# RESIZE, LEGALISE AND ROUTE
# Up to two rounds, while the taps stand more than half a step from where
# the chain can put them.
for {set round 1} {$round <= 2} {incr round} {
    eco_snapshot
    global_route -start_incremental
    lassign [trim_chain partition $tap_aim $chain [$partition_gate getName]/CLK] chain error
    report_chain partition $chain $error
    set changed [eco_changes]
    if {![llength $changed]} {
        global_route -end_incremental
        break
    }
    remove_fillers
    set_placement_padding -masters $tie_master -left 1 -right 1
    eco_legalise $changed
    eco_reroute [lindex $top_layers 0] [lindex $top_layers 1]
    eco_fill
    set_placement_padding -masters $tie_master -left 0 -right 0
    check_placement
    extract_wires taps
    reread_constraints
    report_taps_error "round $round"
}
eco_figures after
foreach corner {ss ff} {
    set error [expr {[mean_arrival $tap_pins $corner] - [dict get $tap_aim $corner]}]
    if {abs($error) > $tap_tolerance} { stage_fail [format "the taps at %s are %+.3f ns from the table" $corner $error] }
}

# CHECKS
eco_route_checks
check_supplies 1
check_macros
check_constrained

write_stage
