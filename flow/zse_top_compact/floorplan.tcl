source [file join [file dirname [info script]] .. load.tcl]

# SIZES
proc micron {value} { expr {$value / double($::dbu)} }
proc snap {value grid} { expr {round($value / $grid) * $grid} }
proc snap_down {value grid {offset 0.0}} { expr {floor(($value - $offset) / $grid) * $grid + $offset} }

foreach library [$db getLibs] {
    set site [$library findSite $site_name]
    if {$site ne "NULL"} break
}
set site_width [micron [$site getWidth]]
set row_height [micron [$site getHeight]]

set partitions {}
set srams {}
foreach inst [$block getInsts] {
    set master [$inst getMaster]
    if {[$master getName] eq "zse_strip"} { lappend partitions $inst }
    if {[$master getName] eq $sram_master} { lappend srams $inst }
}
proc by_name {insts} {
    set named [lsort -dictionary -index 0 [lmap inst $insts { list [$inst getName] $inst }]]
    lmap entry $named { lindex $entry 1 }
}
set partitions [by_name $partitions]
if {[llength $partitions] != 4 || [llength $srams] != 6} {
    stage_fail "expected 4 partitions and 6 SRAMs, found [llength $partitions] and [llength $srams]"
}
set partition_width [micron [[[lindex $partitions 0] getMaster] getWidth]]
set partition_height [micron [[[lindex $partitions 0] getMaster] getHeight]]
set sram_width [micron [[[lindex $srams 0] getMaster] getWidth]]
set sram_height [micron [[[lindex $srams 0] getMaster] getHeight]]

# OUTLINE
# The width is the released top's, from the row of partitions. The height
# takes the partitions, two rows of three SRAMs and three channels: under
# the partitions, between the rows and along the bottom edge. The channel
# under the partitions holds most of the top's logic. Each SRAM row may
# move down by one step of its grid.
set channel_heights {180.0 120.0 60.0}
set core_x [snap_down $top_core_space $site_width]
set core_y [snap_down $top_core_space $row_height]
set core_width [expr {4 * $partition_width + 3 * $partition_gap}]
set core_width [expr {ceil($core_width / $site_width) * $site_width}]
set core_height [expr {$partition_height + 2 * ($sram_height + $sram_grid) + [tcl::mathop::+ {*}$channel_heights]}]
set core_height [expr {ceil($core_height / $row_height) * $row_height}]
set die_width [expr {$core_width + 2 * $core_x}]
set die_height [expr {$core_height + $core_y + $top_core_space}]

# The outline stays roughly square, its height at least 0.9 of its width,
# which takes one more row than the channels need. Rows added here go to
# the bottom channel.
while {$die_height < 0.9 * $die_width} {
    set core_height [expr {$core_height + $row_height}]
    set die_height [expr {$core_height + $core_y + $top_core_space}]
}
puts [format "partition %.2f x %.2f um, SRAM %.2f x %.2f um, die %.2f x %.2f um, %.0f um2" \
    $partition_width $partition_height $sram_width $sram_height $die_width $die_height [expr {$die_width * $die_height}]]

# The core reaches into the strip above the partitions, where rows of
# port buffers stand under the matrix pins.
set strip_rows [expr {int(($top_core_space - 2.0) / $row_height)}]
initialize_floorplan -site $site_name \
    -die_area [list 0 0 $die_width $die_height] \
    -core_area [list $core_x $core_y [expr {$core_x + $core_width}] [expr {$core_y + $core_height + $strip_rows * $row_height}]]
source $platform_dir/make_tracks.tcl
set_routing_layers -signal [join $top_layers -] -clock $clock_bottom_layer-[lindex $top_layers 1]
set core_top [expr {$core_y + $core_height}]

proc place_macro {inst x y orient} {
    $inst setOrient $orient
    $inst setLocation [expr {round($x * $::dbu)}] [expr {round($y * $::dbu)}]
    $inst setPlacementStatus FIRM
    puts [format "%-32s %-4s at %9.2f %9.2f" [$inst getName] $orient $x $y]
}

