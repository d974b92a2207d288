source [file join [file dirname [info script]] flat_load.tcl]

set limit 0.10
set group_width {addr0 9 addr1 9 wmask0 4}

# Leaf output pin on the net of a pin, or an empty string
proc pin_driver {pin} {
    set net [get_nets -quiet -of_objects $pin]
    if {[llength $net] == 0 || $net eq "NULL"} { return "" }
    foreach candidate [get_pins -quiet -of_objects $net -filter "direction == output"] {
        if {![get_property $candidate is_hierarchical]} { return $candidate }
    }
    return ""
}

proc is_tie_cell {cell} {
    return [string match sky130_fd_sc_hd__conb* [get_property $cell ref_name]]
}

# A constant comes from a tie cell, or from a cell whose inputs all carry one
proc is_constant {driver depth} {
    if {$driver eq ""} { return 0 }
    set cell [get_cells -of_objects $driver]
    if {[is_tie_cell $cell]} { return 1 }
    if {$depth == 0} { return 0 }
    set inputs [get_pins -quiet -of_objects $cell -filter "direction == input"]
    if {![llength $inputs]} { return 0 }
    foreach input $inputs {
        if {![is_constant [pin_driver $input] [expr {$depth - 1}]]} { return 0 }
    }
    return 1
}

proc short_master {cell} {
    return [string map {sky130_fd_sc_hd__ ""} [get_property $cell ref_name]]
}

# SRAM PINS
set srams {}
foreach sram [get_cells -quiet -filter "ref_name == $sram_master" *] { lappend srams [get_full_name $sram] }
set srams [lsort $srams]
if {[llength $srams] != 6} { fail_check "found [llength $srams] SRAMs, expected 6" }

# A tie cell has no timing arc, so the timer gives its loads only a wire
# figure. Those pins pass as tied. Any other pin without a transition is an
# error, since nothing was measured there.
set errors 0
set rows {}
set over {}
set worst {}
set worst_switching {}
set worst_constant {}
foreach sram $srams {
    set pins {}
    foreach pin [get_pins -of_objects [get_cells $sram] -filter "direction == input"] {
        set name [get_property $pin lib_pin_name]
        if {[regexp {^([a-z0-9]+)\[\d+\]$} $name -> group] && [dict exists $group_width $group]} {
            dict lappend pins $group $pin
        }
    }
    dict for {group width} $group_width {
        set members [expr {[dict exists $pins $group] ? [dict get $pins $group] : {}}]
        if {[llength $members] != $width} {
            puts "ERROR: $sram has [llength $members] $group pins, expected $width"
            incr errors
            continue
        }
        set judged {}
        set tied 0
        set constant 0
        set masters {}
        foreach pin $members {
            set full_name [get_full_name $pin]
            set driver [pin_driver $pin]
            if {$driver eq ""} {
                puts "ERROR: $full_name has no driving cell"
                incr errors
                continue
            }
            set cell [get_cells -of_objects $driver]
            dict set masters [short_master $cell] 1
            if {[is_tie_cell $cell]} {
                incr tied
                continue
            }
            set slew [get_property $pin slew_max]
            set driver_slew [get_property $driver slew_max]
            if {![string is double -strict $slew] || ![string is double -strict $driver_slew]
                || $slew <= 0 || $driver_slew <= 0 || $slew > 1e3} {
                puts "ERROR: no transition at $full_name, driven by [get_full_name $driver] ([short_master $cell])"
                incr errors
                continue
            }
            set is_constant [is_constant $driver 8]
            if {$is_constant} { incr constant }
            lappend judged [list $slew $full_name $is_constant]
            if {$slew > $limit} { lappend over [list $slew $full_name] }
        }

        # Worst pin of the group
        set note [join [dict keys $masters] ", "]
        if {$tied} { append note ", $tied of $width tied, no timing arc" }
        if {$constant} { append note ", $constant of $width constant (inputs tied)" }
        if {![llength $judged]} {
            lappend rows [format "  %-32s %-7s %-10s %-8s %s" $sram $group "-" tied $note]
            continue
        }
        set judged [lsort -real -index 0 $judged]
        lassign [lindex $judged end] slew full_name is_constant
        set pin_name [lindex [split $full_name /] end]
        lappend rows [format "  %-32s %-7s %-10s %-8.3f %s" $sram $group $pin_name $slew $note]
        foreach entry $judged {
            lassign $entry slew full_name is_constant
            if {$worst eq "" || $slew > [lindex $worst 0]} { set worst $entry }
            if {$is_constant} {
                if {$worst_constant eq "" || $slew > [lindex $worst_constant 0]} { set worst_constant $entry }
            } else {
                if {$worst_switching eq "" || $slew > [lindex $worst_switching 0]} { set worst_switching $entry }
            }
        }
    }
}

# REPORT
puts [format "slew at %s by SRAM and pin group, limit %.2f ns:" $::env(CORNER_NAME) $limit]
puts [format "  %-32s %-7s %-10s %-8s %s" SRAM group "worst pin" "ns" driver]
foreach row $rows { puts $row }
if {$worst_switching ne ""} {
    puts [format "switching pins: worst %.3f ns at %s" {*}[lrange $worst_switching 0 1]]
}
if {$worst_constant ne ""} {
    puts [format "constant pins: worst %.3f ns at %s" {*}[lrange $worst_constant 0 1]]
}
if {$worst eq ""} { fail_check "no address or mask pin has a transition" }
set kind [expr {[lindex $worst 2] ? "constant" : "switching"}]
puts [format "FIGURE sram_pin_slew_ns_%s %.3f %s (%s)" $corner [lindex $worst 0] [lindex $worst 1] $kind]

set misses $errors
if {[llength $over]} {
    puts "[llength $over] pins over $limit ns"
    foreach entry [lrange [lsort -real -decreasing -index 0 $over] 0 4] {
        puts [format "  over: %.3f ns at %s" {*}$entry]
    }
    incr misses
}
if {$clocks_ideal} { puts "clocks are ideal and parasitics estimated, so this is no sign-off figure" }
if {$misses} {
    puts "FAIL"
    exit 1
}
puts "PASS"
