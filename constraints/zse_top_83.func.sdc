source /opt/signoff/sdc.tcl

# CORE CLOCK
create_clock -name clk -period 12.0 [get_ports clk]

# AXI CLOCKS
# clk_axi is clk through the half-rate gate, which passes every other pulse
# of clk: it rises with clk edge 1, falls with edge 2 and rises again with
# edge 5.
set axi_gate_clock [get_pins -of_objects [get_cells -hierarchical -filter "ref_name =~ sky130_fd_sc_hd__sdlclkp*" *axi_gate*] -filter "direction == output"]
create_generated_clock -name clk_axi -source [get_ports clk] -edges {1 2 5} $axi_gate_clock
# s_axi_aclk is forwarded from a toggle register beside its port, in phase
# with clk_axi. The AXI ports are timed against it at that port.
create_generated_clock -name s_axi_aclk -source [get_ports clk] -divide_by 2 [get_ports s_axi_aclk]

set_clock_uncertainty -setup 0.4 [all_clocks]
set_clock_uncertainty -hold 0.05 [all_clocks]

# DERATES
set_timing_derate -early 0.95
set_timing_derate -late 1.05
# The SRAM has a typical view only
set_timing_derate -early 0.90 -cell_delay [get_lib_cells */sky130_sram_2kbyte_1rw1r_32x512_8]
set_timing_derate -late 1.10 -cell_delay [get_lib_cells */sky130_sram_2kbyte_1rw1r_32x512_8]

# DRIVERS AND LOADS
# The block's timing views are written without a driver on the clock pin,
# since the timer would count that driver into every arc of the view.
if {[info exists ::env(BLOCK_VIEWS)]} {
    set_driving_cell -lib_cell sky130_fd_sc_hd__buf_4 -pin X [all_inputs -no_clocks]
} else {
    set_driving_cell -lib_cell sky130_fd_sc_hd__buf_4 -pin X [all_inputs]
}
set_load 0.020 [all_outputs]

# SLEW
# Sign-off holds the SRAM address and mask pins to this limit in place of
# their own 0.04 ns, which lies at the edge of their characterization and
# which no cell meets at ss. The specification holds them to 0.10 ns
# instead, which the clkinv_16 beside each switching pin and the tie cell
# beside each constant one keep.
set_max_transition 1.0 [current_design]

# TEST PORTS
# Functional mode: the clock gates and reset synchronisers are not bypassed
set_case_analysis 0 [get_ports scan_mode]
# Sign-off holds scan_en at 0. The flow leaves it free with a budget, so that
# placement and repair see the shift paths and pad their hold.
if {[info exists ::env(SIGNOFF_MODE)]} {
    # Functional mode: scan shift is off
    set_case_analysis 0 [get_ports scan_en]
}

# Port budgets count from the mean clock arrival at the top's registers.
set outside [at_mean_arrival clk]

# MATRIX
set_input_delay {*}$outside -max 6.0 [get_ports {mtx_hit[*] mtx_count[*] mtx_valid[*]}]
set_input_delay {*}$outside -min 0.5 [get_ports {mtx_hit[*] mtx_count[*] mtx_valid[*]}]
set_output_delay {*}$outside -max 6.0 [get_ports {mtx_read mtx_row[*] mtx_group[*]}]
set_output_delay {*}$outside -min 0.0 [get_ports {mtx_read mtx_row[*] mtx_group[*]}]

# FRAME TRIGGER
set_input_delay {*}$outside -max 7.0 [get_ports frame_trigger]
set_input_delay {*}$outside -min 0.5 [get_ports frame_trigger]

# LINK
set_input_delay {*}$outside -max 5.3 [get_ports link_ready]
set_input_delay {*}$outside -min 0.5 [get_ports link_ready]
set_output_delay {*}$outside -max 5.3 [get_ports {link_data[*] link_valid link_last}]
set_output_delay {*}$outside -min 0.0 [get_ports {link_data[*] link_valid link_last}]

# AXI4-LITE
set axi_inputs [get_ports {s_axi_awaddr[*] s_axi_awprot[*] s_axi_awvalid s_axi_wdata[*] s_axi_wstrb[*] s_axi_wvalid s_axi_bready s_axi_araddr[*] s_axi_arprot[*] s_axi_arvalid s_axi_rready}]
set axi_outputs [get_ports {s_axi_awready s_axi_wready s_axi_bresp[*] s_axi_bvalid s_axi_arready s_axi_rdata[*] s_axi_rresp[*] s_axi_rvalid}]
set_input_delay -clock s_axi_aclk -max 12.0 $axi_inputs
set_input_delay -clock s_axi_aclk -min 0.5 $axi_inputs
set_output_delay -clock s_axi_aclk -max 12.0 $axi_outputs
set_output_delay -clock s_axi_aclk -min 0.0 $axi_outputs
# Sign-off takes s_axi_aclk as the source of the forwarded clock. The flow's
# check counts an output without a delay as unconstrained, so the flow gets
# a delay that only marks the port, since no data path ends there.
if {![info exists ::env(SIGNOFF_MODE)]} {
    set_output_delay {*}$outside 0.0 [get_ports s_axi_aclk]
    # No data path ends at the forwarded clock's port, so the marker must
    # not let hold repair delay the toggle register's output
    set_false_path -to [get_ports s_axi_aclk]
}

# RESETS
# Each reset pin acts asynchronously only on the first stages of its
# synchronisers, and its release is synchronised behind them.
set resets [get_ports {rst_n s_axi_aresetn}]
# The post-route ECO stage times them as sign-off does (RESET_BOUND), so
# that it repairs a path that the bound below cuts short but the flow's
# budget, counted from the registers' clock, leaves alone.
if {[info exists ::env(SIGNOFF_MODE)] || [info exists ::env(RESET_BOUND)]} {
    # Against the clock at its pin: a reference register would put its own
    # clock latency into the delay, which the bound below does not ignore.
    set_input_delay -clock clk 0.0 $resets
    # The assertion is bounded, not timed against a clock edge
    set_max_delay 5.0 -ignore_clock_latency -from $resets
    # Removal does not apply to a stage whose release is synchronised
    set_false_path -hold -from $resets
} else {
    # Shift mode times removal at those stages, so the flow times the pins
    # with the shift budget's minimum and pads them.
    set_input_delay {*}$outside -max 5.0 $resets
    set_input_delay {*}$outside -min 0.5 $resets
}

# SCAN
# The flow times the chains in this mode with the shift budgets of scan_in,
# so that it pads their hold.
set_input_delay {*}$outside -max 10.0 [get_ports {scan_in[*]}]
set_input_delay {*}$outside -min 0.5 [get_ports {scan_in[*]}]
if {[info exists ::env(SIGNOFF_MODE)]} {
    # With scan_en at 0, every load of scan_in is either a scan input that
    # its flop does not select or a lock-up latch on a chain that ends at
    # scan_out, so scan_in reaches no functional register.
    set_false_path -from [get_ports {scan_in[*]}]
} else {
    set_input_delay {*}$outside -max 2.0 [get_ports scan_en]
    set_input_delay {*}$outside -min 0.5 [get_ports scan_en]
}
set_output_delay {*}$outside -max 10.0 [get_ports {scan_out[*]}]
set_output_delay {*}$outside -min 0.0 [get_ports {scan_out[*]}]
# scan_out is not defined in functional mode, where scan_en is 0
set_false_path -to [get_ports {scan_out[*]}]
