source [file join [file dirname [info script]] flat_load.tcl]

set insertion_limit 6.0
set skew_limit 0.8
set tap_limit 0.15
set tap_table_limit 0.05

# TAP TABLE
# The partition's constraints keep the H-tree tap arrival by corner role.
# The file is evaluated in an interpreter of its own in which every SDC
# command is ignored, so that only its Tcl variables are set.
set tap_file [input_file TAP_SDC]
set reader [interp create]
$reader eval {proc unknown {args} {}}
if {[catch {$reader eval [list source $tap_file]} message]} { fail_check "reading $tap_file: $message" }
if {![$reader eval {info exists tap_arrival}]} { fail_check "$tap_file sets no tap_arrival" }
set tap_table [$reader eval {set tap_arrival}]
interp delete $reader
set tap_role [dict get {ss slow tt typical ff fast} $corner]
if {[catch {dict get $tap_table $tap_role} tap_expected] || ![string is double -strict $tap_expected]} {
    fail_check "the tap table of $tap_file has no $tap_role value: $tap_table"
}
puts "tap table: $tap_table ($tap_file)"

# Late arrival of a clock's rising edge at a pin, in ns from the edge, or
# an empty string where that edge does not reach the pin. An inverted pin
# sees the edge as a fall. The report is taken through a string, because
# with_output_to_variable does not catch report_arrival in sta.
proc rise_arrival {pin clock} {
    sta::redirect_string_begin
    report_arrival -digits 4 $pin
    set text [sta::redirect_string_end]
    set late {}
    foreach line [split $text "\n"] {
        if {![regexp "^\\($clock \\^\\) r (\\S+):(\\S+) f (\\S+):(\\S+)\$" [string trim $line] -> early_rise late_rise early_fall late_fall]} continue
        foreach value [list $late_rise $late_fall] {
            if {$value ne "---"} { lappend late $value }
        }
    }
    if {![llength $late]} { return "" }
    return [tcl::mathfunc::max {*}$late]
}

# SINKS
# Every flop, latch and SRAM clock pin of the block, partitions included.
# Clock gates drive the tree and are no sinks.
set sinks {}
foreach pin [all_registers -clock_pins] {
    set master [get_property [get_cells -of_objects $pin] ref_name]
    if {[string match sky130_fd_sc_hd__*clkp* $master]} continue
    lappend sinks $pin
}
foreach pin [get_pins -quiet -hierarchical */clk0] { lappend sinks $pin }
foreach pin [get_pins -quiet -hierarchical */clk1] { lappend sinks $pin }
set sinks [lsort -unique $sinks]
set sram_pins 0
foreach pin $sinks {
    if {[get_property [get_cells -of_objects $pin] ref_name] eq $sram_master} { incr sram_pins }
}
if {$sram_pins != 12} { fail_check "found $sram_pins SRAM clock pins, expected 12" }

# INSERTION DELAY AND SKEW
# Each sink counts with the clock that reaches it, clk itself or clk_axi
# behind the half-rate gate, both measured from the clk port.
set arrivals {}
set unclocked {}
foreach pin $sinks {
    set arrival ""
    foreach clock {clk clk_axi} {
        if {[llength [get_clocks -quiet $clock]] == 0} continue
        set value [rise_arrival $pin $clock]
        if {$value ne ""} { set arrival $value; break }
    }
    if {$arrival eq ""} { lappend unclocked [get_full_name $pin]; continue }
    lappend arrivals [list $arrival [get_full_name $pin]]
}
if {[llength $unclocked]} {
    foreach pin [lrange $unclocked 0 9] { puts "no clock at $pin" }
    fail_check "[llength $unclocked] sinks have no clock arrival"
}
set arrivals [lsort -real -index 0 $arrivals]
lassign [lindex $arrivals 0] earliest earliest_pin
lassign [lindex $arrivals end] latest latest_pin
set skew [expr {$latest - $earliest}]
puts [format "sinks: %d, of them %d SRAM clock pins" [llength $arrivals] $sram_pins]
puts [format "earliest %.3f ns at %s" $earliest $earliest_pin]
puts [format "latest %.3f ns at %s" $latest $latest_pin]

# By level, to show where the spread comes from
foreach level [concat top $partitions] {
    set values {}
    foreach entry $arrivals {
        set name [lindex $entry 1]
        set inside [expr {$level eq "top" ? [lsearch -exact $partitions [lindex [split $name /] 0]] < 0 : [string match $level/* $name]}]
        if {$inside} { lappend values [lindex $entry 0] }
    }
    if {[llength $values]} {
        puts [format "  %-9s %6d sinks  %.3f to %.3f ns" $level [llength $values] \
            [tcl::mathfunc::min {*}$values] [tcl::mathfunc::max {*}$values]]
    }
}

# H-TREE TAPS
# The arrival at each partition's clock pin is taken at the cells that the
# pin drives inside the partition, the latest of them. The wire from the pin
# to those cells is the same in all four instances.
set taps {}
foreach partition $partitions {
    set net [get_nets -quiet $partition/clk]
    if {[llength $net] != 1} { fail_check "no net $partition/clk" }
    set loads [get_pins -quiet -of_objects $net -filter "direction == input"]
    if {![llength $loads]} { fail_check "$partition/clk drives no cell" }
    set tap ""
    foreach pin $loads {
        set value [rise_arrival $pin clk]
        if {$value eq ""} { fail_check "no clock at [get_full_name $pin]" }
        if {$tap eq "" || $value > $tap} { set tap $value }
    }
    dict set taps $partition $tap
    puts [format "FIGURE tap_arrival_ns_%s_%s %.3f" $partition $corner $tap]
}
set tap_spread [expr {[tcl::mathfunc::max {*}[dict values $taps]] - [tcl::mathfunc::min {*}[dict values $taps]]}]

# Measured taps against the table
set tap_error 0.0
set tap_misses 0
dict for {partition tap} $taps {
    set difference [expr {$tap - $tap_expected}]
    puts [format "tap %-8s %s  table %s %.3f  measured %.3f  difference %+.3f ns" \
        $partition $corner $tap_role $tap_expected $tap $difference]
    if {abs($difference) > $tap_error} { set tap_error [expr {abs($difference)}] }
    if {abs($difference) > $tap_table_limit} { incr tap_misses }
}

puts [format "FIGURE clock_insertion_ns_%s %.3f" $corner $latest]
puts [format "FIGURE clock_skew_ns_%s %.3f" $corner $skew]
puts [format "FIGURE tap_spread_ns_%s %.3f" $corner $tap_spread]
puts [format "FIGURE tap_table_error_ns_%s %.3f" $corner $tap_error]
set misses 0
if {$latest > $insertion_limit} { puts "insertion delay over $insertion_limit ns"; incr misses }
if {$skew > $skew_limit} { puts "skew over $skew_limit ns"; incr misses }
if {$tap_spread > $tap_limit} { puts "tap arrivals spread over $tap_limit ns"; incr misses }
if {$tap_misses} { puts "$tap_misses taps differ from the $tap_role table value by over $tap_table_limit ns"; incr misses }
if {$clocks_ideal} { puts "clocks are ideal, so no tree is measured"; incr misses }
if {$misses} {
    puts "FAIL"
    exit 1
}
puts "PASS"
