source [file join [file dirname [info script]] .. settings.tcl]
source [file join [file dirname [info script]] .. checks.tcl]

set design zse_strip
set input $::env(INPUT)
set output_dir $::env(OUTPUT_DIR)
file mkdir $output_dir
if {![file exists $input]} { stage_fail "input $input not found" }

# CORNERS
# Repair sees the slow and the fast corner together. A view or a timing
# session names its one corner in CORNERS.
set corner_liberty [dict create \
    ss $slow_liberty \
    tt $::env(PDK_ROOT)/sky130A/libs.ref/sky130_fd_sc_hd/lib/sky130_fd_sc_hd__tt_025C_1v80.lib \
    ff $fast_liberty]
set corners {ss ff}
if {[info exists ::env(CORNERS)]} { set corners $::env(CORNERS) }
define_corners {*}$corners
foreach corner $corners {
    read_liberty -corner $corner [dict get $corner_liberty $corner]
}

read_db $input
set block [ord::get_db_block]
set db [ord::get_db]
set dbu [$block getDbUnitsPerMicron]
source $platform_dir/setRC.tcl
set_dont_use $dont_use_cells

proc write_stage {} {
    write_db $::output_dir/$::design.odb
    write_def $::output_dir/$::design.def
}
