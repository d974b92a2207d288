set ::clock_tree_built 1
source [file join [file dirname [info script]] .. zse_top corners.tcl]
source [file join [file dirname [info script]] .. eco.tcl]

# CONNECTIVITY OF THE RELEASED DATABASE
# Every signal pin of every logic cell and macro, each port, and the pin
# directions of the macros, for the comparison of the two netlists.
proc plain_name {name} { string map {"\\\[" "\[" "\\\]" "\]"} $name }

proc write_dump {file_name} {
    set dump [open $file_name w]
    set masters_seen [dict create]
    foreach inst [$::block getInsts] {
        set master [$inst getMaster]
        if {[$master getType] ni {CORE BLOCK}} continue
        if {[regexp {__(fill|decap|tapvpwrvgnd)_} [$master getName]]} continue
        set name [plain_name [$inst getName]]
        puts $dump "I\t$name\t[$master getName]"
        foreach iterm [$inst getITerms] {
            set net [$iterm getNet]
            if {$net eq "NULL" || [$net getSigType] in {POWER GROUND}} continue
            puts $dump "C\t$name\t[plain_name [[$iterm getMTerm] getName]]\t[plain_name [$net getName]]"
        }
        if {[$master isBlock] && ![dict exists $masters_seen [$master getName]]} {
            dict set masters_seen [$master getName] 1
            foreach mterm [$master getMTerms] {
                if {[$mterm getSigType] in {POWER GROUND}} continue
                puts $dump "M\t[$master getName]\t[plain_name [$mterm getName]]\t[$mterm getIoType]"
            }
        }
    }
    foreach bterm [$::block getBTerms] {
        set net [$bterm getNet]
        if {$net eq "NULL" || [$net getSigType] in {POWER GROUND}} continue
        puts $dump "P\t[plain_name [$bterm getName]]\t[plain_name [$net getName]]\t[$bterm getIoType]"
    }
    close $dump
}

set dump_file $output_dir/database.txt
write_dump $dump_file

# EDITS
# The comparison writes one command for each edit, which the procedures
# below carry out by name on the database.
set edit_file $output_dir/edits.tcl
if {[catch {exec python3 [file join [file dirname [info script]] cones.py] $slow_liberty \
                $::env(RELEASED_NETLIST) $::env(CHANGED_NETLIST) $dump_file $edit_file $output_dir/cones.txt} message]} {
    stage_fail "netlist comparison failed: $message"
}
puts $message

proc find_net {name} {
    if {[dict exists $::eco_new_nets $name]} { return [dict get $::eco_new_nets $name] }
    set net [$::block findNet $name]
    if {$net eq "NULL"} { set net [$::block findNet [string map {"\[" "\\\[" "\]" "\\\]"} $name]] }
    if {$net eq "NULL"} { stage_fail "net $name not found" }
    return $net
}

proc find_inst {name} {
    set inst [$::block findInst $name]
    if {$inst eq "NULL"} { stage_fail "instance $name not found" }
    return $inst
}

proc find_master {name} {
    set master [$::db findMaster $name]
    if {$master eq "NULL"} { stage_fail "cell $name not found" }
    return $master
}

set eco_new_nets [dict create]
set eco_new_cells {}
set eco_new_flops {}
set eco_clock_refs [dict create]
set eco_loose_nets {}

proc eco_cell {name master} {
    lappend ::eco_new_cells [odb::dbInst_create $::block [find_master $master] $name]
}

# A new register is made as the scan twin of its cell, as the scan stage
# swaps every flop, and its scan input loops from its own output until
# the chains are stitched.
proc eco_flop {name master} {
    set twin [regsub {__df} $master {__sdf}]
    set inst [odb::dbInst_create $::block [find_master $twin] [string map {"\[" "\\\[" "\]" "\\\]"} $name]]
    lappend ::eco_new_cells $inst
    lappend ::eco_new_flops $inst
}

