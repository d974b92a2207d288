// Reset synchroniser with asynchronous assertion and a scan bypass.
module zse_reset_sync (
  input  wire clk,
  input  wire reset_n,
  input  wire scan_mode,
  output wire sync_reset_n
);

  reg stage1;
  reg stage2;

  // Only these two flops see the pin asynchronously
  always @(posedge clk or negedge reset_n) begin
    if (!reset_n) begin
      stage1 <= 1'b0;
      stage2 <= 1'b0;
    end else begin
      stage1 <= 1'b1;
      stage2 <= stage1;
    end
  end

  assign sync_reset_n = scan_mode ? reset_n : stage2;

endmodule
