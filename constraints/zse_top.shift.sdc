source /opt/signoff/sdc.tcl

# CLOCK
# In shift every clock gate, the half-rate one too, is held open by
# scan_mode, so that every register shifts on clk.
create_clock -name clk -period 50.0 [get_ports clk]
set_clock_uncertainty -setup 0.4 [get_clocks clk]
set_clock_uncertainty -hold 0.05 [get_clocks clk]

# DERATES
set_timing_derate -early 0.95
set_timing_derate -late 1.05
# The SRAM has a typical view only
set_timing_derate -early 0.90 -cell_delay [get_lib_cells */sky130_sram_2kbyte_1rw1r_32x512_8]
set_timing_derate -late 1.10 -cell_delay [get_lib_cells */sky130_sram_2kbyte_1rw1r_32x512_8]

# DRIVERS AND LOADS
set_driving_cell -lib_cell sky130_fd_sc_hd__buf_4 -pin X [all_inputs]
set_load 0.020 [all_outputs]

# SLEW
# Sign-off holds the SRAM address and mask pins to this limit in place of
# their own 0.04 ns, as in functional mode.
set_max_transition 1.0 [current_design]

# TEST PORTS
# Shift mode: gates open, synchronisers bypassed
set_case_analysis 1 [get_ports scan_mode]
# Shift mode: every scan flop takes its scan input
set_case_analysis 1 [get_ports scan_en]

# PORTS
set outside [at_mean_arrival clk]
set_input_delay {*}$outside -max 10.0 [all_inputs -no_clocks]
set_input_delay {*}$outside -min 0.5 [all_inputs -no_clocks]
set_output_delay {*}$outside -max 10.0 [all_outputs]
set_output_delay {*}$outside -min 0.0 [all_outputs]
