// Run-length coder: skip code and record length of each group record.
`timescale 1ns / 1ps
module zse_strip_rlc (
  input  wire        clk,
  input  wire        rst_n,
  input  wire        load,
  input  wire [9:0]  group,
  input  wire        nonempty,
  input  wire [4:0]  hit_total,
  input  wire [4:0]  change_total,
  output reg  [10:0] skip_code,
  output reg         skip_long,
  output reg  [6:0]  head_length,   // skip, change codes and terminator
  output reg  [8:0]  length,
  output reg         frame_begin,
  output reg         frame_end
);

  reg [9:0] base;                   // one past the last non-empty group, 0 at frame start

  // SKIP DISTANCE
  // Group 1023 without a record carries the end code alone, whose distance
  // reaches group 1024.
  wire        last_group = (group == 10'd1023);
  wire        end_only   = last_group && !nonempty;
  wire [10:0] distance   = {1'b0, group} + 11'd1 + {10'd0, end_only} - {1'b0, base};
  wire        long       = (distance > 11'd8);
  wire [9:0]  long_value  = distance[9:0] - 10'd9;
  wire [2:0]  short_value = distance[2:0] - 3'd1;

  wire [10:0] code = long ? {long_value, 1'b1} : {7'd0, short_value, 1'b0};

  // LENGTHS
  // Both lengths are formed beside the distance and picked by the skip type.
  // After a record in group 1023 the end code has distance 1, four zero bits.
  wire [6:0] change_bits = {change_total, 2'b00} + {2'd0, change_total};
  wire [8:0] count_bits  = {hit_total, 3'b000} + {1'b0, hit_total, 2'b00};
  wire [8:0] body_bits   = {2'd0, change_bits} + count_bits + ((last_group && !end_only) ? 9'd4 : 9'd0);
  wire [6:0] short_head  = end_only ? 7'd4 : change_bits + 7'd5;
  wire [6:0] long_head   = end_only ? 7'd11 : change_bits + 7'd12;
  wire [8:0] short_total = end_only ? 9'd4 : body_bits + 9'd5;
  wire [8:0] long_total  = end_only ? 9'd11 : body_bits + 9'd12;

  always @(posedge clk) begin
    if (!rst_n) begin
      base <= 10'd0;
    end else if (load) begin
      if (last_group) begin
        base <= 10'd0;
      end else if (nonempty) begin
        base <= group + 10'd1;
      end
    end
  end

  always @(posedge clk) begin
    if (load) begin
      skip_code   <= code;
      skip_long   <= long;
      head_length <= long ? long_head : short_head;
      length      <= long ? long_total : short_total;
      frame_begin <= (base == 10'd0);
      frame_end   <= last_group;
    end
  end

endmodule
