// Matrix input register and input buffer of one strip.
`timescale 1ns / 1ps
module zse_strip_input (
  input  wire         clk,
  input  wire         rst_n,
  input  wire  check_enable,  // reset has reached the port and scan is off
  input  wire         mtx_valid,
  input  wire [15:0]  mtx_hit,
  input  wire [191:0] mtx_count,
  input  wire         pop,
  output wire         filled,
  output reg  [15:0]  group_hit,
  output reg  [191:0] group_count,
  output reg          credit_return,
  output wire         active
);

  // Equal to the top's credit count: the credit loop of 9 cycles plus 2.
  localparam DEPTH = 11;

  reg         beat_valid;
  reg [15:0]  beat_hit;
  reg [191:0] beat_count;

  reg [15:0]  hit_store [0:DEPTH-1];
  reg [191:0] count_store [0:DEPTH-1];
  reg [3:0]   write_pointer;
  reg [3:0]   read_pointer;
  reg [3:0]   count;

  // INPUT REGISTER
  always @(posedge clk) begin
    if (!rst_n) begin
      beat_valid <= 1'b0;
    end else begin
      beat_valid <= mtx_valid;
    end
  end

  always @(posedge clk) begin
    beat_hit   <= mtx_hit;
    beat_count <= mtx_count;
  end

  // BUFFER
  always @(posedge clk) begin
    if (beat_valid) begin
      hit_store[write_pointer]   <= beat_hit;
      count_store[write_pointer] <= beat_count;
    end
  end

  always @(posedge clk) begin
    if (!rst_n) begin
      write_pointer <= 4'd0;
      read_pointer  <= 4'd0;
      count         <= 4'd0;
      credit_return <= 1'b0;
    end else begin
      if (beat_valid) begin
        write_pointer <= (write_pointer == DEPTH - 1) ? 4'd0 : write_pointer + 4'd1;
      end
      if (pop) begin
        read_pointer <= (read_pointer == DEPTH - 1) ? 4'd0 : read_pointer + 4'd1;
      end
      count         <= count + {3'd0, beat_valid} - {3'd0, pop};
      credit_return <= pop;
    end
  end

  assign filled = (count != 4'd0);
  assign active = beat_valid || filled;

  // OUTPUT STAGE
  always @(posedge clk) begin
    if (pop) begin
      group_hit   <= hit_store[read_pointer];
      group_count <= count_store[read_pointer];
    end
  end

  // CHECKS
  always @(posedge clk) begin
    if (rst_n && check_enable) begin
      no_overflow: assert (!(beat_valid && !pop && count == DEPTH));
      no_underflow: assert (!(pop && count == 4'd0));
    end
  end

endmodule