proc eco_net {name} {
    dict set ::eco_new_nets $name [odb::dbNet_create $::block $name]
}

proc eco_connect {inst_name pin net_name} {
    set iterm [[find_inst $inst_name] findITerm $pin]
    if {$iterm eq "NULL"} { stage_fail "$inst_name has no pin $pin" }
    $iterm connect [find_net $net_name]
}

proc eco_rewire {inst_name pin net_name} {
    set inst [find_inst $inst_name]
    set iterm [$inst findITerm $pin]
    if {$iterm eq "NULL"} { stage_fail "$inst_name has no pin $pin" }
    set old [$iterm getNet]
    if {$old ne "NULL"} {
        lappend ::eco_loose_nets [$old getName]
        $iterm disconnect
    }
    set keep [$inst isDoNotTouch]
    $inst setDoNotTouch 0
    $iterm connect [find_net $net_name]
    $inst setDoNotTouch $keep
}

proc eco_clock {inst_name pin source references} {
    dict set ::eco_clock_refs $inst_name [list $pin $source $references]
}

proc eco_remove {inst_name} {
    set inst [find_inst $inst_name]
    foreach iterm [$inst getITerms] {
        set net [$iterm getNet]
        if {$net ne "NULL" && [$net getSigType] ni {POWER GROUND}} { lappend ::eco_loose_nets [$net getName] }
    }
    odb::dbInst_destroy $inst
}

eco_snapshot
global_route -start_incremental
source $edit_file
global_connect
puts [format "patch: %d cells and %d registers added, %d pins rewired" \
    [llength $eco_new_cells] [llength $eco_new_flops] [llength $eco_loose_nets]]

# DEAD LOGIC
# A net that lost its last load takes its driver with it, back through the
# cone, as long as the driver is a logic cell. Antenna diodes on such a net
# go too.
proc net_is_dead {net} {
    if {[llength [$net getBTerms]]} { return 0 }
    foreach iterm [$net getITerms] {
        if {[$iterm isOutputSignal]} continue
        if {![string match *__diode_* [[[$iterm getInst] getMaster] getName]]} { return 0 }
    }
    return 1
}

proc net_driver {net} {
    foreach iterm [$net getITerms] {
        if {[$iterm isOutputSignal]} { return [$iterm getInst] }
    }
    return ""
}

# A cell with two outputs, such as an adder, goes only when both are dead.
set removed 0
set removed_cells {}
set pending $eco_loose_nets
while {[llength $pending]} {
    set pending [lassign $pending name]
    set net [$block findNet $name]
    if {$net eq "NULL" || ![net_is_dead $net]} continue
    set driver [net_driver $net]
    if {$driver eq ""} continue
    set master [[$driver getMaster] getName]
    if {[[$driver getMaster] isBlock] || [regexp {__(s?df[a-z]|edf|dlx|dlr|s?dlclkp)} $master]} continue
    set outputs {}
    set alive 0
    foreach iterm [$driver getITerms] {
        if {![$iterm isOutputSignal] || [$iterm getNet] eq "NULL"} continue
        if {[net_is_dead [$iterm getNet]]} { lappend outputs [$iterm getNet] } else { set alive 1 }
    }
    if {$alive} continue
    foreach output $outputs {
        foreach iterm [$output getITerms] {
            if {[string match *__diode_* [[[$iterm getInst] getMaster] getName]]} { odb::dbInst_destroy [$iterm getInst] }
        }
    }
    foreach iterm [$driver getITerms] {
        set input [$iterm getNet]
        if {$input ne "NULL" && [$input getSigType] ni {POWER GROUND} && [$iterm isInputSignal]} {
            lappend pending [$input getName]
        }
    }
    puts "eco removed: [$driver getName] $master"
    lappend removed_cells [list [plain_name [$driver getName]] $master]
    odb::dbInst_destroy $driver
    foreach output $outputs { odb::dbNet_destroy $output }
    incr removed
}
puts "patch: $removed dead cells removed"