# PARTITIONS
# In column order along the top edge of the core, which lies 20 um below
# the die's edge, with plain channels between them. Each position is
# rounded down to the site grid from the last one, so that no channel
# grows past its width.
set partition_y [expr {$core_top - $partition_height}]
set x $core_x
foreach partition $partitions {
    place_macro $partition $x $partition_y R0
    set x [snap_down [expr {$x + $partition_width + $partition_gap}] $site_width]
}

# FRAME-BUFFER SRAMS
# Each SRAM serves the partition that its read data reaches.
proc served_partition {sram} {
    set frontier {}
    foreach iterm [$sram getITerms] {
        if {[string match dout1* [[$iterm getMTerm] getName]] && [$iterm getNet] ne "NULL"} {
            lappend frontier [$iterm getNet]
        }
    }
    for {set depth 0} {$depth < 4} {incr depth} {
        set next {}
        foreach net $frontier {
            foreach iterm [$net getITerms] {
                if {![$iterm isInputSignal]} continue
                set inst [$iterm getInst]
                if {[[$inst getMaster] getName] eq "zse_strip"} { return $inst }
                if {[[$inst getMaster] isBlock]} continue
                foreach output [$inst getITerms] {
                    if {[$output isOutputSignal] && [$output getNet] ne "NULL"} { lappend next [$output getNet] }
                }
            }
        }
        set frontier [lsort -unique $next]
    }
    return ""
}

set frame_srams {}
set link_srams {}
foreach sram $srams {
    set partition [served_partition $sram]
    if {$partition eq ""} {
        lappend link_srams $sram
    } else {
        dict set frame_srams [$partition getName] $sram
    }
}
set link_srams [by_name $link_srams]
if {[dict size $frame_srams] != 4 || [llength $link_srams] != 2} {
    stage_fail "could not tell the frame-buffer SRAMs from the link SRAMs"
}


# SRAM ROWS
# Three slots in each row and four gaps, at the same places in both rows,
# which are the only passages through the rows. Every SRAM has met3 pins
# on both sides, and each of them needs its clkinv_16 within about 10 um,
# so even the outer SRAMs keep a gap to the core edge.
proc pins_centre {inst pattern} {
    set total 0.0
    set count 0
    foreach iterm [$inst getITerms] {
        if {![string match $pattern [[$iterm getMTerm] getName]]} continue
        set box [$iterm getBBox]
        set total [expr {$total + ([$box xMin] + [$box xMax]) / 2.0 / $::dbu}]
        incr count
    }
    if {$count == 0} { stage_fail "[$inst getName] has no pin $pattern" }
    expr {$total / $count}
}

# One frame buffer goes to the lower row, at an edge. Its read data climbs
# that edge gap to its partition, so it is the frame buffer of the outer
# partition whose read-data pins lie nearest the gap. The two link SRAMs
# take the other two slots.
set names [lmap partition $partitions { $partition getName }]
set left_reach [expr {[pins_centre [lindex $partitions 0] fb_rd_data*] - $core_x}]
set right_reach [expr {$core_x + $core_width - [pins_centre [lindex $partitions 3] fb_rd_data*]}]
if {$left_reach <= $right_reach} {
    set lower_frame [lindex $names 0]
    set upper_frames [lrange $names 1 3]
    set lower_slots {0 1 2}
} else {
    set lower_frame [lindex $names 3]
    set upper_frames [lrange $names 0 2]
    set lower_slots {2 0 1}
}
puts [format "read data of %s to the core edge: %.1f um at the left, %.1f um at the right" $lower_frame $left_reach $right_reach]

