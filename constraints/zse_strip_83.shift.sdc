source /opt/signoff/sdc.tcl

# CLOCK
set shift_period 50.0
create_clock -name clk -period $shift_period [get_ports clk]
source [file join [file dirname [info script]] zse_strip_83.tap.sdc]
set_clock_uncertainty -setup 0.4 [get_clocks clk]
set_clock_uncertainty -hold 0.05 [get_clocks clk]

# DERATES
set_timing_derate -early 0.95
set_timing_derate -late 1.05

# DRIVERS AND LOADS
# The partition's timing views are written without a driver on the clock
# pin, since the timer would count that driver into every arc of the view.
if {[info exists ::env(PARTITION_VIEWS)]} {
    set_driving_cell -lib_cell sky130_fd_sc_hd__buf_4 -pin X [all_inputs -no_clocks]
} else {
    set_driving_cell -lib_cell sky130_fd_sc_hd__buf_4 -pin X [all_inputs]
}
set_load 0.020 [all_outputs]

# SLEW
# The top holds every pin of the block to 1.0 ns, below the cells' own
# 1.5 ns. In flat timing the top's limit reaches into the partitions, where
# 44 pins in each read up to 1.13 ns when only the cells' limit applied here.
set_max_transition 1.0 [current_design]

# Shift mode: every scan flop takes its scan input
set_case_analysis 1 [get_ports scan_en]

set outside [at_mean_arrival clk]

# SCAN CHAINS
# The chain enters from the lock-up latch of the level before it, which
# opens on the falling edge.
set_input_delay {*}$outside -clock_fall -max 4.0 [get_ports {scan_in[*]}]
set_input_delay {*}$outside -clock_fall -min -0.3 [get_ports {scan_in[*]}]

# The next level takes scan_in 4.0 ns after the falling edge, and 1.6 ns of
# that go to the top's wiring and the clock offset between the levels. The
# delay below leaves this latch the other 2.4 ns after the falling edge.
set_output_delay {*}$outside -max [expr {$shift_period / 2 - 2.4 - 0.4}] [get_ports {scan_out[*]}]
set_output_delay {*}$outside -min -0.5 [get_ports {scan_out[*]}]

# OTHER PORTS
set functional_inputs [get_ports {rst_n strip_id[*] mtx_hit[*] mtx_count[*] mtx_valid frame_start frame_number[*] frame_tag[*] frame_first fb_rd_data[*] out_grant}]
set_input_delay {*}$outside -max 10.0 $functional_inputs
set_input_delay {*}$outside -min 0.5 $functional_inputs
set functional_outputs [get_ports {credit_return busy fb_rd_en fb_rd_addr[*] fb_wr_en fb_wr_addr[*] fb_wr_mask[*] fb_wr_data[*] out_data[*] out_valid out_last out_burst_done out_burst_len[*] out_burst_last}]
set_output_delay {*}$outside -max 10.0 $functional_outputs
set_output_delay {*}$outside -min 0.0 $functional_outputs
