// Scan lock-up latch, transparent while the clock is low.
`timescale 1ns / 1ps
module zse_lockup_latch (
  input  wire clk,
  input  wire d,
  output wire q
);

  sky130_fd_sc_hd__dlxtn_1 u_latch (
    .D      (d),
    .GATE_N (clk),
    .Q      (q)
  );

endmodule