# Gap widths, from the lower frame buffer's edge across. The frame
# buffer's edge gap carries all of its signals (61 to 69 nets at the first
# global routes) and keeps the planned 40 um. The next inner gap carries
# one or two write ports, part of the link write data and two read
# addresses (88 to 109 nets). The inner gap on the link SRAMs' side takes
# most of the 64-bit link write data from the framer, which stands between
# the merger and the link SRAMs (116 nets met 87 tracks there when it was
# 45 um wide). The far edge gap carries one write port (30 to 37 nets)
# and gives up most of its width.
set frame_edge_gap 40.0
set inner_gap 50.0
set far_edge_gap 25.0
set link_gap_width [expr {$core_width - 3 * $sram_width - $frame_edge_gap - $inner_gap - $far_edge_gap}]
set widths [list $frame_edge_gap $inner_gap $link_gap_width $far_edge_gap]
if {[lindex $lower_slots 0] != 0} { set widths [lreverse $widths] }
set slot_x {}
set x $core_x
foreach width [lrange $widths 0 2] {
    set x [snap [expr {$x + $width}] $site_width]
    lappend slot_x $x
    set x [expr {$x + $sram_width}]
}
set gap_edges [list $core_x]
foreach x $slot_x { lappend gap_edges $x [expr {$x + $sram_width}] }
lappend gap_edges [expr {$core_x + $core_width}]
puts [format "SRAM slots at x %s um, gaps %s um" [join [lmap x $slot_x { format %.2f $x }] " "] \
    [join [lmap {x1 x2} $gap_edges { format %.2f [expr {$x2 - $x1}] }] " "]]

# The rows' grid keeps the released top's phase to the met5 straps, whose
# lines follow the partitions' centre line. At the released grid offset
# these rows put 57 of the SRAM grids' met4-met5 vias on a halo's edge,
# where none is inserted.
set strap_phase [expr {fmod($partition_y + $partition_height / 2 - $met5_strap_pitch / 4, $sram_grid)}]
set grid_offset [expr {fmod($strap_phase - 0.72 + $sram_grid, $sram_grid)}]
set partition_bottom [expr {$partition_y - [lindex $channel_heights 0]}]
set upper_y [expr {[snap_down $partition_bottom $sram_grid $grid_offset] - $sram_height}]
set lower_top [expr {$upper_y - [lindex $channel_heights 1]}]
set lower_y [expr {[snap_down $lower_top $sram_grid $grid_offset] - $sram_height}]
if {$lower_y - $core_y < [lindex $channel_heights 2]} {
    stage_fail [format "bottom channel is %.1f um" [expr {$lower_y - $core_y}]]
}

# Lower row: the lower frame buffer with its read port up, towards its
# partition, and the link SRAMs mirrored, so that their read ports face
# the link pins on the bottom edge.
place_macro [dict get $frame_srams $lower_frame] [lindex $slot_x [lindex $lower_slots 0]] $lower_y R0
set link_slots [lsort -integer [lrange $lower_slots 1 2]]
foreach sram $link_srams slot $link_slots {
    place_macro $sram [lindex $slot_x $slot] $lower_y MX
}
set link_x [lindex $slot_x [lindex $link_slots 0]]
set link_end [expr {[lindex $slot_x [lindex $link_slots 1]] + $sram_width}]

# GAP TRAFFIC
# Every signal of the lower frame buffer climbs its edge gap, and each
# link SRAM's write port is reached through the inner gap nearer to its
# data pins.
# Signals are the SRAM pins on nets that no tie cell drives.
proc port_signals {sram patterns} {
    set count 0
    foreach iterm [$sram getITerms] {
        set pin [[$iterm getMTerm] getName]
        if {![$iterm isInputSignal] && ![$iterm isOutputSignal]} continue
        set net [$iterm getNet]
        if {$net eq "NULL"} continue
        set tied 0
        foreach other [$net getITerms] {
            if {[$other isOutputSignal] && [[[$other getInst] getMaster] getName] eq $::tie_master} { set tied 1 }
        }
        if {$tied} continue
        foreach pattern $patterns {
            if {[string match $pattern $pin]} { incr count; break }
        }
    }
    return $count
}
set write_pins {din0* addr0* wmask0* csb0 web0}
set gap_centres [lmap {x1 x2} $gap_edges { expr {($x1 + $x2) / 2} }]
set gap_load [lrepeat 4 0]
set lower_gap [expr {[lindex $lower_slots 0] == 0 ? 0 : 3}]
lset gap_load $lower_gap [port_signals [dict get $frame_srams $lower_frame] {*}]
foreach sram $link_srams {
    set data_x [pins_centre $sram din0*]
    set gap [expr {abs([lindex $gap_centres 1] - $data_x) < abs([lindex $gap_centres 2] - $data_x) ? 1 : 2}]
    lset gap_load $gap [expr {[lindex $gap_load $gap] + [port_signals $sram $write_pins]}]
}

