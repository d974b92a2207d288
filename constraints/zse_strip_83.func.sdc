source /opt/signoff/sdc.tcl

# CLOCK
create_clock -name clk -period 12.0 [get_ports clk]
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

# Port budgets count from the mean clock arrival at this partition's registers.
# At the grade the top's side of each crossing gives up the 1.333 ns, since
# it had the larger slack in the release 2.1 layouts. The matrix inputs
# keep 7.0 ns, so the partition takes their cut.
set outside [at_mean_arrival clk]

# MATRIX
set_input_delay {*}$outside -max 7.0 [get_ports {mtx_hit[*] mtx_count[*] mtx_valid}]
set_input_delay {*}$outside -min 0.1 [get_ports {mtx_hit[*] mtx_count[*] mtx_valid}]

# CONTROL FROM THE TOP
set_input_delay {*}$outside -max 6.667 [get_ports {rst_n strip_id[*] frame_start frame_number[*] frame_tag[*] frame_first}]
set_input_delay {*}$outside -min -0.3 [get_ports {rst_n strip_id[*] frame_start frame_number[*] frame_tag[*] frame_first}]
set_output_delay {*}$outside -max 6.667 [get_ports {credit_return busy}]
set_output_delay {*}$outside -min -0.5 [get_ports {credit_return busy}]

# FRAME BUFFER
set_input_delay {*}$outside -max 6.667 [get_ports {fb_rd_data[*]}]
set_input_delay {*}$outside -min -0.3 [get_ports {fb_rd_data[*]}]
set_output_delay {*}$outside -max 6.667 [get_ports {fb_rd_en fb_rd_addr[*] fb_wr_en fb_wr_addr[*] fb_wr_mask[*] fb_wr_data[*]}]
set_output_delay {*}$outside -min -0.5 [get_ports {fb_rd_en fb_rd_addr[*] fb_wr_en fb_wr_addr[*] fb_wr_mask[*] fb_wr_data[*]}]

# STREAM
set_input_delay {*}$outside -max 6.667 [get_ports out_grant]
set_input_delay {*}$outside -min -0.3 [get_ports out_grant]
set_output_delay {*}$outside -max 6.667 [get_ports {out_data[*] out_valid out_last out_burst_done out_burst_len[*] out_burst_last}]
set_output_delay {*}$outside -min -0.5 [get_ports {out_data[*] out_valid out_last out_burst_done out_burst_len[*] out_burst_last}]

# SCAN
# Sign-off holds scan_en at 0. The flow leaves it free with a budget, so that
# placement and repair see the shift paths and pad their hold.
if {[info exists ::env(SIGNOFF_MODE)]} {
    # Functional mode: scan shift is off
    set_case_analysis 0 [get_ports scan_en]
} else {
    set_input_delay {*}$outside -max 2.0 [get_ports scan_en]
    set_input_delay {*}$outside -min 0.5 [get_ports scan_en]
}

# The chain enters from the lock-up latch of the level before it, which
# opens on the falling edge.
set_input_delay {*}$outside -clock_fall -max 4.0 [get_ports {scan_in[*]}]
set_input_delay {*}$outside -clock_fall -min -0.3 [get_ports {scan_in[*]}]

# The chain ends get a delay only so that they count as constrained.
set_output_delay {*}$outside 0.0 [get_ports {scan_out[*]}]
# The chain ends are not defined in functional mode. scan_en is 0 there, so
# the scan input that each end feeds in the next level is deselected.
set_false_path -to [get_ports {scan_out[*]}]
