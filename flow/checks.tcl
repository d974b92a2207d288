# STAGE CHECKS

proc stage_fail {message} {
    puts "ERROR: $message"
    exit 1
}

# Every object that the SDC names must exist. The query commands are
# wrapped while the file is read, so that a name matching nothing is counted
# and not only warned about.
proc read_constraints {file} {
    if {![file exists $file]} { stage_fail "constraints $file not found" }
    set queries {get_ports get_pins get_cells get_nets get_clocks get_lib_cells}
    set ::unmatched_queries {}
    foreach query $queries {
        rename ::$query ::unchecked_$query
        proc ::$query {args} [string map [list QUERY $query] {
            set found [::unchecked_QUERY {*}$args]
            if {[llength $found] == 0 && "-quiet" ni $args} {
                lappend ::unmatched_queries "QUERY $args"
            }
            return $found
        }]
    }
    set failed [catch {read_sdc $file} message]
    foreach query $queries {
        rename ::$query {}
        rename ::unchecked_$query ::$query
    }
    if {$failed} { stage_fail "reading $file: $message" }
    foreach miss $::unmatched_queries { puts "unmatched: $miss" }
    if {[llength $::unmatched_queries]} {
        stage_fail "[llength $::unmatched_queries] constraints of $file match nothing"
    }
}

# check_setup names each kind of fault on a line of its own, followed by
# the pins in question. Logger notes that it passes on are printed but are
# no fault, and any other line fails as unparsed.
proc check_constrained {} {
    with_output_to_variable report {
        check_setup -verbose -unconstrained_endpoints -no_clock -multiple_clock -loops -generated_clocks
    }
    set faults 0
    foreach line [split $report "\n"] {
        if {[string trim $line] eq ""} continue
        if {[regexp {^\[(WARNING|INFO) [A-Z]+-[0-9]+\]} $line]} {
            puts "note: $line"
        } elseif {[regexp {^\s} $line]} {
            puts $line
        } else {
            puts "fault: $line"
            incr faults
        }
    }
    if {$faults} { stage_fail "timing setup is not clean" }
    puts "check: every endpoint is constrained"
}

# The grid's own connectivity is checked against the cells only once they
# stand legally in the rows.
proc check_supplies {cells_legal} {
    set block [ord::get_db_block]
    set missing 0
    foreach inst [$block getInsts] {
        foreach iterm [$inst getITerms] {
            set type [[$iterm getMTerm] getSigType]
            if {$type ni {POWER GROUND}} continue
            set net [$iterm getNet]
            if {$net eq "NULL" || ![$net isSpecial]} {
                incr missing
                if {$missing <= 20} { puts "unconnected supply: [$inst getName]/[[$iterm getMTerm] getName]" }
            }
        }
    }
    if {$missing} { stage_fail "$missing supply pins are not connected" }
    foreach net {VDD VSS} {
        if {$cells_legal} {
            set failed [catch {check_power_grid -net $net} message]
        } else {
            set failed [catch {check_power_grid -net $net -floorplanning} message]
        }
        if {$failed} { stage_fail "power grid of $net: $message" }
    }
    puts "check: every supply pin is on the grid"
}

# Macros must be fixed, inside the core, on the site grid, in a legal
# orientation and apart from each other.
proc check_macros {} {
    set block [ord::get_db_block]
    set core [$block getCoreArea]
    set site_width [[[lindex [$block getRows] 0] getSite] getWidth]
    set boxes {}
    set faults 0
    foreach inst [$block getInsts] {
        if {![[$inst getMaster] isBlock]} continue
        set name [$inst getName]
        set box [$inst getBBox]
        set corners [list [$box xMin] [$box yMin] [$box xMax] [$box yMax]]
        if {[$inst getPlacementStatus] ni {FIRM LOCKED COVER}} {
            puts "macro $name is not fixed"; incr faults
        }
        if {[$inst getOrient] ni {R0 MX MY R180}} {
            puts "macro $name has orientation [$inst getOrient]"; incr faults
        }
        if {[$box xMin] < [$core xMin] || [$box yMin] < [$core yMin] ||
            [$box xMax] > [$core xMax] || [$box yMax] > [$core yMax]} {
            puts "macro $name lies outside the core"; incr faults
        }
        if {([$box xMin] - [$core xMin]) % $site_width} {
            puts "macro $name is off the site grid"; incr faults
        }
        foreach {other x1 y1 x2 y2} $boxes {
            if {[$box xMin] < $x2 && [$box xMax] > $x1 && [$box yMin] < $y2 && [$box yMax] > $y1} {
                puts "macro $name overlaps $other"; incr faults
            }
        }
        lappend boxes $name {*}$corners
    }
    if {$faults} { stage_fail "$faults macro placement faults" }
    puts "check: [expr {[llength $boxes] / 5}] macros are legal"
}
