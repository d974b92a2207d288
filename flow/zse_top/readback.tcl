proc fail_check {message} {
    puts "ERROR: $message"
    puts "FAIL"
    exit 1
}

proc read_text {file} {
    if {![file exists $file]} { fail_check "$file not found" }
    set handle [open $file]
    set text [read $handle]
    close $handle
    return $text
}

set part $::env(READBACK)
set misses 0

# ABSTRACT
# Outline and pins of the LEF against the database and the GDS.
if {$part eq "abstract"} {
    if {![file exists $::env(DATABASE)]} { fail_check "$::env(DATABASE) not found" }
    read_db $::env(DATABASE)
    set block [ord::get_db_block]
    set dbu [$block getDbUnitsPerMicron]
    set die [$block getDieArea]
    set database_size [list [expr {[$die dx] / double($dbu)}] [expr {[$die dy] / double($dbu)}]]
    set database_pins [lsort [lmap bterm [$block getBTerms] { $bterm getName }]]

    set lef [read_text $::env(LEF_FILE)]
    if {![regexp {\n\s*SIZE ([0-9.]+) BY ([0-9.]+) ;} $lef -> width height]} { fail_check "no SIZE in the LEF" }
    set lef_pins [dict create]
    set name ""
    foreach line [split $lef "\n"] {
        if {$name eq ""} {
            if {[regexp {^\s*PIN (\S+)$} $line -> name]} { dict set lef_pins $name {} }
        } elseif {[regexp {^\s*END (\S+)$} $line -> ended] && $ended eq $name} {
            dict set lef_pins $name [lsort [dict get $lef_pins $name]]
            set name ""
        } elseif {[regexp {^\s*LAYER (\S+) ;} $line -> layer]} {
            continue
        } elseif {[regexp {^\s*RECT\s+([-0-9.]+)\s+([-0-9.]+)\s+([-0-9.]+)\s+([-0-9.]+)\s*;} $line -> x1 y1 x2 y2]} {
            dict lappend lef_pins $name [format "%s %.3f %.3f %.3f %.3f" $layer $x1 $y1 $x2 $y2]
        } elseif {![regexp {^\s*(DIRECTION|USE|SHAPE|PORT|END|ANTENNA\w*) } $line] && [string trim $line] ni {"" PORT END}} {
            fail_check "unparsed line in pin $name of the LEF: [string trim $line]"
        }
    }
    if {![dict size $lef_pins]} { fail_check "no pin in the LEF" }

    set gds_size {}
    set gds_pins [dict create]
    set gds_supply {}
    foreach line [split [read_text $::env(GDS_PINS)] "\n"] {
        if {$line eq ""} continue
        if {[regexp {^boundary ([-0-9.]+) ([-0-9.]+) ([-0-9.]+) ([-0-9.]+)$} $line -> x1 y1 x2 y2]} {
            set gds_size [list [expr {$x2 - $x1}] [expr {$y2 - $y1}]]
        } elseif {[regexp {^pin (\S+) (\S+) (.*)$} $line -> name layer box]} {
            dict lappend gds_pins $name "$layer $box"
        } else {
            fail_check "unparsed line in $::env(GDS_PINS): $line"
        }
    }
    if {![llength $gds_size]} { fail_check "no boundary in $::env(GDS_PINS)" }

    # Every signal pin carries its label in the GDS. The supply straps are
    # labelled once a net, so they are compared as one set.
    set supply_names {VDD VSS}
    set signal_lef 0
    set signal_equal 0
    set unequal {}
    foreach name [dict keys $lef_pins] {
        if {$name in $supply_names} continue
        incr signal_lef
        set gds_shapes [expr {[dict exists $gds_pins $name] ? [lsort [dict get $gds_pins $name]] : {}}]
        if {$gds_shapes eq [dict get $lef_pins $name]} { incr signal_equal } else { lappend unequal $name }
    }
    set lef_supply [lsort [concat {*}[lmap name $supply_names { expr {[dict exists $lef_pins $name] ? [dict get $lef_pins $name] : {}} }]]]
    set gds_supply [lsort [concat {*}[lmap name [concat $supply_names -] { expr {[dict exists $gds_pins $name] ? [dict get $gds_pins $name] : {}} }]]]

    puts [format "%-28s %-22s %-22s %-22s %s" figure LEF database GDS result]
    set rows [list \
        size [format "%.3f x %.3f" $width $height] [format "%.3f x %.3f" {*}$database_size] [format "%.3f x %.3f" {*}$gds_size] \
            [expr {abs($width - [lindex $database_size 0]) < 0.0005 && abs($height - [lindex $database_size 1]) < 0.0005 &&
                   abs($width - [lindex $gds_size 0]) < 0.0005 && abs($height - [lindex $gds_size 1]) < 0.0005}] \
        "pin names" "[dict size $lef_pins] pins" "[llength $database_pins] pins" "-" \
            [expr {[lsort [dict keys $lef_pins]] eq $database_pins}] \
        "signal pin shapes" "$signal_lef pins" "-" "$signal_equal equal" \
            [expr {$signal_lef > 0 && $signal_equal == $signal_lef}] \
        "supply pin shapes" "[llength $lef_supply] shapes" "-" "[llength $gds_supply] shapes" \
            [expr {[llength $lef_supply] > 0 && $lef_supply eq $gds_supply}]]
    foreach {figure lef_value database_value gds_value equal} $rows {
        puts [format "%-28s %-22s %-22s %-22s %s" $figure $lef_value $database_value $gds_value [expr {$equal ? "equal" : "DIFFERENT"}]]
        if {!$equal} { incr misses }
    }
    foreach name [lrange $unequal 0 9] { puts "pin $name: LEF [dict get $lef_pins $name], GDS [expr {[dict exists $gds_pins $name] ? [dict get $gds_pins $name] : "none"}]" }
    set only_lef {}
    foreach name [dict keys $lef_pins] { if {$name ni $database_pins} { lappend only_lef $name } }
    set only_database {}
    foreach name $database_pins { if {![dict exists $lef_pins $name]} { lappend only_database $name } }
    if {[llength $only_lef]} { puts "only in the LEF: [lrange $only_lef 0 9]" }
    if {[llength $only_database]} { puts "only in the database: [lrange $only_database 0 9]" }
    if {$misses} { puts "FAIL"; exit 1 }
    puts "PASS"
    exit
}
if {$part ne "liberty"} { fail_check "no read-back part $part" }

