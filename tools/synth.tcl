set design $::env(DESIGN)
set output_dir $::env(OUTPUT_DIR)
file mkdir $output_dir
set_thread_count $::env(THREADS)

# LIBRARIES
# The standard cells come first, since the first library sets the units.
read_liberty $::env(PDK_ROOT)/sky130A/libs.ref/sky130_fd_sc_hd/lib/sky130_fd_sc_hd__ss_100C_1v60.lib
foreach liberty $::env(MACRO_LIBS) { read_liberty $liberty }
read_lef $::env(FLOW_HOME)/platforms/sky130hd/lef/sky130_fd_sc_hd.tlef
read_lef $::env(FLOW_HOME)/platforms/sky130hd/lef/sky130_fd_sc_hd_merged.lef
foreach lef $::env(MACRO_LEFS) { read_lef $lef }

# CELLS
# Scan flops, latches and clock gates come only from the RTL's own instances,
# and the layout swaps every plain flop for its scan twin. Enable flops have
# no twin there, and clock and delay cells are kept for the tree and for hold.
set_dont_use {
    sky130_fd_sc_hd__sdf* sky130_fd_sc_hd__sedf* sky130_fd_sc_hd__edf*
    sky130_fd_sc_hd__dl* sky130_fd_sc_hd__sdl*
    sky130_fd_sc_hd__clk* sky130_fd_sc_hd__probe*
    sky130_fd_sc_hd__lpflow_*
}

# DESIGN
set rtl_options {}
foreach box $::env(BLACKBOXES) { lappend rtl_options -blackbox $box }
foreach parameter $::env(PARAMETERS) { lappend rtl_options -parameter $parameter }
read_rtl -top $design {*}$rtl_options {*}$::env(RTL_FILES)

# Registers keep the names, number and polarity of the RTL, so that the
# register-level checks against the RTL pair them one to one.
set_register_policy keep
set_keep_registers
set_design_rules -same_polarity

# CONSTRAINTS
read_sdc -read_dir /opt/signoff $::env(SDC_FILE)
set clock_gates [get_cells -hierarchical -quiet -filter "ref_name =~ sky130_fd_sc_hd__sdlclkp*"]
if {[llength $clock_gates]} { set_dont_touch $clock_gates }
# The reset bypass multiplexers stay whole, so that functional mode's case
# analysis of scan_mode cuts their bypass input
set bypass_muxes [get_cells -hierarchical -quiet -filter "ref_name =~ sky130_fd_sc_hd__mux2_*"]
if {[llength $bypass_muxes]} { set_dont_touch $bypass_muxes }

# SYNTHESIS
synthesize -stages $output_dir/stages

# REPORTS
report_results > $output_dir/results.txt
report_cell_usage > $output_dir/cells.txt
report_design_area > $output_dir/area.txt
report_estimate -path_count 4 > $output_dir/estimate.txt
report_checks -path_count 20 > $output_dir/paths.txt
report_self_check > $output_dir/self_check.txt
write_register_record $output_dir/registers.tsv

write_netlist $output_dir/$design.v
