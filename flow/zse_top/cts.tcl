source [file join [file dirname [info script]] corners.tcl]

set clock_buffers {sky130_fd_sc_hd__clkbuf_4 sky130_fd_sc_hd__clkbuf_8 sky130_fd_sc_hd__clkbuf_16}
set delay_buffers {sky130_fd_sc_hd__clkbuf_1 sky130_fd_sc_hd__clkbuf_2 sky130_fd_sc_hd__clkbuf_4}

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

# Mean latest arrival over a list of pins in one corner.
proc mean_arrival {pins corner} {
    set total 0.0
    foreach pin $pins { set total [expr {$total + [clock_arrival $pin $corner]}] }
    expr {$total / [llength $pins]}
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

# DELAY AT THE ROOTS
# Each branch but the latest gets a chain of clock buffers at its root,
# between the root net and the branch's gate or feed buffer, until its
# mean arrival at ss lies within half a buffer of the latest one. The
# partitions' chain stands ahead of their gate, so that the H-tree stays
# as it is drawn.
set buffer_delay [dict create sky130_fd_sc_hd__clkbuf_1 0.30 sky130_fd_sc_hd__clkbuf_2 0.33 sky130_fd_sc_hd__clkbuf_4 0.36]
proc add_delay {branch root_pin target} {
    set added 0
    for {set round 0} {$round < 40} {incr round} {
        set short [expr {$target - [branch_latency $branch ss]}]
        set cell ""
        foreach candidate [lreverse $::delay_buffers] {
            set step [dict get $::buffer_delay $candidate]
            if {$step <= $short + $step / 2} { set cell $candidate; break }
        }
        if {$cell eq ""} break
        set load [$::block findInst [file dirname $root_pin]]
        set kept [$load isDoNotTouch]
        $load setDoNotTouch 0
        set inst [insert_buffer -buffer_cell $cell -load_pins [get_pins $root_pin] \
            -buffer_name clock_delay -net_name clock_delay]
        $load setDoNotTouch $kept
        set_dont_touch $inst
        incr added
        estimate_wires placement
    }
    puts [format "%s branch: %d delay buffers at its root" $branch $added]
}
set target [tcl::mathfunc::max {*}[lmap branch $branches { branch_latency $branch ss }]]
puts [format "latency target at ss %.3f ns" $target]
dict set feeds partition $partition_gate
foreach branch $branches {
    set root_pin [[dict get $feeds $branch] getName]/[expr {$branch eq "partition" ? "CLK" : "A"}]
    add_delay $branch $root_pin $target
}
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
check_placement
estimate_wires placement
report_latencies repaired

# REPORTS
report_slacks
report_clock_skew -digits 3
report_clock_latency -clock clk -digits 3
report_taps $partitions $output_dir/taps.txt

check_supplies 1
check_macros
check_constrained

write_stage