set write_gaps [dict create]

# Upper row: frame buffers in column order, read ports (top edge at R0)
# towards the partitions. Each write port (bottom edge, data at its left
# end at R0) is turned (R0 or MY) towards the gap beside it that carries
# fewer signals so far, and on a tie towards the shorter path from the
# partition's write pins. With every write port turned for the shortest
# path, the link write path and two write ports shared the inner gap right
# of the middle SRAM, 125 nets on about 90 tracks at the first global route.
foreach name $upper_frames x $slot_x slot {0 1 2} {
    set sram [dict get $frame_srams $name]
    set write_x [pins_centre [$block findInst $name] fb_wr_*]
    set left_gap [lindex $gap_centres $slot]
    set right_gap [lindex $gap_centres [expr {$slot + 1}]]
    set left_load [lindex $gap_load $slot]
    set right_load [lindex $gap_load [expr {$slot + 1}]]
    if {$left_load == $right_load} {
        set gap [expr {abs($write_x - $left_gap) <= abs($write_x - $right_gap) ? $slot : $slot + 1}]
    } else {
        set gap [expr {$left_load < $right_load ? $slot : $slot + 1}]
    }
    set orient [expr {$gap == $slot ? "R0" : "MY"}]
    place_macro $sram $x $upper_y $orient
    lset gap_load $gap [expr {[lindex $gap_load $gap] + [port_signals $sram $write_pins]}]
    dict set write_gaps $sram $gap
}
puts "signals through the gaps, left to right: [join $gap_load { }]"

# HALOS AND ROWS
# A partition's halo leaves the rows of the channels beside it, which are
# trimmed to the H-tree's rows below. A halo box holds the margins on the
# left, bottom, right and top.
set halo [expr {round($partition_halo * $dbu)}]
foreach partition $partitions {
    odb::dbBox_create $partition $halo $halo $halo $halo
}
set halo [expr {round($sram_halo * $dbu)}]
foreach sram $srams {
    odb::dbBox_create $sram $halo $halo $halo $halo
}
tapcell -distance $tap_distance -tapcell_master $tap_master -halo_width_x $sram_halo -halo_width_y $sram_halo

# H-TREE ROWS
# The channels between partitions keep only the few rows at the height of
# the partitions' clock pins, where the H-tree stage fixes its split
# buffers. The rest of each channel loses its rows and taps, so that it
# stays plain.
set tree_y [expr {round(($partition_y + $partition_height / 2) * $dbu)}]
set window [expr {round(1.5 * $row_height * $dbu)}]
set bottom [expr {round(($partition_y - $partition_halo) * $dbu)}]
set channel_rows {}
set dropped {}
foreach row [$block getRows] {
    set box [$row getBBox]
    if {[$box yMax] <= $bottom} continue
    set in_channel 0
    for {set i 1} {$i < [llength $partitions]} {incr i} {
        if {[$box xMin] >= [[[lindex $partitions [expr {$i - 1}]] getBBox] xMax] &&
            [$box xMax] <= [[[lindex $partitions $i] getBBox] xMin]} { set in_channel 1 }
    }
    if {!$in_channel} continue
    if {[$box yMax] > $tree_y - $window && [$box yMin] < $tree_y + $window} {
        lappend channel_rows [$row getName]
        continue
    }
    dict lappend dropped [$box yMin] [list [$box xMin] [$box xMax]]
    odb::dbRow_destroy $row
}
foreach inst [$block getInsts] {
    if {[[$inst getMaster] getName] ne $tap_master} continue
    set cell [$inst getBBox]
    if {![dict exists $dropped [$cell yMin]]} continue
    foreach span [dict get $dropped [$cell yMin]] {
        if {[$cell xMin] >= [lindex $span 0] && [$cell xMax] <= [lindex $span 1]} { odb::dbInst_destroy $inst; break }
    }
}
puts "H-tree rows in the channels: [llength $channel_rows]"

