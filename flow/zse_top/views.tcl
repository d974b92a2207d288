source [file join [file dirname [info script]] .. settings.tcl]
source [file join [file dirname [info script]] .. checks.tcl]

set design zse_top
set input $::env(INPUT)
set output_dir $::env(OUTPUT_DIR)
file mkdir $output_dir
if {![file exists $input]} { stage_fail "input $input not found" }
set view $::env(VIEW)

# ABSTRACT
# The block is reached from outside its outline only, so every layer that
# it uses is blocked over the whole die.
if {$view eq "abstract"} {
    read_db $input
    set block [ord::get_db_block]
    write_abstract_lef -bloat_occupied_layers $output_dir/$design.lef

    set handle [open $output_dir/$design.lef]
    set lef [read $handle]
    close $handle
    foreach {net use} {VDD POWER VSS GROUND} {
        set start [string first "PIN $net\n" $lef]
        set pin [string range $lef $start [string first "END $net" $lef $start]]
        if {$start < 0 || ![string match "*USE $use ;*" $pin] || ![string match "*LAYER met5 ;*" $pin]} {
            stage_fail "the abstract has no met5 supply pin for $net"
        }
    }
    set pins [llength [regexp -all -inline -line {^\s*PIN \S+$} $lef]]
    set ports [llength [$block getBTerms]]
    if {$pins != $ports} { stage_fail "the abstract has $pins pins for $ports ports" }
    puts "abstract: $pins pins"
    exit
}

# LIBRARIES
# One corner a session: its cells, the SRAM's typical view and the
# partition's view of that corner.
set corner $::env(CORNER)
set corner_liberty [dict create \
    ss $slow_liberty \
    tt $::env(PDK_ROOT)/sky130A/libs.ref/sky130_fd_sc_hd/lib/sky130_fd_sc_hd__tt_025C_1v80.lib \
    ff $fast_liberty]
if {![dict exists $corner_liberty $corner]} { stage_fail "no corner $corner" }
foreach file [list $::env(STRIP_LIBERTY) $::env(SPEF_FILE)] {
    if {![file exists $file]} { stage_fail "$file not found" }
}
define_corners $corner
read_liberty -corner $corner [dict get $corner_liberty $corner]
read_liberty -corner $corner $sram_liberty
read_liberty -corner $corner $::env(STRIP_LIBERTY)
read_db $input
read_spef $::env(SPEF_FILE)
set ::clock_tree_built 1

# CONSTRAINTS AS READ
# Handed off in the form that sign-off reads, which SIGNOFF_MODE selects.
if {$view eq "constraints"} {
    read_constraints $::env(SDC_FILE)
    set_propagated_clock [all_clocks]
    write_sdc $::env(WRITE_SDC)
    puts "constraints: $::env(SDC_FILE) as read at $corner, [llength [all_clocks]] clocks"
    exit
}
if {$view ne "liberty"} { stage_fail "no view $view" }

# MODEL CONSTRAINTS
# In their view form the constraints keep the driver off the clock pin.
set handle [open $::env(SDC_FILE)]
set constraints [read $handle]
close $handle
set ::env(BLOCK_VIEWS) 1
read_constraints $::env(SDC_FILE)
set_propagated_clock [all_clocks]
if {[get_property [get_ports clk] slew_max] != 0.0} { stage_fail "the clock pin still has a driver" }

# The model is of the functional mode as sign-off reads it, with scan shift
# off. With scan_en free, a gate that scan_en holds in the block took the
# fastest of its arcs, and the compact top's model gave four AXI4-Lite
# checks up to 0.122 ns from flat timing.
set_case_analysis 0 [get_ports scan_en]

# TIMING MODEL
set lib_file $output_dir/${design}_$corner.lib
write_timing_model -library_name ${design}_$corner -cell_name $design $lib_file

# FORWARDED CLOCK
# The model times every port against clk, but the AXI4-Lite master works
# on s_axi_aclk, whose edges come only every other cycle of clk. The AXI
# ports' checks and arcs are moved onto s_axi_aclk by its arrival at its
# own pin under the constraints' load: a check by the arrival on its own
# side, a delay by the arrival without derates, since the model's delays
# carry none.
with_output_to_variable report { report_arrival -digits 5 [get_ports s_axi_aclk] }
if {![regexp {\(s_axi_aclk \^\) r\s+([-0-9.]+):([-0-9.]+)} $report -> forward_early forward_late]} {
    stage_fail "no rising arrival of s_axi_aclk at its pin"
}
# The derates are 0.95 and 1.05, so the mean is the arrival without them.
set forward_nominal [expr {($forward_early + $forward_late) / 2.0}]
puts [format "s_axi_aclk at its pin: %.3f to %.3f ns" $forward_early $forward_late]

