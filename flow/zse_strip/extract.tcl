source [file join [file dirname [info script]] .. settings.tcl]
source [file join [file dirname [info script]] .. checks.tcl]

set output_dir $::env(OUTPUT_DIR)
file mkdir $output_dir
if {![file exists $::env(INPUT)]} { stage_fail "input $::env(INPUT) not found" }
read_db $::env(INPUT)
set block [ord::get_db_block]

# PARASITICS
# One SPEF for each corner, from the kit's rules: maximum wires for the
# slow corner, nominal for the typical one and minimum for the fast one.
foreach {corner kind} {ss max tt nom ff min} {
    set rules $::env(PDK_ROOT)/sky130A/libs.tech/openlane/rules.openrcx.sky130A.$kind.calibre
    if {![file exists $rules]} { stage_fail "extraction rules $rules not found" }
    define_process_corner -ext_model_index 0 $kind
    extract_parasitics -ext_model_file $rules
    write_spef $output_dir/zse_strip_$corner.spef
}

# ABSTRACT
# The top reaches the partition from met5 only, so met1 to met4 are
# blocked over the whole die, pins included.
write_abstract_lef -bloat_occupied_layers $output_dir/zse_strip.lef

# NETLIST
# Fill and decap cells carry no logic and stay out of the netlist.
set physical_only {}
foreach library [[ord::get_db] getLibs] {
    foreach master [$library getMasters] {
        if {[regexp {^sky130_fd_sc_hd__(fill|decap)_[0-9]+$} [$master getName]]} {
            lappend physical_only [$master getName]
        }
    }
}
write_verilog -remove_cells $physical_only $output_dir/zse_strip.v

# LEF PINS
# Supply pins on met4 and the clock pin at the centre of the die.
set die [$block getDieArea]
set handle [open $output_dir/zse_strip.lef]
set lef [read $handle]
close $handle
foreach {net use} {VDD POWER VSS GROUND} {
    set start [string first "PIN $net\n" $lef]
    set pin [string range $lef $start [string first "END $net" $lef $start]]
    if {$start < 0 || ![string match "*USE $use ;*" $pin] || ![string match "*LAYER met4 ;*" $pin]} {
        stage_fail "the abstract has no met4 supply pin for $net"
    }
}
set clock_start [string first "PIN clk\n" $lef]
set clock_pin [string range $lef $clock_start [string first "END clk" $lef $clock_start]]
if {$clock_start < 0 || ![regexp {LAYER met4 ;\s*RECT\s+([-0-9.]+)\s+([-0-9.]+)\s+([-0-9.]+)\s+([-0-9.]+)} $clock_pin -> x1 y1 x2 y2]} {
    stage_fail "the abstract has no met4 clock pin"
}
set dbu [$block getDbUnitsPerMicron]
set centre_x [expr {($x1 + $x2) / 2.0}]
set centre_y [expr {($y1 + $y2) / 2.0}]
set die_x [expr {([$die xMin] + [$die xMax]) / 2.0 / $dbu}]
set die_y [expr {([$die yMin] + [$die yMax]) / 2.0 / $dbu}]
set offset [expr {hypot($centre_x - $die_x, $centre_y - $die_y)}]
puts [format "clock pin: at %.2f %.2f um, %.2f um from the die centre" $centre_x $centre_y $offset]
if {$offset > $met4_strap_pitch / 2} { stage_fail "the clock pin is not at the centre" }