# PIN ROWS
# Rows of port buffers along the top edge, above the partitions' halo and
# under the matrix pins, with a tap every 14 um as in the other rows.
set site_dbu [$site getWidth]
set row_dbu [$site getHeight]
set first [expr {round(($core_top + $partition_halo) * $dbu)}]
set first [expr {round($core_y * $dbu) + int(ceil(($first - round($core_y * $dbu)) / double($row_dbu))) * $row_dbu}]
set last [[$block getCoreArea] yMax]
set x1 [expr {round($core_x * $dbu)}]
set sites [expr {int(round($core_width * $dbu) / $site_dbu)}]
set tap [$db findMaster $tap_master]
set pin_rows 0
for {set y $first} {$y + $row_dbu <= $last} {incr y $row_dbu} {
    set orient [expr {(($y - round($core_y * $dbu)) / $row_dbu) % 2 ? "MX" : "R0"}]
    odb::dbRow_create $block PIN_ROW_$pin_rows $site $x1 $y $orient HORIZONTAL $sites $site_dbu
    set offset [expr {$pin_rows % 2 ? round(7.0 * $dbu / $site_dbu) * $site_dbu : 0}]
    for {set x [expr {$x1 + $offset}]} {$x + [$tap getWidth] <= $x1 + $sites * $site_dbu} {incr x [expr {round($tap_distance * $dbu / $site_dbu) * $site_dbu}]} {
        set inst [odb::dbInst_create $block $tap PIN_TAP_${pin_rows}_$x]
        $inst setOrient $orient
        $inst setLocation $x $y
        $inst setPlacementStatus FIRM
    }
    incr pin_rows
}
puts "pin rows above the partitions: $pin_rows"

# GAPS
# The placer would fill the gaps between SRAMs and their mouths with
# logic and choke the only passages through the rows, so they get soft
# blockages. Only the SRAM pin drivers, which are placed below, and repair
# buffers stand there.
set mouth 10.0
proc soft_blockage {x1 y1 x2 y2} {
    set blockage [odb::dbBlockage_create $::block [expr {round($x1 * $::dbu)}] [expr {round($y1 * $::dbu)}] \
        [expr {round($x2 * $::dbu)}] [expr {round($y2 * $::dbu)}]]
    $blockage setSoft
}
foreach row_y [list $upper_y $lower_y] {
    foreach {x1 x2} $gap_edges {
        soft_blockage $x1 [expr {$row_y - $mouth}] $x2 [expr {$row_y + $sram_height + $mouth}]
    }
}

# POWER GRID
# Rails on met1 and straps on met4 feed the top's own cells. Straps on
# met5 run over the whole block and reach the partitions' met4 pins and
# the SRAMs' met4 rings through macro grids. The met5 straps are offset so
# that the partition centre line falls midway between two of them, which
# leaves the H-tree its gap.
add_global_connection -net VDD -inst_pattern .* -pin_pattern {^VPWR$|^VPB$|^vccd1$|^VDD$} -power
add_global_connection -net VSS -inst_pattern .* -pin_pattern {^VGND$|^VNB$|^vssd1$|^VSS$} -ground
global_connect
set_voltage_domain -name CORE -power VDD -ground VSS