# Moves the timing groups of one pin from clk to s_axi_aclk. Each table
# keeps the row of a sharp clk edge, the session's own, for every clock
# slew, since the slew at s_axi_aclk changes nothing inside the block.
proc forward_pin {text} {
    set result ""
    set moved 0
    while {[regexp -indices {timing\(\) \{} $text match]} {
        set start [lindex $match 0]
        set depth 0
        for {set end $start} {$end < [string length $text]} {incr end} {
            set char [string index $text $end]
            if {$char eq "\{"} { incr depth } elseif {$char eq "\}"} { if {[incr depth -1] == 0} break }
        }
        set group [string range $text $start $end]
        append result [string range $text 0 [expr {$start - 1}]]
        set text [string range $text [expr {$end + 1}] end]
        if {![regexp {related_pin : "clk";} $group]} { append result $group; continue }
        regexp {timing_type : (\w+);} $group -> type
        switch $type {
            setup_rising { set shift $::forward_late }
            hold_rising { set shift [expr {-$::forward_early}] }
            rising_edge { set shift [expr {-$::forward_nominal}] }
            default { stage_fail "no rule for a $type arc on an AXI4-Lite port" }
        }
        set group [string map {{related_pin : "clk";} {related_pin : "s_axi_aclk";}} $group]
        set edited ""
        while {[regexp -indices {(cell_rise|cell_fall|rise_constraint|fall_constraint)\((\w+)\) \{\s*values\(([^)]*)\)} $group table name template values]} {
            set rows [regexp -all -inline {"[^"]*"} [string range $group {*}$values]]
            set template [string range $group {*}$template]
            if {[llength $rows] > 1 && [dict get $::first_variable $template] ni {related_pin_transition input_net_transition}} {
                stage_fail "rows of $template are not the clock slew"
            }
            set first [lmap value [split [string trim [lindex $rows 0] {"}] ,] { format %.5f [expr {$value + $shift}] }]
            set row "\"[join $first ,]\""
            set rows [lrepeat [llength $rows] $row]
            append edited [string range $group 0 [expr {[lindex $values 0] - 1}]] [join $rows ",\\\n "]
            set group [string range $group [expr {[lindex $values 1] + 1}] end]
        }
        append result $edited $group
        incr moved
    }
    return [list "$result$text" $moved]
}

set handle [open $lib_file]
set model [read $handle]
close $handle
set first_variable [dict create scalar none]
foreach {match template variable} [regexp -all -inline {lu_table_template\((\w+)\) \{\s*variable_1 : (\w+);} $model] {
    dict set first_variable $template $variable
}
set axi_ports {}
foreach port [get_ports s_axi_*] {
    if {[get_full_name $port] ni {s_axi_aclk s_axi_aresetn}} { lappend axi_ports [get_full_name $port] }
}
set moved_groups 0
set moved_ports 0
foreach name $axi_ports {
    set start [string first "pin(\"$name\") \{" $model]
    if {$start < 0} continue
    set depth 0
    for {set end $start} {$end < [string length $model]} {incr end} {
        set char [string index $model $end]
        if {$char eq "\{"} { incr depth } elseif {$char eq "\}"} { if {[incr depth -1] == 0} break }
    }
    lassign [forward_pin [string range $model $start $end]] pin moved
    if {$moved} {
        set model [string replace $model $start $end $pin]
        incr moved_groups $moved
        incr moved_ports
    }
}
if {!$moved_ports} { stage_fail "no AXI4-Lite arc was found in the model" }

# ANCHORING
# The model leaves out the clock reconvergence credit, and its load axes
# often have no point near the load of the constraints. Both move its
# figures away from this session's own timing, by tens of picoseconds at
# most ports and by over 0.2 ns at the scan inputs. Each table is moved
# by a constant so that it gives the session's figure at the constraints'
# slews and load, and keeps the model's slopes. The figures are those of
# the read-back: setup and hold without uncertainty against the related
# clock's edge at its pin, and delays without the derates, which the
# model's delays do not carry.
foreach {name pattern} {
    early_derate {\nset_timing_derate -early ([0-9.]+)\n}
    late_derate {\nset_timing_derate -late ([0-9.]+)\n}
    setup_uncertainty {\nset_clock_uncertainty -setup ([0-9.]+) \[all_clocks\]}
    hold_uncertainty {\nset_clock_uncertainty -hold ([0-9.]+) \[all_clocks\]}
    output_load {\nset_load ([0-9.]+) \[all_outputs\]}
} {
    if {![regexp $pattern $constraints -> value]} { stage_fail "no $name in $::env(SDC_FILE)" }
    set $name $value
}
set templates [dict create]
foreach {match template body} [regexp -all -inline {lu_table_template\((\w+)\) \{([^\}]*)\}} $model] {
    dict set templates $template [lmap {m values} [regexp -all -inline {index_\d\("([^"]*)"\)} $body] { split $values , }]
}
set clock_period [get_property [get_clocks clk] period]
set forward_period [get_property [get_clocks s_axi_aclk] period]

# Times at a pin for each launching clock edge: {clock edge} {rise_early
# rise_late fall_early fall_late}, with "" where there is none.
proc pin_times {command pin} {
    with_output_to_variable report { $command -digits 5 $pin }
    set times {}
    foreach line [split $report "\n"] {
        if {[string trim $line] eq ""} continue
        if {![regexp {^\((\S+) ([\^v])\) r (\S+):(\S+) f (\S+):(\S+)$} $line -> clock edge a b c d]} {
            stage_fail "unparsed line of $command at $pin: $line"
        }
        set values [lmap value [list $a $b $c $d] { expr {$value eq "---" ? "" : $value} }]
        if {[join $values ""] ne ""} { dict set times [list $clock $edge] $values }
    }
    return $times
}

proc edge_time {clock edge} {
    sta::time_sta_ui [lindex [[lindex [get_clocks $clock] 0] waveform] [expr {$edge eq "^" ? 0 : 1}]]
}

proc axis_point {axis value} {
    if {[llength $axis] == 1} { return [list 0 0 0.0] }
    for {set i 1} {$i < [llength $axis] - 1} {incr i} { if {$value <= [lindex $axis $i]} break }
    set low [lindex $axis [expr {$i - 1}]]
    list [expr {$i - 1}] $i [expr {($value - $low) / ([lindex $axis $i] - $low)}]
}

proc table_value {template rows x y} {
    if {$template eq "scalar"} { return [lindex $rows 0 0] }
    set indexes [dict get $::templates $template]
    lassign [axis_point [lindex $indexes 0] $x] i0 i1 fx
    if {[llength $indexes] == 1} {
        set row [lindex $rows 0]
        return [expr {[lindex $row $i0] + $fx * ([lindex $row $i1] - [lindex $row $i0])}]
    }
    lassign [axis_point [lindex $indexes 1] $y] j0 j1 fy
    set a [expr {[lindex $rows $i0 $j0] + $fy * ([lindex $rows $i0 $j1] - [lindex $rows $i0 $j0])}]
    set b [expr {[lindex $rows $i1 $j0] + $fy * ([lindex $rows $i1 $j1] - [lindex $rows $i1 $j0])}]
    expr {$a + $fx * ($b - $a)}
}

# The session's figure for one table of a port, or "" where it has none.
proc session_figure {port related type early rise} {
    set name [get_full_name $port]
    set forward [expr {$related eq "s_axi_aclk"}]
    if {[get_property $port direction] eq "input"} {
        set launch [expr {$forward ? "s_axi_aclk" : "clk"}]
        set times [pin_times report_required $port]
        if {![dict exists $times [list $launch ^]]} { return "" }
        set required [lindex [dict get $times [list $launch ^]] [expr {($rise ? 0 : 2) + ($type eq "setup_rising")}]]
        if {$required eq ""} { return "" }
        switch $type {
            setup_rising { return [expr {($forward ? $::forward_period + $::forward_late : $::clock_period) - $required - $::setup_uncertainty}] }
            hold_rising { return [expr {$required - $::hold_uncertainty - ($forward ? $::forward_early : 0.0)}] }
            default { return "" }
        }
    }
    if {$type ni {rising_edge falling_edge}} { return "" }
    set found {}
    dict for {launch times} [pin_times report_arrival $port] {
        lassign $launch clock edge
        if {$name eq "s_axi_aclk"} {
            if {$clock ne "s_axi_aclk" || $edge ne ($rise ? "^" : "v")} continue
        } elseif {$clock eq "s_axi_aclk" || $edge ne ($type eq "falling_edge" ? "v" : "^")} continue
        set value [lindex $times [expr {($rise ? 0 : 2) + !$early}]]
        if {$value eq ""} continue
        lappend found [expr {$value - [edge_time $clock $edge] - ($forward ? ($early ? $::forward_early : $::forward_late) : 0.0)}]
    }
    if {![llength $found]} { return "" }
    expr {($early ? [tcl::mathfunc::min {*}$found] / $::early_derate : [tcl::mathfunc::max {*}$found] / $::late_derate)}
}

# Moves every table of one pin's text onto the session's figures.
proc anchor_pin {port text} {
    set result ""
    set shifts {}
    foreach group [split [string map [list "timing() \{" \x01] $text] \x01] {
        if {![regexp {timing_type : (\w+);} $group -> type] || ![regexp {related_pin : "(\w+)";} $group -> related]} {
            append result [expr {$result eq "" ? "" : "timing() \{"}] $group
            continue
        }
        set early [string match {*sdf_cond : "1'b1";*} $group]
        set edited ""
        while {[regexp -indices {(cell_rise|cell_fall|rise_constraint|fall_constraint)\((\w+)\) \{\s*values\(([^)]*)\)} $group table name template values]} {
            set rise [string match *rise* [string range $group {*}$name]]
            set template [string range $group {*}$template]
            set rows [lmap row [regexp -all -inline {"[^"]*"} [string range $group {*}$values]] { split [string trim $row {"}] , }]
            set figure [session_figure $port $related $type $early $rise]
            if {$figure ne ""} {
                set slew [get_property $port [expr {$rise ? "slew_max_rise" : "slew_max_fall"}]]
                set y [expr {[get_property $port direction] eq "input" ? $slew : $::output_load}]
                set shift [expr {$figure - [table_value $template $rows 0.0 $y]}]
                set rows [lmap row $rows { lmap value $row { format %.5f [expr {$value + $shift}] } }]
                lappend shifts $shift
            }
            append edited [string range $group 0 [expr {[lindex $values 0] - 1}]] [join [lmap row $rows { format {"%s"} [join $row ,] }] ",\\\n "]
            set group [string range $group [expr {[lindex $values 1] + 1}] end]
        }
        append result "timing() \{" $edited $group
    }
    return [list $result $shifts]
}

set anchored 0
set unanchored {}
set largest 0.0
set largest_at none
foreach port [get_ports *] {
    set name [get_full_name $port]
    if {$name eq "clk" || [get_property $port direction] ni {input output}} continue
    set start [string first "pin(\"$name\") \{" $model]
    if {$start < 0} continue
    set end [string length $model]
    if {[regexp -start [expr {$start + 1}] -indices {\n\s*(pg_)?pin\(|\n\s*bus\(} $model following]} { set end [expr {[lindex $following 0] - 1}] }
    set text [string range $model $start $end]
    if {[string first "timing() \{" $text] < 0} continue
    lassign [anchor_pin $port $text] text shifts
    if {![llength $shifts]} { lappend unanchored $name; continue }
    set model [string replace $model $start $end $text]
    incr anchored
    foreach shift $shifts {
        if {abs($shift) > abs($largest)} {
            set largest $shift
            set largest_at $name
        }
    }
}
puts [format "anchored: %d ports, largest move %.3f ns at %s, not anchored: %s" $anchored $largest $largest_at \
    [expr {[llength $unanchored] ? [join $unanchored {, }] : "none"}]]

set model [string map [list {comment : "";} [format {comment : "AXI4-Lite checks and arcs refer to s_axi_aclk at its pin, at %.3f to %.3f ns from clk with %.0f fF on it";} \
    $forward_early $forward_late [expr {1000 * $output_load}]]] $model]
set handle [open $lib_file w]
puts -nonewline $handle $model
close $handle
puts "AXI4-Lite on s_axi_aclk: $moved_groups timing groups of $moved_ports ports"

# Every port of the block must stand in the view, and no AXI4-Lite port may
# still refer to clk.
set listed [dict create]
foreach {match name} [regexp -all -inline {pin\("([^"]+)"\)} $model] { dict set listed $name 1 }
set missing {}
foreach port [get_ports *] {
    if {![dict exists $listed [get_full_name $port]]} { lappend missing [get_full_name $port] }
}
if {[llength $missing]} { stage_fail "ports missing from the $corner view: [lrange $missing 0 9]" }
foreach name $axi_ports {
    set start [string first "pin(\"$name\") \{" $model]
    set next [string first "pin(" $model [expr {$start + 1}]]
    if {[string first {related_pin : "clk";} [string range $model $start $next]] >= 0} {
        stage_fail "$name still refers to clk in the $corner view"
    }
}
puts "view $corner: [llength [get_ports *]] ports"