# FLAT TIMING
# The model's constraints, without a driver on the clock pin, read as
# sign-off reads the functional mode.
source [file join [file dirname [info script]] .. check flat_load.tcl]
set sdc [read_text $::env(SDC_FILE)]
foreach {name pattern} {
    early_derate {\nset_timing_derate -early ([0-9.]+)\n}
    late_derate {\nset_timing_derate -late ([0-9.]+)\n}
    setup_uncertainty {\nset_clock_uncertainty -setup ([0-9.]+) \[all_clocks\]}
    hold_uncertainty {\nset_clock_uncertainty -hold ([0-9.]+) \[all_clocks\]}
} {
    if {![regexp $pattern $sdc -> value]} { fail_check "no $name in $::env(SDC_FILE)" }
    set $name $value
}
if {[get_property [get_ports clk] slew_max] != 0.0} { fail_check "the clock pin has a driver in $::env(SDC_FILE)" }

# Times at a pin for each launching clock edge: {clock edge} {rise_early
# rise_late fall_early fall_late}, with "" where there is none.
proc pin_times {command pin} {
    with_output_to_variable report { $command -digits 5 $pin }
    set times {}
    foreach line [split $report "\n"] {
        if {[string trim $line] eq ""} continue
        if {![regexp {^\((\S+) ([\^v])\) r (\S+):(\S+) f (\S+):(\S+)$} $line -> clock edge a b c d]} {
            fail_check "unparsed line of $command at $pin: $line"
        }
        set values [lmap value [list $a $b $c $d] { expr {$value eq "---" ? "" : $value} }]
        if {[join $values ""] ne ""} { dict set times [list $clock $edge] $values }
    }
    return $times
}

proc edge_time {clock edge} {
    set waveform [[lindex [get_clocks $clock] 0] waveform]
    sta::time_sta_ui [lindex $waveform [expr {$edge eq "^" ? 0 : 1}]]
}

set forward [dict get [pin_times report_arrival [get_ports s_axi_aclk]] {s_axi_aclk ^}]
lassign $forward forward_early forward_late
set clock_period [get_property [get_clocks clk] period]
set forward_period [get_property [get_clocks s_axi_aclk] period]

