# POST-ROUTE ECO
# Steps shared by the ECO stage of both levels. A level's own script loads
# its routed database and constraints, then calls these in order.

# EXTRACTION
# Maximum wires for the slow corner and minimum for the fast one, from the
# kit's rules, as the final views are extracted.
proc eco_extract {tag} {
    foreach {corner kind} {ss max ff min} {
        set rules $::env(PDK_ROOT)/sky130A/libs.tech/openlane/rules.openrcx.sky130A.$kind.calibre
        if {![file exists $rules]} { stage_fail "extraction rules $rules not found" }
        define_process_corner -ext_model_index 0 $kind
        extract_parasitics -ext_model_file $rules
        write_spef $::output_dir/${tag}_$corner.spef
        read_spef -corner $corner $::output_dir/${tag}_$corner.spef
    }
}

# FIGURES
# Worst slack and total negative slack of each check and corner, and the
# count of slew, load and fanout violators, on lines that the make include
# prints.
proc eco_figures {label} {
    set ::eco_worst(setup) inf
    set ::eco_worst(hold) inf
    foreach corner {ss ff} {
        foreach {check delay} {setup max hold min} {
            set worst inf
            foreach path [find_timing_paths -path_delay $delay -scenes $corner -group_path_count 1 -endpoint_path_count 1] {
                set worst [expr {min($worst, [get_property $path slack])}]
            }
            if {$worst == inf} { stage_fail "no $check paths in corner $corner" }
            set ::eco_worst($check) [expr {min($::eco_worst($check), $worst)}]
            set total 0.0
            foreach path [find_timing_paths -path_delay $delay -scenes $corner -group_path_count 100000 \
                              -endpoint_path_count 1 -slack_max 0.0] {
                set total [expr {$total + [get_property $path slack]}]
            }
            puts [format "eco %s: %s %s worst %.3f ns, total negative %.3f ns" $label $check $corner $worst $total]
        }
    }
    set ::eco_limit_violations [expr {[sta::max_slew_violation_count] + [sta::max_capacitance_violation_count] \
        + [sta::max_fanout_violation_count]}]
    puts [format "eco %s: %d slew, %d capacitance, %d fanout violations" $label \
        [sta::max_slew_violation_count] [sta::max_capacitance_violation_count] [sta::max_fanout_violation_count]]
}

