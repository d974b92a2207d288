proc fail_check {message} {
    puts "ERROR: $message"
    puts "FAIL"
    exit 1
}

proc input_file {variable} {
    if {![info exists ::env($variable)] || $::env($variable) eq ""} { fail_check "$variable is not set" }
    set file $::env($variable)
    if {![file exists $file]} { fail_check "$variable: $file not found" }
    return $file
}

set mode $::env(MODE)
set corner $::env(CORNER)
set partitions {u_strip0 u_strip1 u_strip2 u_strip3}
set sram_master sky130_sram_2kbyte_1rw1r_32x512_8
set clocks_ideal [expr {[info exists ::env(CLOCKS)] && $::env(CLOCKS) eq "ideal"}]

# LIBRARIES
read_liberty [input_file CELL_LIBERTY]
read_liberty [input_file SRAM_LIBERTY]

# NETLISTS
# The top's netlist links four instances of the partition's netlist. Tap
# cells have no timing view and link as empty boxes.
set top_netlist [input_file TOP_NETLIST]
set strip_netlist [input_file STRIP_NETLIST]
suppress_msg 198
read_verilog $top_netlist
read_verilog $strip_netlist
if {![link_design zse_top]} { fail_check "zse_top does not link" }
foreach partition $partitions {
    set inst [get_cells -quiet $partition]
    if {[llength $inst] != 1 || [get_property $inst ref_name] ne "zse_strip"} {
        fail_check "$partition is not an instance of zse_strip"
    }
}
puts "netlists: $top_netlist, $strip_netlist"

# PARASITICS
# Each level's SPEF goes into its own instances, and the networks of a net
# that crosses a partition pin are joined at the pin. PARASITICS=none
# leaves them out, for a netlist that has no layout yet.
if {[info exists ::env(PARASITICS)] && $::env(PARASITICS) eq "none"} {
    puts "parasitics: none, pin loads only"
} else {
    set top_spef [input_file TOP_SPEF]
    set strip_spef [input_file STRIP_SPEF]
    if {![read_spef $top_spef]} { fail_check "reading $top_spef" }
    puts "parasitics: $top_spef, $strip_spef"

    # STRIP_SPEF_u_stripN gives one instance parasitics of its own.
    foreach partition $partitions {
        set spef $strip_spef
        if {[info exists ::env(STRIP_SPEF_$partition)]} {
            set spef [input_file STRIP_SPEF_$partition]
            puts "parasitics of $partition: $spef"
        }
        if {![read_spef -path $partition $spef]} { fail_check "reading $spef into $partition" }
    }

    # Every driver of a net with loads must have parasitics. Tie cells and
    # unread ports are the only exceptions.
    with_output_to_variable annotation { report_parasitic_annotation -report_unannotated }
    set missing {}
    set listing 0
    foreach line [split $annotation "\n"] {
        set line [string trim $line]
        if {$line eq ""} continue
        if {[regexp {^Found (\d+) unannotated drivers\.$} $line]} { set listing 1; continue }
        if {[regexp {^Found (\d+) partially unannotated drivers\.$} $line -> partial]} {
            if {$partial} { fail_check "$partial drivers are partly annotated" }
            set listing 0
            continue
        }
        if {!$listing} { fail_check "unparsed annotation line: $line" }
        set port [get_ports -quiet $line]
        set pin [get_pins -quiet $line]
        if {[llength $port] == 1} {
            set net [get_nets -quiet $line]
        } elseif {[llength $pin] == 1} {
            if {[string match sky130_fd_sc_hd__conb* [get_property [get_cells -of_objects $pin] ref_name]]} continue
            set net [get_nets -quiet -of_objects $pin]
        } else {
            fail_check "unannotated driver $line is not a pin"
        }
        if {[llength $net] == 0 || $net eq "NULL"} continue
        set loads [get_pins -quiet -of_objects $net -filter "direction == input"]
        if {[llength $loads]} { lappend missing $line }
    }
    if {[llength $missing]} {
        foreach pin [lrange $missing 0 9] { puts "unannotated: $pin" }
        fail_check "[llength $missing] drivers with loads have no parasitics"
    }
}

# CONSTRAINTS
# The top's SDC of the mode, read as sign-off reads it, with the clocks
# propagated once the tree is built.
set ::env(SIGNOFF_MODE) $mode
set ::env(SIGNOFF_CORNER) $::env(CORNER_NAME)
set ::env(SIGNOFF_ROLE) [dict get {ss slow tt typical ff fast} $corner]
if {!$clocks_ideal} { set ::clock_tree_built 1 }
read_sdc [input_file SDC_FILE]
if {!$clocks_ideal} { set_propagated_clock [all_clocks] }
set sta_recovery_removal_checks_enabled 1
puts "mode $mode, corner $::env(CORNER_NAME), clocks [expr {$clocks_ideal ? "ideal" : "propagated"}]"
