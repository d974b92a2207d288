source [file join [file dirname [info script]] .. settings.tcl]
source [file join [file dirname [info script]] .. checks.tcl]

set design $::env(DESIGN)
set input $::env(INPUT)
set output_dir $::env(OUTPUT_DIR)
file mkdir $output_dir
if {![file exists $input]} { stage_fail "input $input not found" }

# PARTITION VIEWS
# The partition's final views. Every stage of the top depends on their
# content, so the placed top and these views have one outline.
foreach name {STRIP_VIEW_LEF STRIP_VIEW_SS STRIP_VIEW_FF} {
    if {![info exists ::env($name)] || ![file exists $::env($name)]} { stage_fail "partition view $name not found" }
}
set strip_lef $::env(STRIP_VIEW_LEF)

# LIBRARIES
# Both corners stay loaded, so that setup is repaired at ss and hold at ff
# in one session. The SRAM has a typical view only, which serves both.
define_corners ss ff
read_liberty -corner ss $slow_liberty
read_liberty -corner ff $fast_liberty
read_liberty -corner ss $sram_liberty
read_liberty -corner ff $sram_liberty
read_liberty -corner ss $::env(STRIP_VIEW_SS)
read_liberty -corner ff $::env(STRIP_VIEW_FF)

# A DEF is read with the partition's current LEF, which replaces the one
# that the placed database was built with.
if {[file extension $input] eq ".odb"} {
    read_db $input
} else {
    read_lef $tech_lef
    read_lef $cell_lef
    read_lef $sram_lef
    read_lef $strip_lef
    read_def $input
}
set block [ord::get_db_block]
set db [ord::get_db]
set tech [$db getTech]
set dbu [$block getDbUnitsPerMicron]

# A DEF holds no core area, and the one taken from its rows leaves out the
# partitions along the top edge. The core is every row and macro.
if {[file extension $input] ne ".odb"} {
    set boxes [lmap row [$block getRows] { $row getBBox }]
    foreach inst [$block getInsts] {
        if {[[$inst getMaster] isBlock]} { lappend boxes [$inst getBBox] }
    }
    set core [odb::Rect]
    $core init [tcl::mathfunc::min {*}[lmap box $boxes { $box xMin }]] [tcl::mathfunc::min {*}[lmap box $boxes { $box yMin }]] \
        [tcl::mathfunc::max {*}[lmap box $boxes { $box xMax }]] [tcl::mathfunc::max {*}[lmap box $boxes { $box yMax }]]
    $block setCoreArea $core
}

# The floorplan's rules that join supply pins to the grid are kept in
# neither a DEF nor the database, and the cells added from here on need
# them.
add_global_connection -net VDD -inst_pattern .* -pin_pattern {^VPWR$|^VPB$|^vccd1$|^VDD$} -power
add_global_connection -net VSS -inst_pattern .* -pin_pattern {^VGND$|^VNB$|^vssd1$|^VSS$} -ground
global_connect

source $platform_dir/setRC.tcl
set_dont_use $dont_use_cells

# An and2_0 beside a decap or some small cells breaks the kit's npc.2
# rule, and repair no longer uses it. Those that synthesis placed take
# and2_1, which has the same footprint.
set weak_and [$db findMaster sky130_fd_sc_hd__and2_0]
set strong_and [$db findMaster sky130_fd_sc_hd__and2_1]
foreach inst [$block getInsts] {
    if {[$inst getMaster] eq $weak_and} { $inst swapMaster $strong_and }
}

# Clock wires are estimated on met5 across and met4 up, where the H-tree is
# drawn and where the router takes the long nets of the other trees. On
# the platform's met3 the trees came out 0.5 ns later than at global
# route, and the H-tree's taps later than its own wires give.
set_wire_rc -clock -layers {met5 met4}

# CONSTRAINTS
# A stage behind the tree sets clock_tree_built first, so that the port
# budgets count from the tree's mean arrival. That mean is taken with the
# wires, so the constraints are read again whenever the wires' estimate
# changes.
proc reread_constraints {} {
    read_constraints $::env(SDC_FILE)
    set_propagated_clock [all_clocks]
}
if {[info exists ::clock_tree_built] && $::clock_tree_built} {
    estimate_parasitics -placement
    reread_constraints
} else {
    read_constraints $::env(SDC_FILE)
}

# Repair of slew, load and fanout. The test mode input is a constant in
# both modes, so the timer leaves its nets out of repair, yet sign-off
# holds their edges to the slew limit as well: its case analysis is
# lifted while repair runs.
proc repair_limits {slew_margin} {
    unset_case_analysis [get_ports scan_mode]
    repair_design -slew_margin $slew_margin -cap_margin 10
    reread_constraints
}

proc write_stage {} {
    write_db $::output_dir/$::design.odb
    write_def $::output_dir/$::design.def
}

# CLOCK ARRIVAL
# Latest rising arrival of the clock at a pin in one corner, from the
# timer's own arrival report. Generated clocks count from clk as well.
proc clock_arrival {pin corner} {
    with_output_to_variable report { report_arrival -scene $corner -digits 4 $pin }
    foreach line [split $report "\n"] {
        if {[regexp {^\(\S+ \^\) r\s+([-0-9.]+):([-0-9.]+)} $line -> early late]} { return $late }
    }
    stage_fail "no rising clock arrival at $pin in corner $corner"
}

# Tap arrivals of the H-tree at each partition's clock pin, one line per
# partition and corner in the log and in the file, and their spread.
proc report_taps {partitions file} {
    set out [open $file w]
    foreach corner {ss ff} {
        set arrivals {}
        foreach partition $partitions {
            set arrival [clock_arrival [$partition getName]/clk $corner]
            lappend arrivals $arrival
            set line [format "tap %s %s %.3f" [$partition getName] $corner $arrival]
            puts $line
            puts $out $line
        }
        set spread [expr {[tcl::mathfunc::max {*}$arrivals] - [tcl::mathfunc::min {*}$arrivals]}]
        puts [format "H-tree taps at %s within %.3f ns" $corner $spread]
    }
    close $out
}

