source [file join [file dirname [info script]] settings.tcl]
source [file join [file dirname [info script]] checks.tcl]

set design $::env(DESIGN)
set input $::env(INPUT)
set output_dir $::env(OUTPUT_DIR)
file mkdir $output_dir
if {![file exists $input]} { stage_fail "input $input not found" }

# LIBRARIES
if {[file extension $input] eq ".odb"} {
    read_db $input
} else {
    read_lef $tech_lef
    read_lef $cell_lef
    if {$design eq "zse_top"} {
        read_lef $sram_lef
        read_lef $strip_lef
    }
}
read_liberty $slow_liberty
if {$design eq "zse_top"} {
    read_liberty $sram_liberty
    read_liberty $strip_liberty
}
if {[file extension $input] ne ".odb"} {
    read_verilog $input
    link_design $design
}
set block [ord::get_db_block]
set db [ord::get_db]
set dbu [$block getDbUnitsPerMicron]

# CONSTRAINTS
read_constraints $::env(SDC_FILE)
source $platform_dir/setRC.tcl
set_dont_use $dont_use_cells

proc write_stage {} {
    write_db $::output_dir/$::design.odb
    write_def $::output_dir/$::design.def
}
