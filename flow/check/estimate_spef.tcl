source [file join [file dirname [info script]] .. settings.tcl]
set_thread_count $::env(THREADS)

set design $::env(DESIGN)
if {[info exists ::env(STRIP_LEF)]} { set strip_lef $::env(STRIP_LEF) }
if {[info exists ::env(STRIP_LIBERTY)]} { set strip_liberty $::env(STRIP_LIBERTY) }
set inputs [list $::env(DEF) $tech_lef $cell_lef $slow_liberty]
if {$design eq "zse_top"} { lappend inputs $sram_lef $strip_lef $sram_liberty $strip_liberty }
foreach file $inputs {
    if {![file exists $file]} { puts "ERROR: $file not found"; exit 1 }
}

read_lef $tech_lef
read_lef $cell_lef
read_liberty $slow_liberty
if {$design eq "zse_top"} {
    read_lef $sram_lef
    read_lef $strip_lef
    read_liberty $sram_liberty
    read_liberty $strip_liberty
}
read_def $::env(DEF)

# Wires by their placed length with the platform's layer values, the same
# estimate that the flow's stages use.
source $platform_dir/setRC.tcl
estimate_parasitics -placement -spef_file $::env(SPEF)
