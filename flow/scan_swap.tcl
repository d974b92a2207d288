source [file join [file dirname [info script]] load.tcl]

# SCAN ENABLE NET
set enable_port [$block findBTerm scan_en]
if {$enable_port eq "NULL"} { stage_fail "no scan_en port" }
set enable_net [$enable_port getNet]
if {$enable_net eq "NULL"} {
    set enable_net [odb::dbNet_create $block scan_en]
    $enable_port connect $enable_net
}

# SWAP FLOPS FOR THEIR SCAN TWINS
# A new instance takes over the pins, place and name of each plain flop.
# Its scan input SCD loops back from its own Q until the chains are stitched
# by location, so that no timing endpoint is left open in between.
set swapped 0
set area_before 0.0
set area_after 0.0
set twin_of {}
foreach inst [$block getInsts] {
    set master [$inst getMaster]
    set name [$master getName]
    if {![regexp {^sky130_fd_sc_hd__df} $name]} continue
    set twin_name [regsub {__df} $name {__sdf}]
    set twin [$db findMaster $twin_name]
    if {$twin eq "NULL"} { stage_fail "[$inst getName] ($name) has no scan twin" }

    set inst_name [$inst getName]
    set scan_inst [odb::dbInst_create $block $twin "${inst_name}__scan"]
    foreach iterm [$inst getITerms] {
        set net [$iterm getNet]
        if {$net eq "NULL"} continue
        set pin [[$iterm getMTerm] getName]
        set scan_iterm [$scan_inst findITerm $pin]
        if {$scan_iterm eq "NULL"} { stage_fail "$twin_name has no pin $pin" }
        $scan_iterm connect $net
    }
    [$scan_inst findITerm SCE] connect $enable_net
    set output [$scan_inst findITerm Q]
    if {[$output getNet] eq "NULL"} {
        $output connect [odb::dbNet_create $block "${inst_name}__q"]
    }
    [$scan_inst findITerm SCD] connect [$output getNet]
    if {[$inst getPlacementStatus] ne "NONE" && [$inst getPlacementStatus] ne "UNPLACED"} {
        $scan_inst setOrient [$inst getOrient]
        $scan_inst setLocation {*}[$inst getLocation]
        $scan_inst setPlacementStatus [$inst getPlacementStatus]
    }
    set area_before [expr {$area_before + [$master getWidth] * [$master getHeight]}]
    set area_after [expr {$area_after + [$twin getWidth] * [$twin getHeight]}]
    set keep [$inst isDoNotTouch]
    $inst setDoNotTouch 0
    odb::dbInst_destroy $inst
    $scan_inst rename $inst_name
    $scan_inst setDoNotTouch $keep
    dict incr twin_of $twin_name
    incr swapped
}
dict for {twin count} $twin_of { puts [format "%-28s %6d" $twin $count] }
puts [format "swapped %d flops, flop area %.0f -> %.0f um2" $swapped \
    [expr {$area_before / $dbu / $dbu}] [expr {$area_after / $dbu / $dbu}]]
if {$swapped == 0} { stage_fail "no flop was swapped" }

# Power pins of the new cells join the grid.
global_connect
check_supplies 0
check_constrained

write_stage
