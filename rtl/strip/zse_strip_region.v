// Column-pair region unit: change bits against the previous frame.
`timescale 1ns / 1ps
module zse_strip_region (
  input  wire        clk,
  input  wire        load,
  input  wire [1:0]  hit,
  input  wire [1:0]  previous,
  input  wire [23:0] count,
  output wire [1:0]  change,
  output reg  [1:0]  change_q,
  output reg  [23:0] count_q
);

  assign change = hit ^ previous;

  // Counts of pixels without a hit are cleared here, so the packed
  // count field is zero past the last hit.
  always @(posedge clk) begin
    if (load) begin
      change_q <= change;
      count_q  <= {count[23:12] & {12{hit[1]}}, count[11:0] & {12{hit[0]}}};
    end
  end

endmodule
