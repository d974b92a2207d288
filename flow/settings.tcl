set_thread_count 4

# PLATFORM
set platform_dir $::env(FLOW_HOME)/platforms/sky130hd
set tech_lef $platform_dir/lef/sky130_fd_sc_hd.tlef
set cell_lef $platform_dir/lef/sky130_fd_sc_hd_merged.lef
set slow_liberty $::env(PDK_ROOT)/sky130A/libs.ref/sky130_fd_sc_hd/lib/sky130_fd_sc_hd__ss_100C_1v60.lib
set fast_liberty $::env(PDK_ROOT)/sky130A/libs.ref/sky130_fd_sc_hd/lib/sky130_fd_sc_hd__ff_n40C_1v95.lib
set site_name unithd

# SRAM VIEWS
# Run-time copies made by the Makefile: the Liberty without the 0.04 ns
# address and mask slew limit, and the LEF with a gate area on each input.
set sram_master sky130_sram_2kbyte_1rw1r_32x512_8
set sram_lef $::env(BUILD)/platform/$sram_master.lef
set sram_liberty $::env(BUILD)/platform/${sram_master}_TT_1p8V_25C.lib

# PARTITION VIEWS
set strip_lef $::env(BUILD)/zse_strip/views/zse_strip.lef
set strip_liberty $::env(BUILD)/zse_strip/views/zse_strip_ss.lib

# CELLS
set tap_master sky130_fd_sc_hd__tapvpwrvgnd_1
set tap_distance 14
set tie_master sky130_fd_sc_hd__conb_1
set scan_buffer_master sky130_fd_sc_hd__buf_1
set dont_use_cells {
    sky130_fd_sc_hd__probe_p_* sky130_fd_sc_hd__probec_p_*
    sky130_fd_sc_hd__lpflow_* sky130_fd_sc_hd__clkdlybuf4s*
    sky130_fd_sc_hd__dlygate4sd* sky130_fd_sc_hd__dlymetal6s*
    sky130_fd_sc_hd__and2_0
}

# FLOORPLAN OF THE PARTITION
set strip_utilization 0.50
set strip_aspect [expr {780.0 / 528.0}]   ;# height over width
set strip_core_space 2.0

# FLOORPLAN OF THE TOP
# Channel heights below the partitions, from the top down: the partitions'
# bottom pins with the upper SRAMs' read ports, the two write ports of a
# stack, the lower read ports with the link SRAMs' write ports, and the
# link read ports with the output registers.
set top_core_space 20.0                   ;# die edge to partition top
set partition_gap 30.0                    ;# channel between partitions
set partition_halo 4.0
set channel_heights {100.0 60.0 60.0 60.0}
set sram_halo 3.0
set sram_edge_gap 40.0                    ;# rows beside the SRAMs' side pins
set link_sram_gap 60.0
set sram_grid 6.9                         ;# SRAM top edges at 6.9 k + 0.8 um
set sram_grid_offset 0.8

# POWER GRID
set rail_width 0.48
set met4_strap_width 1.6
set met4_strap_pitch 27.6
set met5_strap_width 3.2
set met5_strap_pitch 55.2

# ROUTING LAYERS
set strip_layers {met1 met4}
set top_layers {met1 met5}
set clock_bottom_layer met3

# PLACEMENT
set place_density 0.62
