source [file join [file dirname [info script]] .. zse_top corners.tcl]

set htree_buffer sky130_fd_sc_hd__clkbuf_16
set branch_offset 6.8                    ;# first-level met5 branch above the taps' line

proc um {value} { expr {round($value * $::dbu)} }
proc micron {value} { expr {$value / double($::dbu)} }

# SRAM PIN DRIVERS
# The DEF keeps their places but not their protection from repair. The
# net from each inverter to its pin is kept too: hold repair once put a
# clkbuf_1 there, which gave the pin 0.28 ns of slew. It pads the path
# ahead of the inverter instead.
foreach sram [get_cells -filter "ref_name == $sram_master"] {
    foreach pin [get_pins -of_objects $sram -filter "direction == input"] {
        if {![regexp {/(addr0|addr1|wmask0)\[} [get_full_name $pin]]} continue
        set net [get_nets -of_objects $pin]
        set_dont_touch $net
        foreach driver [get_pins -of_objects $net -filter "direction == output"] {
            set_dont_touch [get_cells -of_objects $driver]
        }
    }
}

# MATRIX NETS
# Each matrix input runs from its pin on the top edge to the partition's
# pin 20 um below. Unless rows stand in that strip, no cell can stand
# near these nets, so they are kept from repair, which would pad their
# hold with buffers far off in the channels and crowd the strip.
set partition_top 0
foreach inst [$block getInsts] {
    if {[[$inst getMaster] getName] eq "zse_strip"} { set partition_top [expr {max($partition_top, [[$inst getBBox] yMax])}] }
}
set rows_above 0
foreach row [$block getRows] {
    if {[[$row getBBox] yMin] >= $partition_top} { incr rows_above }
}
set straight 0
foreach term [$block getBTerms] {
    set net [$term getNet]
    if {$rows_above || $net eq "NULL" || [$net isSpecial] || [llength [$net getITerms]] == 0} continue
    set loads [lsort -unique [lmap iterm [$net getITerms] { [[$iterm getInst] getMaster] getName }]]
    if {$loads eq "zse_strip"} {
        set_dont_touch [get_nets [$net getName]]
        incr straight
    }
}
puts "matrix nets kept from repair: $straight, rows above the partitions: $rows_above"

# PORT BUFFERS
# Every port that switches, but for matrix inputs kept straight above,
# gets a buffer, which legalisation below puts beside its pin.
buffer_ports -inputs -outputs -buffer_cell sky130_fd_sc_hd__buf_2

# PARTITIONS AND CLOCK GATES
set partitions {}
foreach inst [$block getInsts] {
    if {[[$inst getMaster] getName] eq "zse_strip"} { lappend partitions $inst }
}
set partitions [lsort -command {apply {{a b} {expr {[[$a getBBox] xMin] - [[$b getBBox] xMin]}}}} $partitions]
if {[llength $partitions] != 4} { stage_fail "expected 4 partitions, found [llength $partitions]" }

proc net_driver {net} {
    foreach iterm [$net getITerms] {
        if {[$iterm isOutputSignal]} { return $iterm }
    }
    return ""
}

set clock_port [$block findBTerm clk]
set clock_net [$clock_port getNet]
set tap_net [[[lindex $partitions 0] findITerm clk] getNet]
foreach partition $partitions {
    if {[[$partition findITerm clk] getNet] ne $tap_net} { stage_fail "[$partition getName]/clk is not on the partition gate's net" }
}
set partition_gate [[net_driver $tap_net] getInst]
if {![string match *dlclkp* [[$partition_gate getMaster] getName]]} {
    stage_fail "partition clocks are driven by [$partition_gate getName], not a clock gate"
}

# The datapath gate is the one whose clock reaches the SRAMs. Every other
# load of clk but the half-rate gate is on the always-on branch.
set datapath_gate ""
set axi_gate ""
set always_on_pins {}
foreach iterm [$clock_net getITerms] {
    set inst [$iterm getInst]
    if {$inst eq $partition_gate} continue
    if {[string match *dlclkp* [[$inst getMaster] getName]]} {
        set sram_loads 0
        foreach load [[[$inst findITerm GCLK] getNet] getITerms] {
            if {[[[$load getInst] getMaster] getName] eq $sram_master} { incr sram_loads }
        }
        if {$sram_loads} { set datapath_gate $inst } else { set axi_gate $inst }
        continue
    }
    lappend always_on_pins "[$inst getName]/[[$iterm getMTerm] getName]"
}
if {$datapath_gate eq "" || $axi_gate eq ""} { stage_fail "no datapath or half-rate clock gate on clk" }
puts "partition gate [$partition_gate getName], datapath gate [$datapath_gate getName], half-rate gate [$axi_gate getName], [llength $always_on_pins] always-on loads"

# H-TREE GEOMETRY
# Taps at the partitions' clock pins, first split in the middle channel,
# second splits in the channels between strips 0 and 1 and strips 2 and 3.
# Each second split is a pair of buffers, one for the partition on each
# side: a single clkbuf_16 for both taps reached 143 ps of slew at tt on
# the pins, against the limit of 150.
proc centre {box} { list [expr {([$box xMin] + [$box xMax]) / 2}] [expr {([$box yMin] + [$box yMax]) / 2}] }
set tap_x {}
set tree_y {}
foreach partition $partitions {
    lassign [centre [[$partition findITerm clk] getBBox]] x y
    lappend tap_x $x
    lappend tree_y $y
}
if {[llength [lsort -unique $tree_y]] != 1} { stage_fail "partition clock pins are not on one line: $tree_y" }
set tree_y [lindex $tree_y 0]
set branch_y [expr {$tree_y + [um $branch_offset]}]
set channel_x {}
for {set i 1} {$i < 4} {incr i} {
    lappend channel_x [expr {([[[lindex $partitions [expr {$i - 1}]] getBBox] xMax] + [[[lindex $partitions $i] getBBox] xMin]) / 2}]
}
lassign $channel_x left_x middle_x right_x
puts [format "H-tree: taps at y %.2f um, x %s um, splits at x %.2f %.2f %.2f um" [micron $tree_y] \
    [join [lmap x $tap_x { format %.2f [micron $x] }] " "] [micron $left_x] [micron $middle_x] [micron $right_x]]
puts [format "H-tree: tap distances from the second splits %.2f %.2f %.2f %.2f um" \
    [micron [expr {$left_x - [lindex $tap_x 0]}]] [micron [expr {[lindex $tap_x 1] - $left_x}]] \
    [micron [expr {$right_x - [lindex $tap_x 2]}]] [micron [expr {[lindex $tap_x 3] - $right_x}]]]

# BUFFERS
# insert_buffer gives each new net a name of its own from the one asked for.
proc add_buffer {name args} {
    set inst [insert_buffer -buffer_cell $::htree_buffer -buffer_name $name -net_name $name {*}$args]
    return [$::block findInst [get_full_name $inst]]
}
# The root drives the partition gate and one feed buffer for each of the
# top's branches, all beside it, so that the tap arrival does not depend
# on the top's wiring.
set root [add_buffer clock_root -net [get_nets [$clock_net getName]]]
set always_on [add_buffer clock_always_on -load_pins [get_pins $always_on_pins]]
set datapath_feed [add_buffer clock_datapath -load_pins [get_pins [$datapath_gate getName]/CLK]]
set half_rate_feed [add_buffer clock_half_rate -load_pins [get_pins [$axi_gate getName]/CLK]]
set trunk [add_buffer htree_trunk -net [get_nets [$tap_net getName]]]
set middle [add_buffer htree_split -net [get_nets [[[$trunk findITerm X] getNet] getName]]]
set repeater [add_buffer htree_repeater -net [get_nets [[[$trunk findITerm X] getNet] getName]]]
set taps {}
foreach partition $partitions {
    lappend taps [add_buffer htree_tap -load_pins [get_pins [$partition getName]/clk]]
}

# PLACES
# Fixed cells are the only obstacles. Standard cells that overlap a new
# buffer are moved by the legalisation below.
set obstacles {}
foreach inst [$block getInsts] {
    if {[$inst getPlacementStatus] in {FIRM LOCKED COVER} && ![[$inst getMaster] isBlock]} {
        set box [$inst getBBox]
        dict lappend obstacles [$box yMin] [list [$box xMin] [$box xMax]]
    }
}
set row_height [[[lindex [$block getRows] 0] getSite] getHeight]

proc site_free {y x1 x2} {
    if {![dict exists $::obstacles $y]} { return 1 }
    foreach span [dict get $::obstacles $y] {
        if {$x1 < [lindex $span 1] && $x2 > [lindex $span 0]} { return 0 }
    }
    return 1
}

# Nearest legal site to a point for a cell's lower left corner.
proc nearest_site {x y width} {
    set best {}
    set best_cost inf
    foreach row [$::block getRows] {
        set box [$row getBBox]
        set dy [expr {abs([$box yMin] - $y)}]
        if {$dy > 20 * $::row_height} continue
        set site [[$row getSite] getWidth]
        set start [expr {[$box xMin] + round(($x - [$box xMin]) / double($site)) * $site}]
        for {set step 0} {$step < 200} {incr step} {
            foreach candidate [list [expr {$start + $step * $site}] [expr {$start - $step * $site}]] {
                if {$candidate < [$box xMin] || $candidate + $width > [$box xMax]} continue
                if {![site_free [$box yMin] $candidate [expr {$candidate + $width}]]} continue
                set cost [expr {abs($candidate - $x) + $dy}]
                if {$cost < $best_cost} {
                    set best_cost $cost
                    set best [list $candidate [$box yMin] [$row getOrient]]
                }
            }
        }
    }
    if {$best eq ""} { stage_fail [format "no legal site near %.2f %.2f um" [micron $x] [micron $y]] }
    return $best
}

proc fix_at {inst x y} {
    set width [[$inst getMaster] getWidth]
    lassign [nearest_site [expr {$x - $width / 2}] $y $width] x y orient
    $inst setOrient $orient
    $inst setLocation $x $y
    $inst setPlacementStatus FIRM
    dict lappend ::obstacles $y [list $x [expr {$x + $width}]]
    puts [format "%-28s %-30s at %9.2f %9.2f %s" [$inst getName] [[$inst getMaster] getName] [micron $x] [micron $y] $orient]
}

# The root, the partition gate, the trunk's buffer and the feeds of the
# top's branches sit beside the clk pin at the bottom centre, the gate and
# the trunk's buffer on the side of the gap that the trunk takes. The
# split and tap buffers stand in the channels' rows at the tap line.
lassign [centre [$clock_port getBBox]] pin_x pin_y
set core [$block getCoreArea]
set low_row [expr {[$core yMin] + $row_height}]

# The gaps between the SRAMs of the lower row, which stands above the pin.
set lower_row {}
foreach inst [$block getInsts] {
    if {[[$inst getMaster] getName] ne $sram_master} continue
    set box [$inst getBBox]
    if {[$box yMin] > [$core yMin] + [um 200]} continue
    lappend lower_row [list [$box xMin] [$box xMax] [$box yMin]]
}
set lower_row [lsort -integer -index 0 $lower_row]
if {[llength $lower_row] != 3} { stage_fail "expected three SRAMs in the lower row, found [llength $lower_row]" }
set gap_x {}
for {set i 1} {$i < 3} {incr i} {
    lappend gap_x [expr {([lindex $lower_row [expr {$i - 1}] 1] + [lindex $lower_row $i 0]) / 2}]
}
set gap [lindex [lsort -real -index 1 [lmap x $gap_x { list $x [expr {abs($x - $pin_x)}] }]] 0 0]
set lower_row_bottom [tcl::mathfunc::min {*}[lmap sram $lower_row { lindex $sram 2 }]]
set lower_row_top [tcl::mathfunc::max {*}[lmap inst [$block getInsts] {
    expr {[[$inst getMaster] getName] eq $sram_master && [[$inst getBBox] yMin] < [$core yMin] + [um 200] ? [[$inst getBBox] yMax] : 0}
}]]
set upper_row_bottom [tcl::mathfunc::min {*}[lmap inst [$block getInsts] {
    expr {[[$inst getMaster] getName] eq $sram_master && [[$inst getBBox] yMin] > $lower_row_top ? [[$inst getBBox] yMin] : [$core yMax]}
}]]
set side [expr {$gap > $pin_x ? 1 : -1}]

fix_at $root $pin_x $low_row
fix_at $partition_gate [expr {$pin_x + $side * [um 12]}] $low_row
fix_at $trunk [expr {$pin_x + $side * [um 24]}] $low_row

# The trunk is about 2.3 mm long. A repeater in the channel between the
# SRAM rows, at the gap, splits it in two. Without it the trunk buffer
# gave the split a 0.50 ns edge at ss, and with it the two parts have
# 0.21 and 0.30 ns.
fix_at $repeater $gap [expr {($lower_row_top + $upper_row_bottom) / 2}]

# The datapath gate stands beside the root, as the partition gate does,
# and its tree starts there. At the centre of its sinks, as in the
# released top, the plain wire from the root gave the gate a 0.41 ns edge
# at ss, and the branch reached its registers 0.3 to 0.6 ns later than
# from here, later than the aim of the top's branches.
fix_at $datapath_gate [expr {$pin_x - $side * [um 48]}] $low_row
fix_at $always_on [expr {$pin_x - $side * [um 12]}] $low_row
fix_at $datapath_feed [expr {$pin_x - $side * [um 24]}] $low_row
fix_at $half_rate_feed [expr {$pin_x - $side * [um 36]}] $low_row

# HALF_RATE_GATE=root puts the half-rate gate beside the root too, so that
# its tree starts there. Left by its registers at the left edge, its feed
# is a 2 mm clock wire that the route stage's slew repair buffered after
# the branches were matched, which in the speed grade's first layout made
# the AXI registers 0.9 ns later than the rest of the top.
if {[info exists ::env(HALF_RATE_GATE)] && $::env(HALF_RATE_GATE) eq "root"} {
    fix_at $axi_gate [expr {$pin_x - $side * [um 60]}] $low_row
}
set split_row [expr {$tree_y - $row_height / 2}]
fix_at $middle $middle_x $split_row
set pair_offset [um 5.5]
foreach tap $taps x [list [expr {$left_x - $pair_offset}] [expr {$left_x + $pair_offset}] \
                         [expr {$right_x - $pair_offset}] [expr {$right_x + $pair_offset}]] {
    fix_at $tap $x $split_row
}

foreach inst [list $root $partition_gate $trunk $repeater $middle {*}$taps] {
    set_dont_touch [get_cells [$inst getName]]
}

# CHANNEL ROWS
# The free sites of the rows between partitions are blocked, so that only
# the H-tree's buffers and the well taps stand in the channels.
# Legalisation then moves any other cell out of them.
set partition_bottom [tcl::mathfunc::min {*}[lmap partition $partitions { [$partition getBBox] yMin }]]
set blocked 0
foreach row [$block getRows] {
    set box [$row getBBox]
    if {[$box yMin] < $partition_bottom} continue
    set in_channel 0
    for {set i 1} {$i < 4} {incr i} {
        if {[$box xMin] >= [[[lindex $partitions [expr {$i - 1}]] getBBox] xMax] &&
            [$box xMax] <= [[[lindex $partitions $i] getBBox] xMin]} { set in_channel 1 }
    }
    if {!$in_channel} continue
    set spans {}
    if {[dict exists $obstacles [$box yMin]]} { set spans [lsort -integer -index 0 [dict get $obstacles [$box yMin]]] }
    set x [$box xMin]
    foreach span [concat $spans [list [list [$box xMax] [$box xMax]]]] {
        lassign $span x1 x2
        if {$x1 > $x} {
            odb::dbBlockage_create $block $x [$box yMin] $x1 [$box yMax]
            incr blocked
        }
        set x [expr {max($x, $x2)}]
    }
}
puts "channel rows: $blocked free spans blocked"

# LEGALISATION
set_placement_padding -masters $tie_master -left 1 -right 1
detailed_placement
check_placement

# WIRES
# The trunk goes up on met4 and the branches run on met5, each written as
# routed wire from pin to pin, so that the router keeps it. Every drop
# from a buffer pin reaches its met4 track on a short met3 jog.
set met4_pitch [[$tech findLayer met4] getPitch]
set met4_offset [[$tech findLayer met4] getOffset]
set clearance [um 1.0]

# Obstacles on met4: the supply straps and every macro.
set met4_blocks {}
foreach net {VDD VSS} {
    foreach swire [[$block findNet $net] getSWires] {
        foreach box [$swire getWires] {
            if {[$box isVia] || [[$box getTechLayer] getName] ne "met4"} continue
            lappend met4_blocks [list [$box xMin] [$box yMin] [$box xMax] [$box yMax]]
        }
    }
}
foreach inst [$block getInsts] {
    if {![[$inst getMaster] isBlock]} continue
    set box [$inst getBBox]
    lappend met4_blocks [list [$box xMin] [$box yMin] [$box xMax] [$box yMax]]
}

# First met4 track from x in the given direction that keeps its distance
# from every obstacle between y1 and y2. The track is then taken, so that
# no other H-tree wire runs on it there.
proc met4_track {x direction y1 y2} {
    set track [expr {$::met4_offset + round(($x - $::met4_offset) / double($::met4_pitch)) * $::met4_pitch}]
    set low [expr {min($y1, $y2)}]
    set high [expr {max($y1, $y2)}]
    for {set step 0} {$step < 200} {incr step} {
        set free 1
        foreach box $::met4_blocks {
            lassign $box bx1 by1 bx2 by2
            if {$by2 < $low || $by1 > $high} continue
            if {$track > $bx1 - $::clearance && $track < $bx2 + $::clearance} { set free 0; break }
        }
        if {$free} {
            lappend ::met4_blocks [list [expr {$track - 150}] $low [expr {$track + 150}] $high]
            return $track
        }
        incr track [expr {$direction * $::met4_pitch}]
    }
    stage_fail [format "no free met4 track near %.2f um" [micron $x]]
}

# A point on the li1 grid inside a pin of a placed buffer, nearest to x.
proc pin_point {inst pin_name x} {
    set master [$inst getMaster]
    lassign [$inst getLocation] origin_x origin_y
    set height [$master getHeight]
    set best {}
    set best_cost inf
    foreach mpin [[$master findMTerm $pin_name] getMPins] {
        foreach box [$mpin getGeometry] {
            if {[[$box getTechLayer] getName] ne "li1"} continue
            set x1 [expr {$origin_x + [$box xMin]}]
            set x2 [expr {$origin_x + [$box xMax]}]
            if {[$inst getOrient] eq "MX"} {
                set y1 [expr {$origin_y + $height - [$box yMax]}]
                set y2 [expr {$origin_y + $height - [$box yMin]}]
            } else {
                set y1 [expr {$origin_y + [$box yMin]}]
                set y2 [expr {$origin_y + [$box yMax]}]
            }
            for {set px [expr {230 + (($x1 - 230) / 460) * 460}]} {$px <= $x2} {incr px 460} {
                if {$px - 85 < $x1 || $px + 85 > $x2} continue
                for {set py [expr {170 + (($y1 - 170) / 340) * 340}]} {$py <= $y2} {incr py 340} {
                    if {$py - 85 < $y1 || $py + 85 > $y2} continue
                    set cost [expr {abs($px - $x)}]
                    if {$cost < $best_cost} {
                        set best_cost $cost
                        set best [list $px $py]
                    }
                }
            }
        }
    }
    if {$best eq ""} { stage_fail "no access point on [$inst getName]/$pin_name" }
    return $best
}

proc via {encoder name} { $encoder addTechVia [$::tech findVia $name] }

# Up from a pin point to met3, along met3 to a met4 track.
proc rise_to_met4 {encoder point track} {
    lassign $point x y
    $encoder newPath [$::tech findLayer li1] ROUTED
    $encoder addPoint $x $y
    via $encoder L1M1_PR
    via $encoder M1M2_PR
    via $encoder M2M3_PR
    $encoder addPoint $track $y
    via $encoder M3M4_PR
}

# From a met4 track at the pin's height down to the pin.
proc drop_to_pin {encoder point} {
    lassign $point x y
    via $encoder M3M4_PR
    $encoder addPoint $x $y
    via $encoder M2M3_PR
    via $encoder M1M2_PR
    via $encoder L1M1_PR
}

proc start_wire {net} {
    set wire [$net getWire]
    if {$wire ne "NULL"} { odb::dbWire_destroy $wire }
    set encoder [odb::dbWireEncoder]
    $encoder begin [odb::dbWire_create $net]
    return $encoder
}

proc out_net {inst} { [$inst findITerm X] getNet }

# TRUNK
# The middle SRAM of each row stands above the clk pin, so the trunk takes
# the inner gap nearer to the pin. It leaves the trunk buffer on met4,
# runs along the bottom channel on met5 between two straps and climbs the
# gap on met4 to the repeater between the rows. From there it climbs on
# through the upper row, returns along the channel under the partitions
# on met5 and climbs the middle channel on met4 to the first split.
set met5_lines {}
foreach net {VDD VSS} {
    foreach swire [[$block findNet $net] getSWires] {
        foreach box [$swire getWires] {
            if {[$box isVia] || [[$box getTechLayer] getName] ne "met5"} continue
            lappend met5_lines [list [$box yMin] [$box yMax]]
        }
    }
}
set met5_lines [lsort -unique -integer -index 0 $met5_lines]

# Centre of the gap between met5 straps nearest to y, inside low..high.
proc met5_gap {y low high} {
    set best ""
    set previous ""
    foreach line $::met5_lines {
        if {$previous ne ""} {
            set centre [expr {([lindex $previous 1] + [lindex $line 0]) / 2}]
            if {$centre > $low && $centre < $high && ($best eq "" || abs($centre - $y) < abs($best - $y))} {
                set best $centre
            }
        }
        set previous $line
    }
    if {$best eq ""} { stage_fail [format "no gap between met5 straps from %.2f to %.2f um" [micron $low] [micron $high]] }
    return [expr {$::met4_offset + round(($best - $::met4_offset) / double($::met4_pitch)) * $::met4_pitch}]
}

# Heights of the two met5 legs: in the bottom channel, and in the channel
# under the partitions, midway between the upper row and the partitions.
set upper_row_top 0
foreach inst [$block getInsts] {
    if {[[$inst getMaster] getName] eq $sram_master} { set upper_row_top [expr {max($upper_row_top, [[$inst getBBox] yMax])}] }
}
set trunk_out [pin_point $trunk X $pin_x]
set split_in [pin_point $middle A $middle_x]
set low_leg [met5_gap [expr {([lindex $trunk_out 1] + $lower_row_bottom) / 2}] [lindex $trunk_out 1] [expr {$lower_row_bottom - [um 5]}]]
set high_leg [met5_gap [expr {($upper_row_top + $partition_bottom) / 2}] [expr {$upper_row_top + [um 5]}] [expr {$partition_bottom - [um 5]}]]

set repeater_in [pin_point $repeater A $gap]
set repeater_out [pin_point $repeater X $gap]
set start_x [met4_track [expr {[lindex $trunk_out 0] + $side * $met4_pitch}] $side [lindex $trunk_out 1] $low_leg]
set gap_track [met4_track [expr {[lindex $repeater_in 0] - $met4_pitch}] -1 $low_leg [lindex $repeater_in 1]]
set upper_track [met4_track [expr {[lindex $repeater_out 0] + $met4_pitch}] 1 [lindex $repeater_out 1] $high_leg]
set channel_track [met4_track $middle_x 1 $high_leg [lindex $split_in 1]]
if {$channel_track >= [lindex $split_in 0] - $clearance} {
    set channel_track [met4_track $middle_x -1 $high_leg [lindex $split_in 1]]
}

# Lower part: the trunk buffer to the repeater.
set encoder [start_wire [out_net $trunk]]
rise_to_met4 $encoder $trunk_out $start_x
$encoder addPoint $start_x $low_leg
via $encoder M4M5_PR
$encoder addPoint $gap_track $low_leg
via $encoder M4M5_PR
$encoder addPoint $gap_track [lindex $repeater_in 1]
drop_to_pin $encoder $repeater_in
$encoder end

# Upper part: the repeater to the first split.
set encoder [start_wire [out_net $repeater]]
rise_to_met4 $encoder $repeater_out $upper_track
$encoder addPoint $upper_track $high_leg
via $encoder M4M5_PR
$encoder addPoint $channel_track $high_leg
via $encoder M4M5_PR
$encoder addPoint $channel_track [lindex $split_in 1]
drop_to_pin $encoder $split_in
$encoder end
set lower_length [expr {abs($start_x - [lindex $trunk_out 0]) + abs($low_leg - [lindex $trunk_out 1]) \
    + abs($gap_track - $start_x) + abs([lindex $repeater_in 1] - $low_leg) + abs([lindex $repeater_in 0] - $gap_track)}]
set upper_length [expr {abs($upper_track - [lindex $repeater_out 0]) + abs($high_leg - [lindex $repeater_out 1]) \
    + abs($channel_track - $upper_track) + abs([lindex $split_in 1] - $high_leg) + abs([lindex $split_in 0] - $channel_track)}]
puts [format "trunk: met4 at x %.2f um to y %.2f um, met5 to the gap at x %.2f um, met4 to the repeater at y %.2f um, %.0f um" \
    [micron $start_x] [micron $low_leg] [micron $gap_track] [micron [lindex $repeater_in 1]] [micron $lower_length]]
puts [format "trunk: repeater, met4 at x %.2f um to y %.2f um, met5 to x %.2f um, met4 to the split at y %.2f um, %.0f um" \
    [micron $upper_track] [micron $high_leg] [micron $channel_track] [micron [lindex $split_in 1]] [micron $upper_length]]

# Each split buffer rises from its output on a met4 track to the right of
# its input and fans out on met5. A tap buffer takes its input from the
# branch above on a met4 track to the left.
proc output_track {inst level_y} {
    set point [pin_point $inst X [[$inst getBBox] xMin]]
    list $point [met4_track [expr {[lindex $point 0] + $::met4_pitch}] 1 [lindex $point 1] $level_y]
}
proc input_track {inst level_y} {
    set point [pin_point $inst A [[$inst getBBox] xMin]]
    list $point [met4_track [expr {[lindex $point 0] - $::met4_pitch}] -1 [lindex $point 1] $level_y]
}

# Branch: first split to the four tap buffers, on met5 above the taps.
lassign [output_track $middle $branch_y] middle_out middle_track
set encoder [start_wire [out_net $middle]]
rise_to_met4 $encoder $middle_out $middle_track
$encoder addPoint $middle_track $branch_y
via $encoder M4M5_PR
foreach tap $taps {
    lassign [input_track $tap $branch_y] tap_in tap_track
    $encoder newPath [$tech findLayer met5] ROUTED
    $encoder addPoint $middle_track $branch_y
    $encoder addPoint $tap_track $branch_y
    via $encoder M4M5_PR
    $encoder addPoint $tap_track [lindex $tap_in 1]
    drop_to_pin $encoder $tap_in
    puts [format "branch on met5 at y %.2f um from x %.2f to %.2f um" [micron $branch_y] \
        [micron $middle_track] [micron $tap_track]]
}
$encoder end

# Taps: each tap buffer to its partition's pin, on met5 along the tap
# line, with a via onto the met4 pin.
foreach tap $taps partition $partitions x $tap_x {
    lassign [output_track $tap $tree_y] tap_out tap_track
    set encoder [start_wire [out_net $tap]]
    rise_to_met4 $encoder $tap_out $tap_track
    $encoder addPoint $tap_track $tree_y
    via $encoder M4M5_PR
    $encoder addPoint $x $tree_y
    via $encoder M4M5_PR
    $encoder end
    puts [format "tap to %s on met5 at y %.2f um from x %.2f to %.2f um" [$partition getName] \
        [micron $tree_y] [micron $tap_track] [micron $x]]
}
foreach inst [list $trunk $repeater $middle {*}$taps] {
    set_dont_touch [get_nets [[out_net $inst] getName]]
}

# TAP ARRIVALS
# From the drawn H-tree and the placement. The final stage reports them
# again from the fully extracted layout.
set_propagated_clock [all_clocks]
estimate_wires placement
report_taps $partitions $output_dir/taps.txt
foreach inst [list $root $partition_gate $trunk $repeater $middle {*}$taps] {
    set pin [get_pins [$inst getName]/[expr {[$inst findITerm X] ne "NULL" ? "X" : "GCLK"}]]
    puts [format "slew at %-28s ss %.3f ns" [get_full_name $pin] [get_property $pin slew_max]]
}

# CHECKS
check_supplies 1
check_macros

write_stage