# PLACEMENT
# The layout is at half utilisation under its decap and fill, which all go
# here and come back with eco_fill. The global placer then places only the
# new cells, by wire length, among the locked cells of the released
# layout, and the detailed placer legalises them.
set cleared 0
foreach inst [$block getInsts] {
    if {[regexp {__(fill|decap)_} [[$inst getMaster] getName]]} {
        odb::dbInst_destroy $inst
        incr cleared
    }
}
puts "patch: $cleared decap and fill cells taken out"

set locked {}
foreach inst [$block getInsts] {
    if {[$inst getPlacementStatus] eq "PLACED"} {
        $inst setPlacementStatus LOCKED
        lappend locked $inst
    }
}
global_placement -skip_io -density 0.6 -pad_left 1 -pad_right 1

# CLOCK LEAVES
# Each new register takes a leaf of its own branch, the one whose buffer is
# nearest to where the placer put it, counting 3 um for each sink that the
# leaf drives already, and moves beside that buffer. A long wire on a leaf
# would slow the edge at every sink of the leaf.
proc leaf_driver {net} {
    foreach iterm [$net getITerms] {
        if {[$iterm isOutputSignal]} { return [$iterm getInst] }
    }
    return ""
}
set leaf_sinks [dict create]
set chosen_leaf [dict create]
dict for {name entry} $eco_clock_refs {
    lassign $entry pin source references
    set inst [find_inst $name]
    lassign [$inst getLocation] x y
    set best ""
    set best_score inf
    set seen [dict create]
    foreach reference $references {
        set other [$block findInst $reference]
        if {$other eq "NULL"} continue
        set net [[$other findITerm $pin] getNet]
        if {$net eq "NULL" || [dict exists $seen [$net getName]]} continue
        dict set seen [$net getName] 1
        set driver [leaf_driver $net]
        if {$driver eq ""} continue
        if {![dict exists $leaf_sinks [$net getName]]} {
            dict set leaf_sinks [$net getName] [expr {[llength [$net getITerms]] - 1}]
        }
        lassign [$driver getLocation] driver_x driver_y
        set score [expr {(abs($driver_x - $x) + abs($driver_y - $y)) / double($dbu) + 3.0 * [dict get $leaf_sinks [$net getName]]}]
        if {$score < $best_score} {
            set best $net
            set best_score $score
        }
    }
    if {$best eq ""} { stage_fail "no clock leaf for $name ($source)" }
    dict incr leaf_sinks [$best getName]
    dict set chosen_leaf $name $best
    $inst setLocation {*}[[leaf_driver $best] getLocation]
}

set_placement_padding -masters $tie_master -left 1 -right 1
detailed_placement
set_placement_padding -masters $tie_master -left 0 -right 0
foreach inst $locked { $inst setPlacementStatus PLACED }

# CLOCKS
dict for {name net} $chosen_leaf {
    set inst [find_inst $name]
    set pin [lindex [dict get $eco_clock_refs $name] 0]
    [$inst findITerm $pin] connect $net
    lassign [$inst getLocation] x y
    lassign [[leaf_driver $net] getLocation] driver_x driver_y
    puts [format "eco clock: %s from %s, %.1f um from its buffer, %d sinks" $name [$net getName] \
        [expr {(abs($driver_x - $x) + abs($driver_y - $y)) / double($dbu)}] [dict get $leaf_sinks [$net getName]]]
}

# SCAN
# New registers join the chains by location, each after the nearest flop
# of a chain that is shortest so far, so that the lengths stay within one
# flop. The stitching report is rewritten with them.
set chains {}
set chain_file [open $::env(RELEASED_CHAINS)]
foreach line [split [read $chain_file] "\n"] {
    if {[regexp {^chain (\d+) (\d+) (\S+)} $line -> index length latch]} {
        lappend chains [list $index $latch {}]
    } elseif {[regexp {^\s+(\S+)} $line -> flop]} {
        lset chains end 2 [concat [lindex $chains end 2] [list $flop]]
    }
}
close $chain_file
if {[llength $chains] != 8} { stage_fail "the stitching report holds [llength $chains] chains" }