# Worst setup and hold slack in each corner, on lines of their own.
proc report_slacks {} {
    foreach corner {ss ff} {
        foreach {check delay} {setup max hold min} {
            set slacks [lmap path [find_timing_paths -path_delay $delay -scenes $corner] { get_property $path slack }]
            if {![llength $slacks]} { stage_fail "no $check paths in corner $corner" }
            puts [format "%s %s %.3f ns" $check $corner [tcl::mathfunc::min {*}$slacks]]
        }
    }
    report_tns -max -digits 3
    report_tns -min -digits 3
}

# Shortest or longest clock tree path inside the partition, from its view,
# at the given input slew.
proc view_tree_path {liberty kind slew} {
    set file [open $liberty]
    set text [read $file]
    close $file
    if {![regexp "timing_type : $kind;\[^\}\]*cell_rise\\((\[A-Za-z0-9_\]+)\\)\[^\"\]*\"(\[^\"\]+)\"" $text -> template values]} {
        stage_fail "no $kind in $liberty"
    }
    set values [split [string map {" " ""} $values] ,]
    if {[llength $values] == 1} { return [lindex $values 0] }
    if {![regexp "lu_table_template\\($template\\)\[^\}\]*index_1\\(\"(\[^\"\]+)\"" $text -> index]} {
        stage_fail "no index of $template in $liberty"
    }
    set index [split [string map {" " ""} $index] ,]
    for {set i 1} {$i < [llength $index]} {incr i} {
        if {$slew <= [lindex $index $i] || $i == [llength $index] - 1} break
    }
    set x0 [lindex $index [expr {$i - 1}]]
    set x1 [lindex $index $i]
    set y0 [lindex $values [expr {$i - 1}]]
    set y1 [lindex $values $i]
    expr {$y0 + ($y1 - $y0) * ($slew - $x0) / ($x1 - $x0)}
}

# H-TREE WIRES
# The H-tree is drawn before anything else is routed, so its nets are the
# only ones with wires until the detailed route. They are extracted for
# each corner and laid over the estimate of the other wires, so that the
# tap arrival rests on the drawn wires. From the placement the taps read
# 0.45 ns later at ss than once extracted. The extraction of a layout
# that is mostly open takes the router's own options, which come in
# PARTIAL_EXTRACT_ARGS from the tool settings.
suppress_message RCX 570
proc extraction_rules {kind} {
    set rules $::env(PDK_ROOT)/sky130A/libs.tech/openlane/rules.openrcx.sky130A.$kind.calibre
    if {![file exists $rules]} { stage_fail "extraction rules $rules not found" }
    return $rules
}
proc estimate_wires {source} {
    if {![info exists ::env(PARTIAL_EXTRACT_ARGS)]} { stage_fail "PARTIAL_EXTRACT_ARGS is not set" }
    estimate_parasitics -$source
    set nets {}
    foreach net [$::block getNets] {
        if {![$net isSpecial] && [$net getWire] ne "NULL"} { lappend nets [$net getName] }
    }
    if {![llength $nets]} { stage_fail "no drawn H-tree wires" }
    foreach {corner kind} {ss max ff min} {
        define_process_corner -ext_model_index 0 $kind
        extract_parasitics -ext_model_file [extraction_rules $kind] {*}$::env(PARTIAL_EXTRACT_ARGS)
        write_spef -nets $nets $::output_dir/htree_$corner.spef
        read_spef -corner $corner $::output_dir/htree_$corner.spef
    }
}

# EXTRACTION OF THE ROUTED WIRES
# The wires are extracted by OpenROAD from a DEF of the database, with the
# kit's rules and resistance per cut, as the sign-off timing extracts them,
# into TAG_CORNER.spef for each corner and rule set given. The router's own
# extractor put the framer's worst path 0.2 ns below the sign-off figure of
# the same layout (r15). The slow and fast parasitics are then read.
set cut_ohms {mcon 9.3 via 4.5 via2 3.41 via3 3.41 via4 0.38}
proc extract_wires {tag {corners {ss max ff min}}} {
    write_def $::output_dir/$tag.def
    set script [open $::output_dir/${tag}_extract.tcl w]
    foreach lef [list $::tech_lef $::cell_lef $::sram_lef $::strip_lef] {
        puts $script [list read_lef $lef]
    }
    puts $script [list read_def $::output_dir/$tag.def]
    foreach {layer ohms} $::cut_ohms {
        puts $script "\[\[ord::get_db_tech\] findLayer $layer\] setResistance $ohms"
    }
    foreach {corner kind} $corners {
        puts $script [list define_process_corner -ext_model_index 0 $kind]
        puts $script [list extract_parasitics -ext_model_file [extraction_rules $kind]]
        puts $script [list write_spef $::output_dir/${tag}_$corner.spef]
    }
    close $script
    foreach {corner kind} $corners { file delete $::output_dir/${tag}_$corner.spef }
    if {[catch {exec openroad -no_init -no_splash -threads 1 -exit $::output_dir/${tag}_extract.tcl \
                    > $::output_dir/${tag}_extract.log 2>@1} message]} {
        stage_fail "extraction of $tag failed, see $::output_dir/${tag}_extract.log"
    }
    foreach {corner kind} $corners {
        if {![file exists $::output_dir/${tag}_$corner.spef]} { stage_fail "no $corner parasitics of $tag" }
    }
    foreach corner {ss ff} { read_spef -corner $corner $::output_dir/${tag}_$corner.spef }
}
