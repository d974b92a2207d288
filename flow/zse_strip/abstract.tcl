source [file join [file dirname [info script]] .. settings.tcl]
source [file join [file dirname [info script]] .. checks.tcl]

# Each corner's view is written in a session of its own, with only that
# corner's cells loaded, so that no view takes another corner's delays.
set corner $::env(VIEW_CORNER)
set liberty [dict get [list ss $slow_liberty ff $fast_liberty] $corner]
set output_dir $::env(OUTPUT_DIR)
file mkdir $output_dir
read_db $::env(INPUT)
read_liberty $liberty

# The view is written from the constraints without their driving cells,
# which would otherwise be counted into every arc of the view.
rename ::set_driving_cell ::ignored_set_driving_cell
proc ::set_driving_cell {args} {}
read_constraints $::env(SDC_FILE)
rename ::set_driving_cell {}
rename ::ignored_set_driving_cell ::set_driving_cell
source $platform_dir/setRC.tcl
estimate_parasitics -placement

write_timing_model -library_name zse_strip_$corner -cell_name zse_strip $output_dir/zse_strip_$corner.lib
if {$corner eq "ss"} {
    write_abstract_lef -bloat_occupied_layers $output_dir/zse_strip.lef
}