# LIBERTY
# Tables are read at the flat design's own slews and at the SDC's 20 fF.
set liberty [read_text $::env(LIBERTY_FILE)]
set templates [dict create]
foreach {match name body} [regexp -all -inline {lu_table_template\((\w+)\) \{([^\}]*)\}} $liberty] {
    set indexes {}
    foreach {m values} [regexp -all -inline {index_\d\("([^"]*)"\)} $body] { lappend indexes [split $values ,] }
    dict set templates $name $indexes
}

proc interpolate {axis value} {
    if {[llength $axis] == 1} { return [list 0 0 0.0] }
    for {set i 1} {$i < [llength $axis] - 1} {incr i} { if {$value <= [lindex $axis $i]} break }
    set low [lindex $axis [expr {$i - 1}]]
    set high [lindex $axis $i]
    list [expr {$i - 1}] $i [expr {($value - $low) / ($high - $low)}]
}

proc table_value {template values x y} {
    set rows [lmap row [regexp -all -inline {"[^"]*"} $values] { split [string trim $row {"}] , }]
    if {$template eq "scalar"} { return [lindex $rows 0 0] }
    set indexes [dict get $::templates $template]
    if {[llength $indexes] == 1} {
        lassign [interpolate [lindex $indexes 0] $x] i j f
        set row [lindex $rows 0]
        return [expr {[lindex $row $i] + $f * ([lindex $row $j] - [lindex $row $i])}]
    }
    lassign [interpolate [lindex $indexes 0] $x] i0 i1 fx
    lassign [interpolate [lindex $indexes 1] $y] j0 j1 fy
    set a [expr {[lindex $rows $i0 $j0] + $fy * ([lindex $rows $i0 $j1] - [lindex $rows $i0 $j0])}]
    set b [expr {[lindex $rows $i1 $j0] + $fy * ([lindex $rows $i1 $j1] - [lindex $rows $i1 $j0])}]
    expr {$a + $fx * ($b - $a)}
}

