// Core reset stretch and the half-rate AXI clock enable.
module zse_reset_control (
  input  wire clk,
  input  wire rst_n,
  input  wire s_axi_aresetn,
  input  wire scan_mode,
  output wire core_sync_n,      // falls with rst_n, for the output masks
  output wire core_reset_n,
  output wire axi_reset_n,      // AXI reset seen in the clk domain
  output wire axi_gate_enable,
  output reg  axi_clock
);

  localparam STRETCH = 8;

  // SYNCHRONISERS
  wire axi_sync_n;

  zse_reset_sync u_core_sync (
    .clk          (clk),
    .reset_n      (rst_n),
    .scan_mode    (scan_mode),
    .sync_reset_n (core_sync_n)
  );

  zse_reset_sync u_axi_sync (
    .clk          (clk),
    .reset_n      (s_axi_aresetn),
    .scan_mode    (scan_mode),
    .sync_reset_n (axi_sync_n)
  );

  assign axi_reset_n = axi_sync_n;

  // CORE RESET STRETCH
  // Two synchroniser stages and eight more keep the core in reset for ten
  // edges after rst_n rises, so matrix beats of requests issued before the
  // reset still land while the strips are held.
  reg [STRETCH-1:0] stretch;

  always @(posedge clk) begin
    if (!core_sync_n)
      stretch <= {STRETCH{1'b0}};
    else
      stretch <= {stretch[STRETCH-2:0], 1'b1};
  end

  assign core_reset_n = scan_mode ? rst_n : stretch[STRETCH-1];

  // HALF-RATE ENABLE
  // The enable is held only while both resets are asserted, so clk_axi and
  // s_axi_aclk keep running through a reset of either domain alone. It waits
  // high and is masked by the synchronisers, which lets the first clk_axi
  // pulse come two edges after a synchroniser releases. The pin register
  // follows the enable one cycle late, so it rises with clk_axi.
  reg  axi_enable;
  wire running = core_sync_n || axi_sync_n;

  always @(posedge clk) begin
    if (!running) begin
      axi_enable <= 1'b1;
      axi_clock  <= 1'b0;
    end else begin
      axi_enable <= !axi_enable;
      axi_clock  <= axi_enable;
    end
  end

  assign axi_gate_enable = axi_enable && running;

endmodule