set tree_y [expr {$partition_y + $partition_height / 2}]
set strap_step [expr {$met5_strap_pitch / 2}]
set met5_offset [expr {fmod($tree_y - $core_y - $strap_step / 2, $strap_step) + $strap_step}]
define_pdn_grid -name core -voltage_domains CORE -pins met5
add_pdn_stripe -grid core -layer met1 -width $rail_width -followpins
# The met4 pitch divides the partitions' period, so that every channel gets
# one VDD and one VSS strap a quarter pitch either side of its centre. The
# H-tree buffers in the channel rows take their supply from them, and the
# trunk keeps the channel centre.
set left_box [[lindex $partitions 0] getBBox]
set right_box [[lindex $partitions 1] getBBox]
set period [expr {([$right_box xMin] - [$left_box xMin]) / double($dbu)}]
set met4_pitch [expr {round($period / round($period / $met4_strap_pitch) * 100) / 100.0}]
set channel_centre [expr {([$left_box xMax] + [$right_box xMin]) / 2.0 / $dbu}]
set met4_offset [expr {round(fmod($channel_centre - $met4_pitch / 4 - $met4_strap_width / 2 - $core_x, $met4_pitch) * 100) / 100.0}]
add_pdn_stripe -grid core -layer met4 -width $met4_strap_width -pitch $met4_pitch -offset $met4_offset
add_pdn_stripe -grid core -layer met5 -width $met5_strap_width -pitch $met5_strap_pitch -offset $met5_offset
add_pdn_connect -grid core -layers {met1 met4}
add_pdn_connect -grid core -layers {met4 met5}

define_pdn_grid -name partitions -macro -cells zse_strip -grid_over_boundary -halo 0
add_pdn_connect -grid partitions -layers {met4 met5}
define_pdn_grid -name srams -macro -cells $sram_master -grid_over_boundary -halo $sram_halo
add_pdn_connect -grid srams -layers {met4 met5}
pdngen
puts [format "H-tree line at y %.2f um, met5 gap %.2f um" $tree_y [expr {$strap_step - $met5_strap_width}]]

# PINS
set pin_step 0.46                           ;# met2 pitch, also used on met3
proc bus_bits {port} {
    set bits [lsort -dictionary [lmap term [get_ports -quiet $port\[*\]] { get_full_name $term }]]
    if {[llength $bits] == 0} { set bits [lmap term [get_ports $port] { get_full_name $term }] }
    return $bits
}
proc put_pin {pin layer x y} {
    place_pin -pin_name $pin -layer $layer -location [list $x $y] -force_to_die_boundary
}
proc spread_along {pins layer from to fixed horizontal} {
    set count [llength $pins]
    if {$count == 0} return
    set step [expr {($to - $from) / $count}]
    if {$step < 2 * $::pin_step} { stage_fail "$count pins do not fit between $from and $to um" }
    set position [expr {$from + $step / 2}]
    foreach pin $pins {
        set position [snap $position $::pin_step]
        if {$horizontal} { put_pin $pin $layer $position $fixed } else { put_pin $pin $layer $fixed $position }
        set position [expr {$position + $step}]
    }
}

# Matrix pins stand straight above the partition pins that they feed.
set strip 0
foreach partition $partitions {
    foreach port {mtx_hit mtx_count mtx_valid} width {16 192 1} {
        for {set bit 0} {$bit < $width} {incr bit} {
            set iterm [$partition findITerm [expr {$width == 1 ? $port : "$port\[$bit\]"}]]
            set box [$iterm getBBox]
            set x [expr {([$box xMin] + [$box xMax]) / 2.0 / $dbu}]
            put_pin "$port\[[expr {$strip * $width + $bit}]\]" met2 $x $die_height
        }
    }
    incr strip
}

# Matrix control at the top centre, in the channel between the middle partitions.
set centre_x [expr {$die_width / 2}]
set control_pins [concat mtx_read [bus_bits mtx_row] [bus_bits mtx_group]]
spread_along $control_pins met2 [expr {$centre_x - $partition_gap / 2 + 2}] [expr {$centre_x + $partition_gap / 2 - 2}] $die_height 1

