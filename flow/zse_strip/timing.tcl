source [file join [file dirname [info script]] corners.tcl]

# One mode at one corner, with the kit's extracted wires, as sign-off
# times the partition. SIGNOFF_MODE, SIGNOFF_CORNER and SIGNOFF_ROLE name
# them to the constraints.
if {[llength $corners] != 1} { stage_fail "a timing session takes exactly one corner, not $corners" }
set corner [lindex $corners 0]
read_spef $::env(SPEF_DIR)/zse_strip_$corner.spef
set ::clock_tree_built 1
read_constraints $::env(SDC_FILE)
set_propagated_clock [all_clocks]
if {[info exists ::env(WRITE_SDC)]} { write_sdc $::env(WRITE_SDC) }

source [file join [file dirname [info script]] report.tcl]

# Clock edges at the register clock pins
set worst_slew 0.0
set worst_pin ""
foreach pin [all_registers -clock_pins] {
    set slew [get_property $pin slew_max]
    if {$slew > $worst_slew} {
        set worst_slew $slew
        set worst_pin [get_full_name $pin]
    }
}
puts [format "clock pins %s: slowest edge %.0f ps at %s" $corner [expr {1000 * $worst_slew}] $worst_pin]
check_constrained