set scan_enable_ref ""
foreach flop $eco_new_flops {
    set lengths [lmap chain $chains { llength [lindex $chain 2] }]
    set shortest [tcl::mathfunc::min {*}$lengths]
    lassign [$flop getLocation] x y
    set best_chain -1
    set best_index -1
    set best_distance inf
    for {set chain 0} {$chain < [llength $chains]} {incr chain} {
        if {[lindex $lengths $chain] != $shortest} continue
        set index 0
        foreach name [lindex $chains $chain 2] {
            lassign [[find_inst $name] getLocation] other_x other_y
            set distance [expr {abs($other_x - $x) + abs($other_y - $y)}]
            if {$distance < $best_distance} {
                set best_chain $chain
                set best_index $index
                set best_distance $distance
            }
            incr index
        }
    }
    set members [lindex $chains $best_chain 2]
    set previous [find_inst [lindex $members $best_index]]
    if {$best_index + 1 < [llength $members]} {
        set next_pin [[find_inst [lindex $members [expr {$best_index + 1}]]] findITerm SCD]
    } else {
        set next_pin [[find_inst [lindex $chains $best_chain 1]] findITerm D]
    }
    set scan_net [$next_pin getNet]
    set next_inst [$next_pin getInst]
    set keep [$next_inst isDoNotTouch]
    $next_inst setDoNotTouch 0
    $next_pin disconnect
    $next_pin connect [[$flop findITerm Q] getNet]
    $next_inst setDoNotTouch $keep
    [$flop findITerm SCD] connect $scan_net
    [$flop findITerm SCE] connect [[$previous findITerm SCE] getNet]
    lset chains $best_chain 2 [linsert $members [expr {$best_index + 1}] [$flop getName]]
    puts [format "eco scan: %s in chain %d after %s" [$flop getName] $best_chain [$previous getName]]
}
set report [open $output_dir/scan_chains.txt w]
foreach chain $chains {
    lassign $chain index latch members
    puts $report "chain $index [llength $members] $latch"
    foreach name $members { puts $report "  $name" }
}
close $report

# FROZEN CELLS
# The cells of the released database that the patch takes out, and the
# registers that it adds to the clock tree, for the sign-off's frozen check.
set frozen [open $output_dir/frozen.txt w]
foreach entry [lsort -index 0 $removed_cells] { puts $frozen "removed [join $entry]" }
foreach flop $eco_new_flops { puts $frozen "register [plain_name [$flop getName]] [[$flop getMaster] getName]" }
close $frozen

# KEEP THE RELEASED CELLS
# The post-route ECO stage that follows may then buffer any net and size
# the new cells, but no released cell is resized, removed or moved.
set kept 0
set new_names [dict create]
foreach inst $eco_new_cells { dict set new_names [$inst getName] 1 }
foreach inst [$block getInsts] {
    if {[dict exists $new_names [$inst getName]] || [regexp {__(fill|decap|tapvpwrvgnd)_} [[$inst getMaster] getName]]} continue
    $inst setDoNotTouch 1
    incr kept
}
puts "patch: $kept released cells kept as they are"

# CHECK OF THE PATCHED NETLIST
# The patched database, simulated as the two netlists were, must give the
# new netlist's value at every root, before anything is routed.
write_dump $output_dir/patched.txt
if {[catch {exec python3 [file join [file dirname [info script]] cones.py] --verify $slow_liberty \
                $::env(CHANGED_NETLIST) $output_dir/patched.txt} message]} {
    puts $message
    stage_fail "the patched database does not compute the new netlist's function"
}
puts $message

# ROUTING
set changed [eco_changes]
eco_reroute [lindex $top_layers 0] [lindex $top_layers 1]
eco_fill
check_placement
eco_route_checks
check_supplies 1
check_macros

write_stage
