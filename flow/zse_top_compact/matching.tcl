# TAP TABLE
# The partition is reused unchanged, so its table of tap arrivals is the
# aim of the matching step. The file is read in an interpreter of its own
# in which every SDC command is ignored.
set reader [interp create]
$reader eval {proc unknown {args} {}}
if {[catch {$reader eval [list source $::env(TAP_SDC)]} message]} { stage_fail "reading $::env(TAP_SDC): $message" }
set tap_table [$reader eval {set tap_arrival}]
interp delete $reader
set tap_aim [dict create ss [dict get $tap_table slow] ff [dict get $tap_table fast]]
set tap_tolerance 0.05
puts [format "tap aim: ss %.3f ns, ff %.3f ns, tolerance %.3f ns" [dict get $tap_aim ss] [dict get $tap_aim ff] $tap_tolerance]

# DELAY CHAINS
# Chains of clock buffers from clkbuf_1 to clkbuf_16. At the small loads
# of a chain one cell takes from about 0.16 ns (clkbuf_1) to 0.30 ns
# (clkbuf_16) at ss, in steps of 0.02 to 0.04 ns, so two or more cells
# reach every delay. With clkbuf_1 to clkbuf_4 alone the first trunk with
# a repeater fell between two cells (0.32 to 0.36 ns) and three (0.48 to
# 0.54 ns). The error of a branch against its aims comes from
# match_error, which the stage defines.
set chain_masters [lmap name {sky130_fd_sc_hd__clkbuf_1 sky130_fd_sc_hd__clkbuf_2 sky130_fd_sc_hd__clkbuf_4
                              sky130_fd_sc_hd__clkbuf_8 sky130_fd_sc_hd__clkbuf_16} { $db findMaster $name }]

# Mean latest arrival over a list of pins in one corner.
proc mean_arrival {pins corner} {
    set total 0.0
    foreach pin $pins { set total [expr {$total + [clock_arrival $pin $corner]}] }
    expr {$total / [llength $pins]}
}

# A new cell goes between the chain and its load, the root pin.
proc insert_delay {root_pin cell} {
    set load [$::block findInst [file dirname $root_pin]]
    set kept [$load isDoNotTouch]
    $load setDoNotTouch 0
    set inst [insert_buffer -buffer_cell $cell -load_pins [get_pins $root_pin] -buffer_name clock_delay -net_name clock_delay]
    $load setDoNotTouch $kept
    return [$::block findInst [get_full_name $inst]]
}

# A cell taken out of a chain hands its loads to its input net.
proc remove_delay {inst} {
    set input [[$inst findITerm A] getNet]
    set output [[$inst findITerm X] getNet]
    foreach iterm [$output getITerms] {
        if {[$iterm getInst] eq $inst} continue
        set load [$iterm getInst]
        set kept [$load isDoNotTouch]
        $load setDoNotTouch 0
        $iterm disconnect
        $iterm connect $input
        $load setDoNotTouch $kept
    }
    $inst setDoNotTouch 0
    odb::dbInst_destroy $inst
    odb::dbNet_destroy $output
}

# Resize one cell of the chain a step up or down while the error shrinks.
proc resize_chain {branch aims chain} {
    set error [match_error $branch $aims]
    for {set round 0} {$round < 80} {incr round} {
        set best ""
        foreach inst $chain {
            set index [lsearch $::chain_masters [$inst getMaster]]
            foreach step {-1 1} {
                set master [lindex $::chain_masters [expr {$index + $step}]]
                if {$index + $step < 0 || $master eq ""} continue
                set original [$inst getMaster]
                $inst setDoNotTouch 0
                $inst swapMaster $master
                set trial [match_error $branch $aims]
                $inst swapMaster $original
                if {abs($trial) < abs($error) - 0.001 && ($best eq "" || abs($trial) < abs([lindex $best 2]))} {
                    set best [list $inst $master $trial]
                }
            }
        }
        if {$best eq ""} break
        lassign $best inst master error
        $inst swapMaster $master
    }
    return $error
}

# Given the chain's root pin, a chain that resizing leaves more than
# 0.02 ns off gets one more cell where it is early, or one less where it
# is late, and keeps that only if it then comes nearer. The refresh script
# estimates the wires of new nets.
proc trim_chain {branch aims chain {root_pin ""} {refresh ""}} {
    set error [resize_chain $branch $aims $chain]
    if {$root_pin ne "" && abs($error) > 0.02 && ($error < 0 || [llength $chain] > 1)} {
        set masters [lmap inst $chain { $inst getMaster }]
        if {$error < 0} {
            set trial_chain [concat $chain [list [insert_delay $root_pin sky130_fd_sc_hd__clkbuf_1]]]
        } else {
            remove_delay [lindex $chain end]
            set trial_chain [lrange $chain 0 end-1]
        }
        eval $refresh
        set trial [resize_chain $branch $aims $trial_chain]
        if {abs($trial) < abs($error)} {
            set chain $trial_chain
            set error $trial
        } else {
            if {$error < 0} {
                remove_delay [lindex $trial_chain end]
                set chain [lrange $trial_chain 0 end-1]
            } else {
                set chain [concat $trial_chain [list [insert_delay $root_pin [[lindex $masters end] getName]]]]
            }
            foreach inst $chain master $masters { $inst swapMaster $master }
            eval $refresh
            set error [match_error $branch $aims]
        }
    }
    foreach inst $chain { $inst setDoNotTouch 1 }
    return [list $chain $error]
}

proc report_chain {branch chain error} {
    set cells [lmap inst $chain { regsub {^sky130_fd_sc_hd__} [[$inst getMaster] getName] {} }]
    puts [format "match %s: %d delay buffers (%s), error %+.3f ns" $branch [llength $chain] [join $cells " "] $error]
}

