# CELLS FIXED BESIDE PINS
# A few cells are placed by script next to the pins that they serve and
# fixed there before placement: the SRAM pin drivers with their registers,
# the registers that capture the SRAMs' read data, and the register that
# forwards the AXI clock.

proc row_map {block} {
    set rows {}
    foreach row [$block getRows] {
        set box [$row getBBox]
        dict lappend rows [$box yMin] [list [$box xMin] [$box xMax] [$row getOrient] [[$row getSite] getWidth]]
    }
    return $rows
}

proc occupied_map {block} {
    set used {}
    foreach inst [$block getInsts] {
        if {[[$inst getMaster] isBlock] || [$inst getPlacementStatus] in {NONE UNPLACED}} continue
        set box [$inst getBBox]
        dict lappend used [$box yMin] [list [$box xMin] [$box xMax]]
    }
    return $used
}

proc spot_free {y x1 x2} {
    if {![dict exists $::used_sites $y]} { return 1 }
    foreach span [dict get $::used_sites $y] {
        if {$x1 < [lindex $span 1] && $x2 > [lindex $span 0]} { return 0 }
    }
    return 1
}

# Nearest free place of the given width to a point, searched over the rows
# within reach of it, outwards from the point in each row.
proc find_spot {target_x target_y width reach} {
    set best {}
    set best_cost inf
    dict for {y segments} $::row_segments {
        set row_centre [expr {$y + $::row_height_dbu / 2}]
        set dy [expr {abs($row_centre - $target_y)}]
        if {$dy > $reach} continue
        foreach segment $segments {
            lassign $segment x_min x_max orient site
            set start [expr {$x_min + round(($target_x - $width / 2 - $x_min) / double($site)) * $site}]
            foreach direction {1 -1} {
                for {set x $start} {abs($x - $start) <= $reach} {incr x [expr {$direction * $site}]} {
                    if {$x < $x_min || $x + $width > $x_max} continue
                    if {![spot_free $y $x [expr {$x + $width}]]} continue
                    set cost [expr {abs($x + $width / 2 - $target_x) + $dy}]
                    if {$cost < $best_cost} {
                        set best_cost $cost
                        set best [list $x $y $orient]
                    }
                    break
                }
            }
        }
    }
    return $best
}

proc start_fixing {block} {
    set ::site_width [[[lindex [$block getRows] 0] getSite] getWidth]
    set ::row_segments [row_map $block]
    set ::used_sites [occupied_map $block]
    set ::row_height_dbu [[[lindex [$block getRows] 0] getSite] getHeight]
}

# The inverters are also kept from repair. The registers are not, because
# the clock tree builder refuses to connect a register that is.
proc fix_cell {inst spot width keep} {
    lassign $spot x y orient
    $inst setOrient $orient
    $inst setLocation $x $y
    $inst setPlacementStatus FIRM
    $inst setDoNotTouch $keep
    dict lappend ::used_sites $y [list $x [expr {$x + $width}]]
}

proc footprint {master} {
    set width [$master getWidth]
    set twin [$::db findMaster [regsub {__df} [$master getName] {__sdf}]]
    if {$twin ne "NULL"} { set width [expr {max($width, [$twin getWidth])}] }
    return $width
}

proc centre {box} {
    list [expr {([$box xMin] + [$box xMax]) / 2}] [expr {([$box yMin] + [$box yMax]) / 2}]
}

# CONSTANT SRAM PINS
# A constant address or mask pin gets a tie cell of its own beside it.
# Synthesis shares one tie cell among all constant pins, and the buffers
# that repair then puts on that long net gave the pins a slow edge.
proc own_tie_cell {sram iterm} {
    set net [$iterm getNet]
    set tie_iterm ""
    foreach other [$net getITerms] {
        if {[$other isOutputSignal] && [[$other getInst] getMaster] eq $::tie_cell} { set tie_iterm $other }
    }
    if {$tie_iterm eq ""} { return "" }
    set pin [[$iterm getMTerm] getName]
    set name [regsub -all {[^A-Za-z0-9]+} "[$sram getName]_${pin}_tie" _]
    set tie [odb::dbInst_create $::block $::tie_cell $name]
    set tie_net [odb::dbNet_create $::block ${name}_net]
    $iterm disconnect
    $iterm connect $tie_net
    [$tie findITerm [[$tie_iterm getMTerm] getName]] connect $tie_net

    # The shared tie cell goes once nothing else reads it.
    if {[llength [$net getITerms]] == 1} {
        set shared [$tie_iterm getInst]
        odb::dbInst_destroy $shared
        odb::dbNet_destroy $net
    }
    return $tie
}

