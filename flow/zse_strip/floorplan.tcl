source [file join [file dirname [info script]] .. load.tcl]

# CORE SIZE
# The core is sized from the synthesized cell area at the partition's
# utilization, with the plan's aspect ratio, in whole rows and sites.
set cell_area 0.0
foreach inst [$block getInsts] {
    set master [$inst getMaster]
    set cell_area [expr {$cell_area + [$master getWidth] * [$master getHeight] / double($dbu * $dbu)}]
}
foreach library [$db getLibs] {
    set site [$library findSite $site_name]
    if {$site ne "NULL"} break
}
set site_width [expr {[$site getWidth] / double($dbu)}]
set row_height [expr {[$site getHeight] / double($dbu)}]
set core_area [expr {$cell_area / $strip_utilization}]
set rows [expr {int(round(sqrt($core_area * $strip_aspect) / $row_height))}]
set sites [expr {int(ceil($core_area / ($rows * $row_height) / $site_width))}]

# A speed grade keeps the released outline, so STRIP_CORE gives its rows
# and sites in place of the ones above.
if {[info exists ::env(STRIP_CORE)] && $::env(STRIP_CORE) ne ""} {
    lassign $::env(STRIP_CORE) rows sites
    puts "core kept at $rows rows of $sites sites"
}
puts [format "cell area %.0f um2, core %d rows of %d sites (%.1f x %.1f um)" \
    $cell_area $rows $sites [expr {$sites * $site_width}] [expr {$rows * $row_height}]]

set core_x [expr {ceil($strip_core_space / $site_width) * $site_width}]
set core_y [expr {ceil($strip_core_space / $row_height) * $row_height}]
set core_width [expr {$sites * $site_width}]
set core_height [expr {$rows * $row_height}]
initialize_floorplan -site $site_name \
    -die_area [list 0 0 [expr {$core_width + 2 * $core_x}] [expr {$core_height + 2 * $core_y}]] \
    -core_area [list $core_x $core_y [expr {$core_x + $core_width}] [expr {$core_y + $core_height}]]
source $platform_dir/make_tracks.tcl
set_routing_layers -signal [join $strip_layers -] -clock $clock_bottom_layer-[lindex $strip_layers 1]

# TAPS
tapcell -distance $tap_distance -tapcell_master $tap_master

# POWER GRID
# Straps on met4 are the partition's supply pins. The top joins them from
# met5, so there is no met5 here.
add_global_connection -net VDD -inst_pattern .* -pin_pattern {^VPWR$|^VPB$} -power
add_global_connection -net VSS -inst_pattern .* -pin_pattern {^VGND$|^VNB$} -ground
global_connect
set_voltage_domain -name CORE -power VDD -ground VSS
define_pdn_grid -name core -voltage_domains CORE -pins met4
add_pdn_stripe -grid core -layer met1 -width $rail_width -followpins
add_pdn_stripe -grid core -layer met4 -width $met4_strap_width -pitch $met4_strap_pitch \
    -offset [expr {$met4_strap_pitch / 2}]
add_pdn_connect -grid core -layers {met1 met4}
pdngen

# PINS
# Matrix pins run along the top edge in pixel order, hit bit before its
# count, as the columns of the strip run. Every other pin is on the bottom
# edge, grouped by the unit at the top that it faces.
set die [$block getDieArea]
set die_width [expr {[$die dx] / double($dbu)}]
set die_height [expr {[$die dy] / double($dbu)}]
set met2_pitch 0.46
set met2_offset 0.23

proc spread_pins {pins edge_y layer} {
    global die_width met2_pitch met2_offset
    set count [llength $pins]
    set tracks [expr {int(($die_width - 2 * $met2_offset) / $met2_pitch)}]
    set step [expr {$tracks / ($count + 1)}]
    if {$step < 2} { stage_fail "$count pins do not fit on one edge" }
    set track [expr {($tracks - $step * ($count - 1)) / 2}]
    foreach pin $pins {
        place_pin -pin_name $pin -layer $layer -location [list [expr {$met2_offset + $track * $met2_pitch}] $edge_y] \
            -force_to_die_boundary
        incr track $step
    }
}

proc bus_bits {port} {
    set bits [lsort -dictionary [lmap term [get_ports -quiet $port\[*\]] { get_full_name $term }]]
    if {[llength $bits] == 0} { set bits [lmap term [get_ports -quiet $port] { get_full_name $term }] }
    return $bits
}

set top_pins {}
for {set pixel 0} {$pixel < 16} {incr pixel} {
    lappend top_pins "mtx_hit\[$pixel\]"
    for {set bit 0} {$bit < 12} {incr bit} {
        lappend top_pins "mtx_count\[[expr {12 * $pixel + $bit}]\]"
    }
}
lappend top_pins mtx_valid

