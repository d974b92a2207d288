// Top level of the hit-map zero-suppression encoder.
module zse_top (
  input  wire         clk,
  input  wire         rst_n,
  input  wire         s_axi_aresetn,

  // Matrix
  input  wire [63:0]  mtx_hit,
  input  wire [767:0] mtx_count,
  input  wire [3:0]   mtx_valid,
  output wire         mtx_read,
  output wire [7:0]   mtx_row,
  output wire [1:0]   mtx_group,

  // Control
  input  wire         frame_trigger,

  // Link
  output wire [63:0]  link_data,
  output wire         link_valid,
  output wire         link_last,
  input  wire         link_ready,

  // AXI4-Lite
  output wire         s_axi_aclk,
  input  wire [11:0]  s_axi_awaddr,
  input  wire [2:0]   s_axi_awprot,
  input  wire         s_axi_awvalid,
  output wire         s_axi_awready,
  input  wire [31:0]  s_axi_wdata,
  input  wire [3:0]   s_axi_wstrb,
  input  wire         s_axi_wvalid,
  output wire         s_axi_wready,
  output wire [1:0]   s_axi_bresp,
  output wire         s_axi_bvalid,
  input  wire         s_axi_bready,
  input  wire [11:0]  s_axi_araddr,
  input  wire [2:0]   s_axi_arprot,
  input  wire         s_axi_arvalid,
  output wire         s_axi_arready,
  output wire [31:0]  s_axi_rdata,
  output wire [1:0]   s_axi_rresp,
  output wire         s_axi_rvalid,
  input  wire         s_axi_rready,

  // Test
  input  wire         scan_en,
  input  wire         scan_mode,
  input  wire [7:0]   scan_in,
  output wire [7:0]   scan_out
);

  // RESETS AND HALF-RATE ENABLE
  wire core_sync_n;
  wire core_reset_n;
  wire axi_reset_n;
  wire axi_gate_enable;
  wire axi_clock;

  zse_reset_control u_reset_control (
    .clk             (clk),
    .rst_n           (rst_n),
    .s_axi_aresetn   (s_axi_aresetn),
    .scan_mode       (scan_mode),
    .core_sync_n     (core_sync_n),
    .core_reset_n    (core_reset_n),
    .axi_reset_n     (axi_reset_n),
    .axi_gate_enable (axi_gate_enable),
    .axi_clock       (axi_clock)
  );

  assign s_axi_aclk = axi_clock;

  // The partitions register their reset port. Masking it with the
  // synchroniser output takes a partition into reset from the first edge
  // after power-on, before the stretch registers hold a known value.
  wire strip_reset_n = core_reset_n && core_sync_n;

  // The assertions hold once reset has acted, and not while the chains shift
  wire check_enable = core_sync_n && !scan_en;

  // CLOCK GATES
  wire gate_open;
  wire partition_clk;
  wire datapath_clk;
  wire clk_axi;

  zse_clock_gate u_partition_gate (
    .clk         (clk),
    .enable      (gate_open),
    .test_enable (scan_mode),
    .gated_clk   (partition_clk)
  );

  zse_clock_gate u_datapath_gate (
    .clk         (clk),
    .enable      (gate_open),
    .test_enable (scan_mode),
    .gated_clk   (datapath_clk)
  );

  zse_clock_gate u_axi_gate (
    .clk         (clk),
    .enable      (axi_gate_enable),
    .test_enable (scan_mode),
    .gated_clk   (clk_axi)
  );

  // REGISTERS
  wire        regs_reset_n;
  wire        trigger_enable;
  wire        continuous;
  wire [15:0] tag;
  wire        trigger_toggle;
  wire        clear_toggle;
  wire        frame_running;
  wire        busy;
  wire        trigger_pending;
  wire        first_pending;
  wire [15:0] frames_started;
  wire [15:0] frames_sent;
  wire [15:0] triggers_dropped;

  zse_axi_regs u_axi_regs (
    .clk_axi          (clk_axi),
    .s_axi_aresetn    (s_axi_aresetn),
    .scan_mode        (scan_mode),
    .s_axi_awaddr     (s_axi_awaddr),
    .s_axi_awvalid    (s_axi_awvalid),
    .s_axi_awready    (s_axi_awready),
    .s_axi_wdata      (s_axi_wdata),
    .s_axi_wstrb      (s_axi_wstrb),
    .s_axi_wvalid     (s_axi_wvalid),
    .s_axi_wready     (s_axi_wready),
    .s_axi_bresp      (s_axi_bresp),
    .s_axi_bvalid     (s_axi_bvalid),
    .s_axi_bready     (s_axi_bready),
    .s_axi_araddr     (s_axi_araddr),
    .s_axi_arvalid    (s_axi_arvalid),
    .s_axi_arready    (s_axi_arready),
    .s_axi_rdata      (s_axi_rdata),
    .s_axi_rresp      (s_axi_rresp),
    .s_axi_rvalid     (s_axi_rvalid),
    .s_axi_rready     (s_axi_rready),
    .status           ({first_pending, trigger_pending, gate_open, busy, frame_running}),
    .frames_started   (frames_started),
    .frames_sent      (frames_sent),
    .triggers_dropped (triggers_dropped),
    .regs_reset_n     (regs_reset_n),
    .trigger_enable   (trigger_enable),
    .continuous       (continuous),
    .tag              (tag),
    .trigger_toggle   (trigger_toggle),
    .clear_toggle     (clear_toggle)
  );

  // SEQUENCER
  wire [3:0]  credit_return;
  wire [3:0]  strip_busy;
  wire        frame_start;
  wire [15:0] frame_number;
  wire [15:0] frame_tag;
  wire        frame_first;
  wire        datapath_busy;

  zse_sequencer u_sequencer (
    .clk              (clk),
    .core_reset_n     (core_reset_n),
    .core_sync_n      (core_sync_n),
    .check_enable     (check_enable),
    .axi_reset_n      (axi_reset_n),
    .axi_regs_reset_n (regs_reset_n),
    .frame_trigger    (frame_trigger),
    .trigger_enable   (trigger_enable),
    .continuous       (continuous),
    .tag              (tag),
    .trigger_toggle   (trigger_toggle),
    .clear_toggle     (clear_toggle),
    .mtx_read         (mtx_read),
    .mtx_row          (mtx_row),
    .mtx_group        (mtx_group),
    .credit_return    (credit_return),
    .strip_busy       (strip_busy),
    .frame_start      (frame_start),
    .frame_number     (frame_number),
    .frame_tag        (frame_tag),
    .frame_first      (frame_first),
    .datapath_busy    (datapath_busy),
    .gate_open        (gate_open),
    .frame_running    (frame_running),
    .busy             (busy),
    .trigger_pending  (trigger_pending),
    .first_pending    (first_pending),
    .frames_started   (frames_started),
    .triggers_dropped (triggers_dropped)
  );

  // SCAN ENTRY
  // The flow stitches the top's own flops in front of these latches.
  wire [39:0] scan_chain;

  genvar i;
  generate
    for (i = 0; i < 8; i = i + 1) begin : g_scan
      zse_lockup_latch u_lockup (
        .clk (clk),
        .d   (scan_in[i]),
        .q   (scan_chain[i])
      );
    end
  endgenerate

  assign scan_out = scan_chain[39:32];

  // PARTITIONS
  wire [3:0]   fb_busy;
  wire [35:0]  fb_rd_addr;
  wire [3:0]   fb_rd_en;
  wire [127:0] fb_rd_data;
  wire [3:0]   fb_wr_en;
  wire [35:0]  fb_wr_addr;
  wire [15:0]  fb_wr_mask;
  wire [63:0]  fb_wr_data;
  wire [255:0] out_data;
  wire [3:0]   out_valid;
  wire [3:0]   out_last;
  wire [3:0]   out_grant;
  wire [3:0]   out_burst_done;
  wire [19:0]  out_burst_len;

  zse_strip u_strip0 (
    .clk            (partition_clk),
    .rst_n          (strip_reset_n),
    .strip_id       (2'd0),
    .mtx_hit        (mtx_hit[15:0]),
    .mtx_count      (mtx_count[191:0]),
    .mtx_valid      (mtx_valid[0]),
    .frame_start    (frame_start),
    .frame_number   (frame_number),
    .frame_tag      (frame_tag),
    .frame_first    (frame_first),
    .credit_return  (credit_return[0]),
    .fb_rd_en       (fb_rd_en[0]),
    .fb_rd_addr     (fb_rd_addr[8:0]),
    .fb_rd_data     (fb_rd_data[31:0]),
    .fb_wr_en       (fb_wr_en[0]),
    .fb_wr_addr     (fb_wr_addr[8:0]),
    .fb_wr_mask     (fb_wr_mask[3:0]),
    .fb_wr_data     (fb_wr_data[15:0]),
    .out_data       (out_data[63:0]),
    .out_valid      (out_valid[0]),
    .out_last       (out_last[0]),
    .out_grant      (out_grant[0]),
    .out_burst_done (out_burst_done[0]),
    .out_burst_len  (out_burst_len[4:0]),
    .busy           (strip_busy[0]),
    .scan_en        (scan_en),
    .scan_in        (scan_chain[7:0]),
    .scan_out       (scan_chain[15:8])
  );

  zse_strip u_strip1 (
    .clk            (partition_clk),
    .rst_n          (strip_reset_n),
    .strip_id       (2'd1),
    .mtx_hit        (mtx_hit[31:16]),
    .mtx_count      (mtx_count[383:192]),
    .mtx_valid      (mtx_valid[1]),
    .frame_start    (frame_start),
    .frame_number   (frame_number),
    .frame_tag      (frame_tag),
    .frame_first    (frame_first),
    .credit_return  (credit_return[1]),
    .fb_rd_en       (fb_rd_en[1]),
    .fb_rd_addr     (fb_rd_addr[17:9]),
    .fb_rd_data     (fb_rd_data[63:32]),
    .fb_wr_en       (fb_wr_en[1]),
    .fb_wr_addr     (fb_wr_addr[17:9]),
    .fb_wr_mask     (fb_wr_mask[7:4]),
    .fb_wr_data     (fb_wr_data[31:16]),
    .out_data       (out_data[127:64]),
    .out_valid      (out_valid[1]),
    .out_last       (out_last[1]),
    .out_grant      (out_grant[1]),
    .out_burst_done (out_burst_done[1]),
    .out_burst_len  (out_burst_len[9:5]),
    .busy           (strip_busy[1]),
    .scan_en        (scan_en),
    .scan_in        (scan_chain[15:8]),
    .scan_out       (scan_chain[23:16])
  );

  zse_strip u_strip2 (
    .clk            (partition_clk),
    .rst_n          (strip_reset_n),
    .strip_id       (2'd2),
    .mtx_hit        (mtx_hit[47:32]),
    .mtx_count      (mtx_count[575:384]),
    .mtx_valid      (mtx_valid[2]),
    .frame_start    (frame_start),
    .frame_number   (frame_number),
    .frame_tag      (frame_tag),
    .frame_first    (frame_first),
    .credit_return  (credit_return[2]),
    .fb_rd_en       (fb_rd_en[2]),
    .fb_rd_addr     (fb_rd_addr[26:18]),
    .fb_rd_data     (fb_rd_data[95:64]),
    .fb_wr_en       (fb_wr_en[2]),
    .fb_wr_addr     (fb_wr_addr[26:18]),
    .fb_wr_mask     (fb_wr_mask[11:8]),
    .fb_wr_data     (fb_wr_data[47:32]),
    .out_data       (out_data[191:128]),
    .out_valid      (out_valid[2]),
    .out_last       (out_last[2]),
    .out_grant      (out_grant[2]),
    .out_burst_done (out_burst_done[2]),
    .out_burst_len  (out_burst_len[14:10]),
    .busy           (strip_busy[2]),
    .scan_en        (scan_en),
    .scan_in        (scan_chain[23:16]),
    .scan_out       (scan_chain[31:24])
  );

  zse_strip u_strip3 (
    .clk            (partition_clk),
    .rst_n          (strip_reset_n),
    .strip_id       (2'd3),
    .mtx_hit        (mtx_hit[63:48]),
    .mtx_count      (mtx_count[767:576]),
    .mtx_valid      (mtx_valid[3]),
    .frame_start    (frame_start),
    .frame_number   (frame_number),
    .frame_tag      (frame_tag),
    .frame_first    (frame_first),
    .credit_return  (credit_return[3]),
    .fb_rd_en       (fb_rd_en[3]),
    .fb_rd_addr     (fb_rd_addr[35:27]),
    .fb_rd_data     (fb_rd_data[127:96]),
    .fb_wr_en       (fb_wr_en[3]),
    .fb_wr_addr     (fb_wr_addr[35:27]),
    .fb_wr_mask     (fb_wr_mask[15:12]),
    .fb_wr_data     (fb_wr_data[63:48]),
    .out_data       (out_data[255:192]),
    .out_valid      (out_valid[3]),
    .out_last       (out_last[3]),
    .out_grant      (out_grant[3]),
    .out_burst_done (out_burst_done[3]),
    .out_burst_len  (out_burst_len[19:15]),
    .busy           (strip_busy[3]),
    .scan_en        (scan_en),
    .scan_in        (scan_chain[31:24]),
    .scan_out       (scan_chain[39:32])
  );

  // FRAME BUFFERS
  zse_fb_sram u_fb_sram0 (
    .clk           (datapath_clk),
    .reset_n       (core_reset_n),
    .check_enable  (check_enable),
    .read_enable   (fb_rd_en[0]),
    .read_address  (fb_rd_addr[8:0]),
    .read_data     (fb_rd_data[31:0]),
    .write_enable  (fb_wr_en[0]),
    .write_address (fb_wr_addr[8:0]),
    .write_mask    (fb_wr_mask[3:0]),
    .write_data    (fb_wr_data[15:0]),
    .busy          (fb_busy[0])
  );

  zse_fb_sram u_fb_sram1 (
    .clk           (datapath_clk),
    .reset_n       (core_reset_n),
    .check_enable  (check_enable),
    .read_enable   (fb_rd_en[1]),
    .read_address  (fb_rd_addr[17:9]),
    .read_data     (fb_rd_data[63:32]),
    .write_enable  (fb_wr_en[1]),
    .write_address (fb_wr_addr[17:9]),
    .write_mask    (fb_wr_mask[7:4]),
    .write_data    (fb_wr_data[31:16]),
    .busy          (fb_busy[1])
  );

  zse_fb_sram u_fb_sram2 (
    .clk           (datapath_clk),
    .reset_n       (core_reset_n),
    .check_enable  (check_enable),
    .read_enable   (fb_rd_en[2]),
    .read_address  (fb_rd_addr[26:18]),
    .read_data     (fb_rd_data[95:64]),
    .write_enable  (fb_wr_en[2]),
    .write_address (fb_wr_addr[26:18]),
    .write_mask    (fb_wr_mask[11:8]),
    .write_data    (fb_wr_data[47:32]),
    .busy          (fb_busy[2])
  );

  zse_fb_sram u_fb_sram3 (
    .clk           (datapath_clk),
    .reset_n       (core_reset_n),
    .check_enable  (check_enable),
    .read_enable   (fb_rd_en[3]),
    .read_address  (fb_rd_addr[35:27]),
    .read_data     (fb_rd_data[127:96]),
    .write_enable  (fb_wr_en[3]),
    .write_address (fb_wr_addr[35:27]),
    .write_mask    (fb_wr_mask[15:12]),
    .write_data    (fb_wr_data[63:48]),
    .busy          (fb_busy[3])
  );

  // MERGER
  wire        merger_busy;
  wire        fifo_read;
  wire [2:0]  trailer_count;
  wire        trailer_sent;
  wire        merged_valid;
  wire [63:0] merged_data;
  wire        merged_last;

  zse_merger u_merger (
    .clk              (datapath_clk),
    .reset_n          (core_reset_n),
    .check_enable     (check_enable),
    .strip_data       (out_data),
    .strip_valid      (out_valid),
    .strip_last       (out_last),
    .strip_burst_done (out_burst_done),
    .strip_burst_len  (out_burst_len),
    .strip_grant      (out_grant),
    .fifo_read        (fifo_read),
    .trailer_count    (trailer_count),
    .trailer_sent     (trailer_sent),
    .merged_valid     (merged_valid),
    .merged_data      (merged_data),
    .merged_last      (merged_last),
    .busy             (merger_busy)
  );

  // FRAMER
  wire        framer_busy;
  wire        word_valid;
  wire [63:0] word_data;
  wire        word_last;

  zse_framer u_framer (
    .clk          (datapath_clk),
    .reset_n      (core_reset_n),
    .check_enable (check_enable),
    .merged_valid (merged_valid),
    .merged_data  (merged_data),
    .merged_last  (merged_last),
    .word_valid   (word_valid),
    .word_data    (word_data),
    .word_last    (word_last),
    .trailer_sent (trailer_sent),
    .busy         (framer_busy)
  );

  // LINK FIFO
  wire fifo_busy;
  wire link_valid_q;

  zse_link_fifo u_link_fifo (
    .clk           (datapath_clk),
    .reset_n       (core_reset_n),
    .check_enable  (check_enable),
    .word_valid    (word_valid),
    .word_data     (word_data),
    .word_last     (word_last),
    .word_read     (fifo_read),
    .trailer_count (trailer_count),
    .link_ready    (link_ready),
    .link_valid    (link_valid_q),
    .link_data     (link_data),
    .link_last     (link_last),
    .frames_sent   (frames_sent),
    .busy          (fifo_busy)
  );

  assign link_valid = link_valid_q && core_sync_n;

  // Every valid bit of the gated branch outside the strips
  assign datapath_busy = (|fb_busy) || merger_busy || framer_busy || fifo_busy;

endmodule