# SRAM PIN DRIVERS
# Each switching address and mask pin of an SRAM has its own clkinv_16,
# and the register before it holds the complement, because the pins allow
# only 0.04 ns of slew. Each constant one has its own tie cell.
proc place_sram_drivers {srams} {
    set ::tie_cell [$::db findMaster $::tie_master]
    set reach [expr {round(25 * $::dbu)}]
    set drivers 0
    set ties 0
    set registers 0
    set worst 0.0
    set placed_drivers {}
    foreach sram $srams {
        foreach iterm [$sram getITerms] {
            set pin [[$iterm getMTerm] getName]
            if {![regexp {^(addr0|addr1|wmask0)} $pin]} continue
            set net [$iterm getNet]
            if {$net eq "NULL"} { stage_fail "[$sram getName]/$pin is open" }
            set tie [own_tie_cell $sram $iterm]
            if {$tie ne ""} {
                lassign [centre [$iterm getBBox]] pin_x pin_y
                set width [[$tie getMaster] getWidth]
                set spot [find_spot $pin_x $pin_y [expr {$width + 2 * $::site_width}] $reach]
                if {$spot eq ""} { stage_fail "no room for the tie cell of [$sram getName]/$pin" }
                lset spot 0 [expr {[lindex $spot 0] + $::site_width}]
                fix_cell $tie $spot $width 1
                dict lappend ::used_sites [lindex $spot 1] [list [expr {[lindex $spot 0] - $::site_width}] [expr {[lindex $spot 0] + $width + $::site_width}]]
                incr ties
                continue
            }
            set driver ""
            foreach other [$net getITerms] {
                if {[$other isOutputSignal]} { set driver [$other getInst] }
            }
            if {$driver eq "" || ![string match *clkinv_16 [[$driver getMaster] getName]]} {
                stage_fail "[$sram getName]/$pin is not driven by its own clkinv_16 or a tie cell"
            }
            lassign [centre [$iterm getBBox]] pin_x pin_y
            set width [[$driver getMaster] getWidth]
            set spot [find_spot $pin_x $pin_y $width $reach]
            if {$spot eq ""} { stage_fail "no room for the driver of [$sram getName]/$pin" }
            fix_cell $driver $spot $width 1
            incr drivers
            set cell [$driver getBBox]
            set gap_x [expr {max(0, max([$cell xMin] - $pin_x, $pin_x - [$cell xMax]))}]
            set gap_y [expr {max(0, max([$cell yMin] - $pin_y, $pin_y - [$cell yMax]))}]
            set worst [expr {max($worst, hypot($gap_x, $gap_y) / $::dbu)}]
            lappend placed_drivers $driver
        }
    }

    # Complement registers go next to their inverters once every inverter
    # has its place nearest the pin.
    foreach driver $placed_drivers {
        set cell [$driver getBBox]
        set input_net [[$driver findITerm A] getNet]
        set register ""
        foreach other [$input_net getITerms] {
            if {[$other isOutputSignal] && [[$other getInst] findITerm CLK] ne "NULL"} { set register [$other getInst] }
        }
        if {$register eq "" || [$register getPlacementStatus] eq "FIRM"} continue

        # The register drives the large input of the inverter, so it takes
        # its strongest size. A weak one gives the inverter a slow edge and
        # the SRAM pin a slow one too.
        set strong [$::db findMaster [regsub {_[0-9]+$} [[$register getMaster] getName] _4]]
        if {$strong ne "NULL"} { $register swapMaster $strong }
        set width [footprint [$register getMaster]]
        lassign [centre $cell] cell_x cell_y
        set spot [find_spot $cell_x $cell_y $width [expr {2 * $reach}]]
        if {$spot eq ""} { stage_fail "no room for the register of [$driver getName]" }
        fix_cell $register $spot $width 0
        incr registers
    }
    puts [format "SRAM pin drivers: %d inverters, %d tie cells and %d registers fixed, farthest inverter %.1f um from its pin" \
        $drivers $ties $registers $worst]
}


# READ CAPTURE REGISTERS
# Port 1 gives its data after the falling edge, half a cycle before the
# capture edge, so the register that takes each bit stands beside its pin.
proc place_capture_registers {srams} {
    set reach [expr {round(40 * $::dbu)}]
    set registers 0
    set farthest 0.0
    foreach sram $srams {
        foreach iterm [$sram getITerms] {
            if {![string match dout1* [[$iterm getMTerm] getName]] || [$iterm getNet] eq "NULL"} continue
            foreach load [[$iterm getNet] getITerms] {
                set register [$load getInst]
                if {[[$load getMTerm] getName] ne "D" || [$register findITerm CLK] eq "NULL"} continue
                if {[$register getPlacementStatus] eq "FIRM"} continue
                lassign [centre [$iterm getBBox]] pin_x pin_y
                set width [footprint [$register getMaster]]
                set spot [find_spot $pin_x $pin_y $width $reach]
                if {$spot eq ""} { stage_fail "no room for the capture register of [$sram getName]/[[$iterm getMTerm] getName]" }
                fix_cell $register $spot $width 0
                lassign [centre [$register getBBox]] x y
                set farthest [expr {max($farthest, (abs($x - $pin_x) + abs($y - $pin_y)) / double($::dbu))}]
                incr registers
            }
        }
    }
    puts [format "SRAM read capture: %d registers fixed, farthest %.1f um from its pin" $registers $farthest]
}

# FORWARDED CLOCK
# The register that toggles a forwarded clock stands beside the port, with
# any buffer or inverter between them.
proc place_port_register {port_name} {
    set port [$::block findBTerm $port_name]
    if {$port eq "NULL" || [$port getNet] eq "NULL"} { stage_fail "no net on port $port_name" }
    lassign [centre [$port getBBox]] pin_x pin_y
    set net [$port getNet]
    set reach [expr {round(40 * $::dbu)}]
    for {set depth 0} {$depth < 3} {incr depth} {
        set driver ""
        foreach iterm [$net getITerms] {
            if {[$iterm isOutputSignal]} { set driver [$iterm getInst] }
        }
        if {$driver eq ""} { stage_fail "port $port_name has no driver" }
        set width [footprint [$driver getMaster]]
        set spot [find_spot $pin_x $pin_y $width $reach]
        if {$spot eq ""} { stage_fail "no room beside port $port_name" }
        fix_cell $driver $spot $width 0
        puts "$port_name: [$driver getName] fixed beside its port"
        if {[$driver findITerm CLK] ne "NULL"} return
        set net [[$driver findITerm A] getNet]
    }
    stage_fail "port $port_name is not driven by a register"
}
