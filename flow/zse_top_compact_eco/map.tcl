source [file join [file dirname [info script]] .. load.tcl]

# MAPPING
# map_fix.py reads the base's final netlist and layout and writes the
# edits: new nets, and spare or existing pins moved onto them.
set edit_file $output_dir/edits.tcl
if {[catch {exec python3 [file join [file dirname [info script]] map_fix.py] \
                $::env(BASE_NETLIST) $::env(BASE_DEF) $edit_file} message]} {
    stage_fail "mapping failed: $message"
}
puts $message

proc find_net {name} {
    set net [$::block findNet $name]
    if {$net eq "NULL"} { set net [$::block findNet [string map {"\[" "\\\[" "\]" "\\\]"} $name]] }
    if {$net eq "NULL"} { stage_fail "net $name not found" }
    return $net
}

# Nets whose pins change are listed for the router, with the nets that
# the spares leave, so that only they are routed again.
set changed_nets {}
proc fix_net {name} {
    if {[$::block findNet $name] ne "NULL"} { stage_fail "net $name exists already" }
    odb::dbNet_create $::block $name
    dict set ::changed_nets $name 1
}

proc fix_connect {inst_name pin net_name} {
    set inst [$::block findInst $inst_name]
    if {$inst eq "NULL"} { stage_fail "no cell $inst_name" }
    set iterm [$inst findITerm $pin]
    if {$iterm eq "NULL"} { stage_fail "no pin $inst_name/$pin" }
    set keep [$inst isDoNotTouch]
    $inst setDoNotTouch 0
    set old [$iterm getNet]
    if {$old ne "NULL"} {
        dict set ::changed_nets [$old getName] 1
        $old setDoNotTouch 0
        $iterm disconnect
    }
    set net [find_net $net_name]
    $net setDoNotTouch 0
    $iterm connect $net
    dict set ::changed_nets [$net getName] 1
    $inst setDoNotTouch $keep
}

set cells_before [llength [$block getInsts]]
source $edit_file
if {[llength [$block getInsts]] != $cells_before} { stage_fail "the cell count changed" }

set list [open $output_dir/changed_nets.txt w]
foreach name [lsort [dict keys $changed_nets]] { puts $list $name }
close $list
puts "map: [dict size $changed_nets] nets change"

write_stage
write_verilog $output_dir/$design.v
