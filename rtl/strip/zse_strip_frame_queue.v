// Two-entry queue of frame information.
`timescale 1ns / 1ps
module zse_strip_frame_queue #(
  parameter WIDTH = 33
) (
  input  wire             clk,
  input  wire             rst_n,
  input  wire      check_enable,  // reset has reached the port and scan is off
  input  wire             push,
  input  wire [WIDTH-1:0] push_data,
  input  wire             pop,
  output wire [WIDTH-1:0] front,
  output wire             filled,
  output wire             full
);

  reg [WIDTH-1:0] entry_first;
  reg [WIDTH-1:0] entry_second;
  reg [1:0]       count;

  // ENTRY CONTROL
  wire shift_up    = pop && (count == 2'd2);
  wire load_first  = push && ((count == 2'd0) || (count == 2'd1 && pop));
  wire load_second = push && ((count == 2'd1 && !pop) || (count == 2'd2 && pop));

  always @(posedge clk) begin
    if (!rst_n) begin
      count <= 2'd0;
    end else begin
      count <= count + {1'b0, push} - {1'b0, pop};
    end
  end

  always @(posedge clk) begin
    if (shift_up) begin
      entry_first <= entry_second;
    end else if (load_first) begin
      entry_first <= push_data;
    end
    if (load_second) begin
      entry_second <= push_data;
    end
  end

  assign front  = entry_first;
  assign filled = (count != 2'd0);
  assign full   = (count == 2'd2);

  // CHECKS
  always @(posedge clk) begin
    if (rst_n && check_enable) begin
      no_overflow: assert (!(push && !pop && count == 2'd2));
      no_underflow: assert (!(pop && count == 2'd0));
    end
  end

endmodule