# Timing groups of each pin: {related type early} {table {template values}}.
set arcs [dict create]
set cursor 0
while {[regexp -start $cursor -indices {\n\s*pin\("([^"]+)"\) \{} $liberty match name]} {
    set pin [string range $liberty {*}$name]
    set start [lindex $match 1]
    set next [string length $liberty]
    if {[regexp -start $start -indices {\n\s*pin\(} $liberty following]} { set next [lindex $following 0] }
    set body [string range $liberty $start $next]
    set cursor [lindex $match 1]
    foreach group [lrange [split [string map [list "timing() \{" \x01] $body] \x01] 1 end] {
        if {![regexp {timing_type : (\w+);} $group -> type]} { fail_check "unparsed timing group of $pin" }
        if {![regexp {related_pin : "(\w+)";} $group -> related]} { set related "" }
        set early [string match {*sdf_cond : "1'b1";*} $group]
        foreach {m table template values} [regexp -all -inline {(cell_rise|cell_fall|rise_constraint|fall_constraint)\((\w+)\) \{\s*values\(([^)]*)\)} $group] {
            dict set arcs $pin [list $related $type $early] $table [list $template $values]
        }
    }
}

# COMPARISON
# Inputs: setup and hold against the edge of the related clock at its own
# pin, without uncertainty. Outputs: the arrival after that edge, early and
# late, with the derates applied to the model's delays as a timer applies
# them. The ports below carry other constraints in the sign-off form of the
# functional mode, so flat timing gives no figure to compare with them.
set not_compared {
    scan_en {held at 0 by case analysis}
    scan_in* {false path from the chain inputs}
    rst_n {5.0 ns bound without clock latency, no removal}
    s_axi_aresetn {5.0 ns bound without clock latency, no removal}
}
set clock_slew [get_property [get_ports clk] slew_max]
set output_load 0.020
set rows {}
set skipped [dict create]
set unmodelled {}
foreach port [get_ports *] {
    set name [get_full_name $port]
    set reason ""
    foreach {pattern why} $not_compared { if {[string match $pattern $name]} { set reason $why } }
    set direction [get_property $port direction]
    if {$name eq "clk"} continue
    if {$direction eq "input"} {
        set flat [pin_times report_required $port]
    } else {
        set flat [pin_times report_arrival $port]
    }
    set modelled [dict exists $arcs $name]
    if {$reason ne ""} {
        dict lappend skipped $reason $name
        continue
    }
    if {![dict size $flat] && !$modelled} { lappend unmodelled $name; continue }
    if {![dict size $flat]} { puts "ERROR: $name has arcs in the view but no figure in flat timing"; incr misses; continue }
    if {!$modelled} { puts "ERROR: $name has a figure in flat timing but no arc in the view"; incr misses; continue }

    foreach {key tables} [dict get $arcs $name] {
        lassign $key related type early
        set reference_period [expr {$related eq "s_axi_aclk" ? $forward_period : $clock_period}]
        set reference_early [expr {$related eq "s_axi_aclk" ? $forward_early : 0.0}]
        set reference_late [expr {$related eq "s_axi_aclk" ? $forward_late : 0.0}]
        foreach {table entry} $tables {
            lassign $entry template values
            set rise [string match *rise* $table]
            if {$direction eq "input"} {
                set slew [get_property $port [expr {$rise ? "slew_max_rise" : "slew_max_fall"}]]
                set model [table_value $template $values $clock_slew $slew]
                set launch [expr {$related eq "s_axi_aclk" ? "s_axi_aclk" : "clk"}]
                if {![dict exists $flat [list $launch ^]]} { puts "ERROR: $name is not launched by $launch in flat timing"; incr misses; continue }
                lassign [dict get $flat [list $launch ^]] rise_early rise_late fall_early fall_late
                set required [expr {$rise ? ($type eq "setup_rising" ? $rise_late : $rise_early) : ($type eq "setup_rising" ? $fall_late : $fall_early)}]
                if {$required eq ""} { puts "ERROR: no $type figure at $name in flat timing"; incr misses; continue }
                switch $type {
                    setup_rising { set figure setup; set reference [expr {$reference_period + $reference_late - ($required + $setup_uncertainty)}] }
                    hold_rising { set figure hold; set reference [expr {$required - $hold_uncertainty - $reference_early}] }
                    default { puts "ERROR: no rule for a $type check at $name"; incr misses; continue }
                }
            } else {
                if {$type ni {rising_edge falling_edge}} { puts "ERROR: no rule for a $type arc at $name"; incr misses; continue }
                set figure [expr {$early ? "early" : "late"}]
                set model [expr {[table_value $template $values $clock_slew $output_load] * ($early ? $early_derate : $late_derate)}]
                set edge [expr {$type eq "falling_edge" ? "v" : "^"}]
                set found {}
                dict for {launch times} $flat {
                    lassign $launch clock launch_edge
                    if {$name eq "s_axi_aclk"} {
                        if {$clock ne "s_axi_aclk" || $launch_edge ne ($rise ? "^" : "v")} continue
                    } elseif {$clock eq "s_axi_aclk" || $launch_edge ne $edge} continue
                    set value [lindex $times [expr {($rise ? 0 : 2) + ($early ? 0 : 1)}]]
                    if {$value eq ""} continue
                    lappend found [expr {$value - [edge_time $clock $launch_edge] - ($early ? $reference_early : $reference_late)}]
                }
                if {![llength $found]} { puts "ERROR: no $figure [expr {$rise ? "rise" : "fall"}] arrival at $name in flat timing"; incr misses; continue }
                set reference [expr {$early ? [tcl::mathfunc::min {*}$found] : [tcl::mathfunc::max {*}$found]}]
            }
            set limit [expr {max(0.005, 0.01 * abs($reference))}]
            set difference [expr {$model - $reference}]
            lappend rows [list $name "$figure [expr {$rise ? "rise" : "fall"}]" $related $model $reference $difference $limit]
            if {abs($difference) > $limit} { incr misses }
        }
    }
}

# TABLE
# One line for each port or bus and figure, at its member furthest from
# flat timing against its limit, and every line in the file.
set handle [open $::env(OUTPUT_DIR)/readback_ss.txt w]
puts $handle [format "%-22s %-11s %-11s %10s %10s %10s %9s" port figure against view flat difference limit]
set worst [dict create]
foreach row $rows {
    lassign $row name figure related model reference difference limit
    puts $handle [format "%-22s %-11s %-11s %10.4f %10.4f %10.4f %9.4f" $name $figure $related $model $reference $difference $limit]
    regsub {\[\d+\]$} $name {} group
    set key [list $group [lindex $figure 0]]
    set ratio [expr {abs($difference) / $limit}]
    if {![dict exists $worst $key] || $ratio > [lindex [dict get $worst $key] 0]} {
        dict set worst $key [list $ratio $row 0]
    }
    dict set worst $key [lreplace [dict get $worst $key] 2 2 [expr {[lindex [dict get $worst $key] 2] + 1}]]
}
close $handle
puts [format "%-16s %-6s %5s %-20s %-11s %-11s %9s %9s %9s %8s" ports figure count "worst at" edge against view flat diff result]
foreach key [lsort [dict keys $worst]] {
    lassign [dict get $worst $key] ratio row count
    lassign $row name figure related model reference difference limit
    puts [format "%-16s %-6s %5d %-20s %-11s %-11s %9.3f %9.3f %9.3f %8s" [lindex $key 0] [lindex $key 1] $count $name \
        [lindex $figure 1] $related $model $reference $difference [expr {$ratio <= 1.0 ? "within" : "OUTSIDE"}]]
}
dict for {reason names} $skipped { puts "not compared ([llength $names] ports): $reason" }
if {[llength $unmodelled]} { puts "no arc in the view and no figure in flat timing: [join $unmodelled {, }]" }
set outside 0
foreach row $rows { if {abs([lindex $row 5]) > [lindex $row 6]} { incr outside } }
puts [format "compared %d figures at %d ports, %d outside 1%% or 5 ps" [llength $rows] \
    [llength [lsort -unique [lmap row $rows { lindex $row 0 }]]] $outside]
if {![llength $rows]} { fail_check "no figure was compared" }
if {$misses} { puts "FAIL"; exit 1 }
puts "PASS"