# Link on the bottom, under the link SRAMs, either side of the clock at
# the centre, each side with its share of the pins by length.
put_pin clk met2 [snap $centre_x $pin_step] 0
set link_pins [concat [bus_bits link_data] link_valid link_last link_ready]
set link_left [expr {$link_x + 20}]
set link_right [expr {$link_end - 20}]
set left_length [expr {max(0.0, $centre_x - 10 - $link_left)}]
set right_length [expr {max(0.0, $link_right - $centre_x - 10)}]
set half [expr {round([llength $link_pins] * $left_length / ($left_length + $right_length))}]
spread_along [lrange $link_pins 0 $half-1] met2 $link_left [expr {$centre_x - 10}] 0 1
spread_along [lrange $link_pins $half end] met2 [expr {$centre_x + 10}] $link_right 0 1

# Frame trigger, AXI4-Lite and resets on the left and scan on the right,
# at the height of the channel under the partitions, where the sequencer,
# the AXI registers and the ends of the chains stand.
set side_low [expr {$upper_y + $sram_height + $sram_halo + 10}]
set side_high [expr {$partition_y - $partition_halo - 10}]
set left_pins [concat rst_n s_axi_aresetn frame_trigger s_axi_aclk]
foreach port {awaddr awprot awvalid awready wdata wstrb wvalid wready bresp bvalid bready
              araddr arprot arvalid arready rdata rresp rvalid rready} {
    lappend left_pins {*}[bus_bits s_axi_$port]
}
spread_along $left_pins met3 $side_low $side_high 0 0
set right_pins [concat scan_en scan_mode [bus_bits scan_in] [bus_bits scan_out]]
spread_along $right_pins met3 $side_low $side_high $die_width 0

set placed [concat $left_pins $right_pins $link_pins $control_pins clk]
foreach term [$block getBTerms] {
    if {[$term getSigType] in {POWER GROUND}} continue
    set name [$term getName]
    if {[string match mtx_hit* $name] || [string match mtx_count* $name] || [string match mtx_valid* $name]} continue
    if {$name ni $placed} { stage_fail "port $name has no place in the pin plan" }
}

# CELLS BESIDE PINS
source [file join [file dirname [info script]] .. zse_top pin_cells.tcl]
start_fixing $block
place_sram_drivers $srams
place_capture_registers $srams

# WRITE DATA REGISTERS
# The registers that drive an upper SRAM's write data stand at the lower
# mouth of the gap that its write port faces, so that the partition's
# write data takes that gap. Placed freely, those of the middle SRAM stood
# at the far gap's mouth, and their 16 nets crowded the link write path.
set data_reach [expr {round(60 * $dbu)}]
dict for {sram gap} $write_gaps {
    lassign [lrange $gap_edges [expr {2 * $gap}] [expr {2 * $gap + 1}]] gap_left gap_right
    set mouth_x [expr {round(($gap_left + $gap_right) / 2 * $dbu)}]
    set mouth_y [expr {round(($upper_y - $sram_halo - $mouth - 2 * $row_height) * $dbu)}]
    set fixed 0
    foreach iterm [$sram getITerms] {
        if {![string match din0* [[$iterm getMTerm] getName]] || [$iterm getNet] eq "NULL"} continue
        foreach driver [[$iterm getNet] getITerms] {
            set register [$driver getInst]
            if {![$driver isOutputSignal] || [$register findITerm CLK] eq "NULL"} continue
            if {[$register getPlacementStatus] eq "FIRM"} continue
            set width [footprint [$register getMaster]]
            set spot [find_spot $mouth_x $mouth_y $width $data_reach]
            if {$spot eq ""} { stage_fail "no room for the write data register [$register getName]" }
            fix_cell $register $spot $width 0
            incr fixed
        }
    }
    puts [format "write data of %s: %d registers fixed below the gap at x %.1f um" [$sram getName] $fixed [expr {$mouth_x / double($dbu)}]]
}
place_port_register s_axi_aclk
source [file join [file dirname [info script]] spares.tcl]
global_connect

# CHECKS
check_supplies 0
check_macros
check_constrained

write_stage