# The partition's netlists before release 3.1 have no out_burst_last, so
# only that name of the plan may be missing.
set bottom_pins {}
foreach port {
    fb_rd_en fb_rd_addr fb_rd_data fb_wr_en fb_wr_addr fb_wr_mask fb_wr_data
    rst_n strip_id frame_start frame_number frame_tag frame_first credit_return
    out_grant out_burst_done out_burst_len out_burst_last out_valid out_last out_data busy scan_en
} {
    set bits [bus_bits $port]
    if {[llength $bits] == 0 && $port ne "out_burst_last"} { stage_fail "the pin plan names $port, which the netlist lacks" }
    lappend bottom_pins {*}$bits
}

# Scan chain i is stitched up one sixteenth of the partition's width and
# down the next, so its scan_in and scan_out pins stand at the foot of
# those two columns.
set chains [llength [bus_bits scan_in]]
for {set chain 0} {$chain < $chains} {incr chain} {
    foreach port {scan_in scan_out} column [list [expr {2 * $chain}] [expr {2 * $chain + 1}]] {
        set total [expr {[llength $bottom_pins] + 1}]
        set index [expr {int(($column + 0.5) * $total / (2.0 * $chains))}]
        set bottom_pins [linsert $bottom_pins $index "$port\[$chain\]"]
    }
}

set placed [concat $top_pins $bottom_pins clk]
foreach term [$block getBTerms] {
    if {[$term getSigType] in {POWER GROUND}} continue
    if {[$term getName] ni $placed} { stage_fail "port [$term getName] has no place in the pin plan" }
}
spread_pins $top_pins $die_height met2
spread_pins $bottom_pins 0 met2

# The clock pin sits at the centre of the partition on met4, halfway
# between the two straps nearest the centre, where the top's H-tree tap
# drops onto it.
set strap_centres {}
foreach net {VDD VSS} {
    foreach swire [[$block findNet $net] getSWires] {
        foreach wire [$swire getWires] {
            if {[$wire isVia] || [[$wire getTechLayer] getName] ne "met4"} continue
            lappend strap_centres [expr {([$wire xMin] + [$wire xMax]) / 2.0 / $dbu}]
        }
    }
}
set strap_centres [lsort -real -unique $strap_centres]
set centre_x [expr {$die_width / 2}]
set clock_x $centre_x
set best_distance inf
foreach left [lrange $strap_centres 0 end-1] right [lrange $strap_centres 1 end] {
    set middle [expr {($left + $right) / 2}]
    if {abs($middle - $centre_x) < $best_distance} {
        set best_distance [expr {abs($middle - $centre_x)}]
        set clock_x $middle
    }
}
set met4_pitch 0.92
set met4_offset 0.46
set clock_x [expr {$met4_offset + round(($clock_x - $met4_offset) / $met4_pitch) * $met4_pitch}]
set clock_y [expr {$die_height / 2}]
set clock_pin_size 1.6
place_pin -pin_name clk -layer met4 -location [list $clock_x $clock_y] -pin_size [list $clock_pin_size $clock_pin_size]

# The top's tap lands on the pin with a met4 pad wider than one track, so
# a ring of met4 blockage keeps the partition's own met4 wires 0.8 um off
# the pin. The ring stands one met4 spacing off the pin, because the
# router's check counts a blockage that touches the pin as a short. The
# clock net still reaches the pin from met3 below.
set ring 0.5
set ring_gap 0.3
set half [expr {$clock_pin_size / 2 + $ring_gap}]
set met4 [[ord::get_db_tech] findLayer met4]
set inner [list [expr {$clock_x - $half}] [expr {$clock_y - $half}] [expr {$clock_x + $half}] [expr {$clock_y + $half}]]
lassign $inner left bottom right top
foreach box [list \
    [list [expr {$left - $ring}] [expr {$bottom - $ring}] [expr {$right + $ring}] $bottom] \
    [list [expr {$left - $ring}] $top [expr {$right + $ring}] [expr {$top + $ring}]] \
    [list [expr {$left - $ring}] $bottom $left $top] \
    [list $right $bottom [expr {$right + $ring}] $top]] {
    lassign $box x1 y1 x2 y2
    odb::dbObstruction_create $block $met4 \
        [expr {round($x1 * $dbu)}] [expr {round($y1 * $dbu)}] [expr {round($x2 * $dbu)}] [expr {round($y2 * $dbu)}]
}

# CHECKS
check_supplies 0
check_constrained

write_stage
