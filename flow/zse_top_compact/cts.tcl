source [file join [file dirname [info script]] .. zse_top corners.tcl]
source [file join [file dirname [info script]] matching.tcl]

set clock_buffers {sky130_fd_sc_hd__clkbuf_4 sky130_fd_sc_hd__clkbuf_8 sky130_fd_sc_hd__clkbuf_16}
# TOP_CLOCK_BUFFERS narrows the list. In the speed grade's layout with its
# own spare plan, a clkbuf_4 at the third level of the always-on tree gave
# its leaf a 0.39 ns edge, and the lock-up latches behind it came 0.3 ns
# after every other register, which put the skew over 0.8 ns.
if {[info exists ::env(TOP_CLOCK_BUFFERS)] && $::env(TOP_CLOCK_BUFFERS) ne ""} { set clock_buffers $::env(TOP_CLOCK_BUFFERS) }

# CLOCK NETWORK
# Found from the clk pin: the root buffer, and on its net the partition
# gate and a feed buffer for each of the top's branches. The feed whose
# net holds the datapath gate or the half-rate gate starts that branch,
# the third one the always-on registers.
proc output_net {inst} {
    foreach iterm [$inst getITerms] {
        if {[$iterm isOutputSignal]} { return [$iterm getNet] }
    }
    return ""
}
proc is_gate {inst} { string match *dlclkp* [[$inst getMaster] getName] }

set partitions {}
foreach inst [$block getInsts] {
    if {[[$inst getMaster] getName] eq "zse_strip"} { lappend partitions $inst }
}
set partitions [lsort -command {apply {{a b} {expr {[[$a getBBox] xMin] - [[$b getBBox] xMin]}}}} $partitions]

set root ""
foreach iterm [[[$block findBTerm clk] getNet] getITerms] { set root [$iterm getInst] }
set partition_gate ""
set feeds [dict create]
set gates [dict create]
foreach iterm [[output_net $root] getITerms] {
    set inst [$iterm getInst]
    if {$inst eq $root} continue
    if {[is_gate $inst]} { set partition_gate $inst; continue }
    set branch always-on
    foreach load [[output_net $inst] getITerms] {
        set gate [$load getInst]
        if {![is_gate $gate]} continue
        set branch half-rate
        foreach sink [[output_net $gate] getITerms] {
            if {[[[$sink getInst] getMaster] getName] eq $sram_master} { set branch datapath }
        }
        dict set gates $branch $gate
    }
    dict set feeds $branch $inst
}
foreach branch {always-on datapath half-rate} {
    if {![dict exists $feeds $branch]} { stage_fail "no $branch branch on the clock root" }
}
if {$partition_gate eq ""} { stage_fail "no partition gate on the clock root" }
set datapath_gate [dict get $gates datapath]
set axi_gate [dict get $gates half-rate]
set always_on [dict get $feeds always-on]
set always_on_net [output_net $always_on]
set tree_nets [list $always_on_net [output_net $datapath_gate] [output_net $axi_gate]]
puts "top trees on [join [lmap net $tree_nets { $net getName }] {, }]"

# TOP TREES
# Only the top's own nets get trees, so that the H-tree is not buffered
# again. The SRAMs' clock pins are sinks of the datapath tree.
set_placement_padding -masters $tie_master -left 1 -right 1
# Clusters of up to 250 um keep the datapath tree, which spans the die,
# at seven levels. With 100 um it took eleven and came out 1.6 ns later,
# and so did a bound on skew under 0.6 ns. Options of the router's own
# come in CTS_ARGS from the tool settings.
set tree_args [expr {[info exists ::env(CTS_ARGS)] ? $::env(CTS_ARGS) : {}}]
clock_tree_synthesis -clk_nets [lmap net $tree_nets { $net getName }] \
    -buf_list $clock_buffers -root_buf sky130_fd_sc_hd__clkbuf_16 \
    -sink_clustering_size 30 -sink_clustering_max_diameter 250 {*}$tree_args
set_propagated_clock [all_clocks]

# SINKS
# Clock pins below a net through the tree's buffers and inverters.
proc tree_sinks {net} {
    set sinks {}
    set frontier [list $net]
    while {[llength $frontier]} {
        set next {}
        foreach current $frontier {
            foreach iterm [$current getITerms] {
                if {[$iterm isOutputSignal] || [[$iterm getMTerm] getSigType] in {POWER GROUND}} continue
                set inst [$iterm getInst]
                if {[regexp {__(clk)?(buf|inv)_} [[$inst getMaster] getName]]} {
                    lappend next [output_net $inst]
                } else {
                    lappend sinks "[$inst getName]/[[$iterm getMTerm] getName]"
                }
            }
        }
        set frontier $next
    }
    return $sinks
}

# Internal clock latency of the partition from its view, the mean of its
# shortest and longest clock tree path at the slew of the taps.
proc partition_latency {liberty} {
    set slew [get_property [get_pins [[lindex $::partitions 0] getName]/clk] slew_max]
    expr {([view_tree_path $liberty min_clock_tree_path $slew] + [view_tree_path $liberty max_clock_tree_path $slew]) / 2.0}
}

set register_pins [dict create]
foreach {branch net} [list always-on $always_on_net datapath [output_net $datapath_gate] half-rate [output_net $axi_gate]] {
    set pins {}
    foreach pin [tree_sinks $net] {
        set inst [$block findInst [file dirname $pin]]
        if {![is_gate $inst]} { lappend pins $pin }
    }
    dict set register_pins $branch $pins
}