# REPAIR
# Only what fails is repaired, so that a clean database passes through
# unchanged. The margins are small, since nothing is estimated any more.
# The limit repair is a script of the level's own, with its margins.
proc eco_repair {repair_limits} {
    if {$::eco_limit_violations} { uplevel #0 $repair_limits }
    if {$::eco_worst(setup) < 0} { repair_timing -setup }
    if {$::eco_worst(hold) < $::env(ECO_HOLD_MARGIN)} { repair_timing -hold -hold_margin $::env(ECO_HOLD_MARGIN) }
}

# CHANGES
# Master and connections of every instance and net, taken before repair
# and compared after it.
proc eco_snapshot {} {
    set ::eco_masters [dict create]
    foreach inst [$::block getInsts] {
        dict set ::eco_masters [$inst getName] [[$inst getMaster] getName]
    }
    set ::eco_nets [eco_net_signatures]
}

proc eco_net_signatures {} {
    set signatures [dict create]
    foreach net [$::block getNets] {
        if {[$net getSigType] in {POWER GROUND}} continue
        set pins [lmap iterm [$net getITerms] { string cat [[$iterm getInst] getName] / [[$iterm getMTerm] getName] }]
        lappend pins {*}[lmap bterm [$net getBTerms] { $bterm getName }]
        dict set signatures [$net getName] [lsort $pins]
    }
    return $signatures
}

# Returns the instances added or resized, and prints what changed.
proc eco_changes {} {
    set added {}
    set resized {}
    set present [dict create]
    foreach inst [$::block getInsts] {
        set name [$inst getName]
        dict set present $name 1
        if {![dict exists $::eco_masters $name]} {
            lappend added $inst
        } elseif {[dict get $::eco_masters $name] ne [[$inst getMaster] getName]} {
            lappend resized $inst
        }
    }
    set removed 0
    foreach name [dict keys $::eco_masters] {
        if {![dict exists $present $name]} { incr removed }
    }
    set ::eco_changed_nets {}
    set signatures [eco_net_signatures]
    dict for {name pins} $signatures {
        if {![dict exists $::eco_nets $name] || [dict get $::eco_nets $name] ne $pins} { lappend ::eco_changed_nets $name }
    }
    foreach inst $resized {
        foreach iterm [$inst getITerms] {
            set net [$iterm getNet]
            if {$net ne "NULL" && [$net getSigType] ni {POWER GROUND}} { lappend ::eco_changed_nets [$net getName] }
        }
    }
    set ::eco_changed_nets [lsort -unique $::eco_changed_nets]
    puts [format "eco changes: %d cells added, %d resized, %d removed, %d nets to reroute" \
        [llength $added] [llength $resized] $removed [llength $::eco_changed_nets]]
    foreach inst [concat $added $resized] {
        puts "eco cell: [$inst getName] [[$inst getMaster] getName]"
    }
    return [concat $added $resized]
}

# LEGALISATION
# Only the new and resized cells may move: every other placed cell is
# locked while the placer runs and released after it. Fill goes first, so
# that the new cells find room, and comes back at the end.
proc eco_legalise {changed} {
    eco_make_room $changed
    set movable [dict create]
    foreach inst $changed { dict set movable [$inst getName] 1 }
    set locked {}
    foreach inst [$::block getInsts] {
        if {[dict exists $movable [$inst getName]]} continue
        if {[$inst getPlacementStatus] eq "PLACED"} {
            $inst setPlacementStatus LOCKED
            lappend locked $inst
        }
    }
    detailed_placement
    foreach inst $locked { $inst setPlacementStatus PLACED }

    # Nets on a cell that moved are rerouted too
    foreach inst $changed {
        foreach iterm [$inst getITerms] {
            set net [$iterm getNet]
            if {$net ne "NULL" && [$net getSigType] ni {POWER GROUND}} { lappend ::eco_changed_nets [$net getName] }
        }
    }
    set ::eco_changed_nets [lsort -unique $::eco_changed_nets]
}

# Decap and fill take every gap of a routed layout, and only fill goes with
# remove_fillers. Both give way in the rows beside each cell to be placed,
# and eco_fill puts them back around the result.
proc eco_make_room {insts} {
    set dbu [$::block getDbUnitsPerMicron]
    set reach_x [expr {10 * $dbu}]
    set reach_y [expr {3 * $dbu}]
    set rows [dict create]
    foreach other [$::block getInsts] {
        if {![regexp {__(fill|decap)_} [[$other getMaster] getName]]} continue
        dict lappend rows [lindex [$other getLocation] 1] $other
    }
    set cleared 0
    foreach inst $insts {
        lassign [$inst getLocation] x y
        dict for {row others} $rows {
            if {abs($row - $y) > $reach_y} continue
            set kept {}
            foreach other $others {
                if {abs([lindex [$other getLocation] 0] - $x) < $reach_x} {
                    odb::dbInst_destroy $other
                    incr cleared
                } else {
                    lappend kept $other
                }
            }
            dict set rows $row $kept
        }
    }
    puts "eco room: $cleared decap and fill cells give way to [llength $insts] cells"
}

# ROUTING
# The changed nets lose their detailed wires, the global router takes
# them again incrementally, and the detailed router routes what has no
# wires. Antenna faults on the new routes get diodes and one more pass.
proc eco_reroute {bottom_layer top_layer} {
    foreach name $::eco_changed_nets {
        set net [$::block findNet $name]
        if {$net eq "NULL"} continue
        set wire [$net getWire]
        if {$wire ne "NULL"} { odb::dbWire_destroy $wire }
    }
    # The incremental route keeps no congestion markers of its own, so its
    # overflow shows only as faults of the detailed route below.
    global_route -end_incremental
    detailed_route -output_drc $::output_dir/route_drc.rpt \
        -bottom_routing_layer $bottom_layer -top_routing_layer $top_layer -verbose 1
    for {set round 0} {$round < 3} {incr round} {
        if {[check_antennas] == 0} break
        repair_antennas sky130_fd_sc_hd__diode_2 -ratio_margin 30
        detailed_placement
        detailed_route -output_drc $::output_dir/route_drc.rpt \
            -bottom_routing_layer $bottom_layer -top_routing_layer $top_layer -verbose 1
    }
}

# FILL
# Decap cells take every gap of three sites and more, plain fill the rest.
proc eco_fill {} {
    filler_placement {
        sky130_fd_sc_hd__decap_12 sky130_fd_sc_hd__decap_8 sky130_fd_sc_hd__decap_6
        sky130_fd_sc_hd__decap_4 sky130_fd_sc_hd__decap_3
        sky130_fd_sc_hd__fill_2 sky130_fd_sc_hd__fill_1
    }
    global_connect
}

# A routing report lists one entry for each fault, each opened by a line
# "violation type". An entry that cannot be read fails the stage.
proc eco_report_entries {file} {
    if {![file exists $file]} { stage_fail "$file was not written" }
    set handle [open $file]
    set text [read $handle]
    close $handle
    set count [regexp -all -line {^violation type: } $text]
    if {$count == 0 && [string trim $text] ne ""} { stage_fail "$file could not be read" }
    return $count
}

proc eco_route_checks {} {
    drt::check_drc -output_file $::output_dir/drc.rpt
    set violations [eco_report_entries $::output_dir/drc.rpt]
    set antennas [check_antennas -report_file $::output_dir/antenna.rpt]
    puts "drc: $violations violations by the router's checker"
    puts "antenna: $antennas violations"
    if {$violations || $antennas} { stage_fail "routing is not clean after the ECO" }
}