# LATENCY TARGET
# Every register of the top that exchanges data with a partition should
# see the clock when the partition's registers do, at the tap arrival
# plus the partition's own tree.
set tap_pins [lmap partition $partitions { format %s/clk [$partition getName] }]
set branches [list partition always-on datapath half-rate]

# Mean arrival of a branch at its registers. For the partitions that is
# the mean tap arrival plus their own tree.
proc branch_latency {branch corner} {
    if {$branch eq "partition"} {
        set inside [partition_latency [expr {$corner eq "ss" ? $::env(STRIP_VIEW_SS) : $::env(STRIP_VIEW_FF)}]]
        return [expr {[mean_arrival $::tap_pins $corner] + $inside}]
    }
    mean_arrival [dict get $::register_pins $branch] $corner
}
proc report_latencies {label} {
    foreach corner {ss ff} {
        set line [format "latency %-8s %s" $label $corner]
        foreach branch $::branches {
            append line [format " %s %.3f" $branch [branch_latency $branch $corner]]
        }
        puts $line
    }
}
estimate_wires placement
report_latencies built

# BRANCH MATCHING
# A chain of clock buffers at the root of a branch, between the root net
# and its gate or feed buffer, moves the branch later. The chain is first
# made of clkbuf_4 to within a buffer of the aim, then each of its cells
# is resized one step at a time while that brings the branch nearer. The partition branch is measured at the taps at ss and ff
# against the table. A top branch is measured at its registers at ss.

proc match_error {branch aims} {
    set worst 0.0
    dict for {corner aim} $aims {
        if {$branch eq "partition"} {
            set error [expr {[mean_arrival $::tap_pins $corner] - $aim}]
        } else {
            set error [expr {[branch_latency $branch $corner] - $aim}]
        }
        if {abs($error) > abs($worst)} { set worst $error }
    }
    return $worst
}


# Chain of a branch, inserted at its root pin to within a buffer of the
# aim.
proc insert_chain {branch root_pin aims} {
    set short [expr {-[match_error $branch $aims]}]
    set chain {}
    for {set i 0} {$i < max(0, int(round($short / 0.22)))} {incr i} {
        lappend chain [insert_delay $root_pin sky130_fd_sc_hd__clkbuf_4]
    }
    return $chain
}

# The taps go to the table at ss and ff. The top's branches go to the
# table's tap plus the partition's own mean at ss, where the partition's
# registers see the clock. None can be made earlier, and the partition
# outputs' hold budget covers only 0.4 ns between the means, so a top
# branch that builds later than that stops the stage.
set inside_ss [partition_latency $::env(STRIP_VIEW_SS)]
set top_aim [expr {[dict get $tap_aim ss] + $inside_ss}]
puts [format "top branch aim at ss: %.3f ns (tap %.3f ns and the partition's own %.3f ns)" $top_aim [dict get $tap_aim ss] $inside_ss]
foreach branch {always-on datapath half-rate} {
    set built [branch_latency $branch ss]
    if {$built > $top_aim + 0.015} {
        stage_fail [format "the %s branch builds at %.3f ns at ss, later than its aim of %.3f ns" $branch $built $top_aim]
    }
}

# Every chain changes the load on the root net, and so every branch's
# arrival, so the chains are inserted first and then trimmed in turn,
# twice over.
dict set feeds partition $partition_gate
set root_pins [dict create]
set aims [dict create]
set chains [dict create]
foreach branch $branches {
    dict set root_pins $branch [[dict get $feeds $branch] getName]/[expr {$branch eq "partition" ? "CLK" : "A"}]
    dict set aims $branch [expr {$branch eq "partition" ? $tap_aim : [dict create ss $top_aim]}]
    dict set chains $branch [insert_chain $branch [dict get $root_pins $branch] [dict get $aims $branch]]
}
estimate_wires placement
proc trim_all {} {
    foreach branch $::branches {
        lassign [trim_chain $branch [dict get $::aims $branch] [dict get $::chains $branch] [dict get $::root_pins $branch] {estimate_wires placement}] chain error
        dict set ::chains $branch $chain
        dict set ::errors $branch $error
    }
}
set errors [dict create]
trim_all
trim_all
dict for {branch chain} $chains { report_chain $branch $chain [dict get $errors $branch] }
report_latencies matched

# CONSTRAINTS AFTER THE TREE
# Port budgets now count from the tree's mean arrival at the registers.
set ::clock_tree_built 1
estimate_wires placement
reread_constraints

# REPAIR
# Setup at ss and hold at both corners, with a margin for the wires that
# routing adds. The H-tree and the delay chains are kept from repair.
repair_limits 20
estimate_wires placement
reread_constraints
repair_timing -setup
repair_timing -hold -hold_margin 0.05
repair_limits 20
set_placement_padding -masters $tie_master -left 1 -right 1
detailed_placement
estimate_wires placement

# Legalization moves the chains' cells and changes their wires, so they
# are trimmed once more and placed again.
trim_all
detailed_placement
check_placement
estimate_wires placement
dict for {branch chain} $chains { report_chain $branch $chain [dict get $errors $branch] }
report_latencies repaired

# REPORTS
report_slacks
report_clock_skew -digits 3
report_clock_latency -clock clk -digits 3
report_taps $partitions $output_dir/taps.txt
foreach corner {ss ff} {
    set error [expr {[mean_arrival $tap_pins $corner] - [dict get $tap_aim $corner]}]
    puts [format "tap aim %s: mean tap %+.3f ns from the table" $corner $error]
    if {abs($error) > $tap_tolerance} { stage_fail [format "the taps at %s are %+.3f ns from the table" $corner $error] }
}

check_supplies 1
check_macros
check_constrained

write_stage
