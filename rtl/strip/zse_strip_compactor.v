// Prefix-sum compactor and record assembly of one strip.
`timescale 1ns / 1ps
module zse_strip_compactor (
  input  wire         clk,
  input  wire         load_prefix,
  input  wire [15:0]  hit,
  input  wire [15:0]  change,
  output reg  [4:0]   hit_total,
  output reg  [4:0]   change_total,
  input  wire         load_packed,
  input  wire [15:0]  change_q,
  input  wire [191:0] count_q,
  input  wire [10:0]  skip_code,
  input  wire         skip_long,
  input  wire [6:0]   head_length,
  output wire [287:0] record
);

  reg [63:0]  hit_shift;            // zero pixels below each hit pixel
  reg [63:0]  change_shift;         // unchanged pixels below each changed pixel
  reg [191:0] packed_count;
  reg [79:0]  packed_pixel;         // {pixel, valid} of each changed pixel in order

  // Inclusive prefix count of zero bits, Kogge-Stone over 16 positions.
  function [79:0] zero_prefix;
    input [15:0] bits;
    reg   [79:0] sum;
    reg   [79:0] next;
    integer      distance;
    integer      p;
    begin
      for (p = 0; p < 16; p = p + 1) begin
        sum[5*p +: 5] = {4'd0, ~bits[p]};
      end
      for (distance = 1; distance < 16; distance = distance * 2) begin
        next = sum;
        for (p = distance; p < 16; p = p + 1) begin
          next[5*p +: 5] = sum[5*p +: 5] + sum[5*(p-distance) +: 5];
        end
        sum = next;
      end
      zero_prefix = sum;
    end
  endfunction

  // Exclusive count for each set bit, zero for a clear bit.
  function [63:0] shift_amounts;
    input [15:0] bits;
    input [79:0] prefix;
    integer      p;
    begin
      shift_amounts[3:0] = 4'd0;
      for (p = 1; p < 16; p = p + 1) begin
        shift_amounts[4*p +: 4] = prefix[5*(p-1) +: 4] & {4{bits[p]}};
      end
    end
  endfunction

  // Each element {shift, payload} moves down by its shift, one bit per
  // level, least significant first. Order is kept, so no two elements
  // ever land on one position and the levels can merge by OR.
  function [255:0] compact;
    input [255:0] elements;
    reg   [255:0] stage;
    reg   [255:0] next;
    integer       level;
    integer       p;
    begin
      stage = elements;
      for (level = 0; level < 4; level = level + 1) begin
        for (p = 0; p < 16; p = p + 1) begin
          next[16*p +: 16] = stage[16*p + 12 + level] ? 16'd0 : stage[16*p +: 16];
          if (p + (1 << level) < 16) begin
            if (stage[16*(p + (1 << level)) + 12 + level]) begin
              next[16*p +: 16] = next[16*p +: 16] | stage[16*(p + (1 << level)) +: 16];
            end
          end
        end
        stage = next;
      end
      compact = stage;
    end
  endfunction

  // PREFIX SUMS
  wire [79:0] hit_prefix    = zero_prefix(hit);
  wire [79:0] change_prefix = zero_prefix(change);

  always @(posedge clk) begin
    if (load_prefix) begin
      hit_shift    <= shift_amounts(hit, hit_prefix);
      change_shift <= shift_amounts(change, change_prefix);
      hit_total    <= 5'd16 - hit_prefix[79:75];
      change_total <= 5'd16 - change_prefix[79:75];
    end
  end

  // COMPACTION
  reg [255:0] count_elements;
  reg [255:0] pixel_elements;
  integer     p;

  always @(*) begin
    for (p = 0; p < 16; p = p + 1) begin
      count_elements[16*p +: 16] = {hit_shift[4*p +: 4], count_q[12*p +: 12]};
      pixel_elements[16*p +: 16] = {change_shift[4*p +: 4], 7'd0, p[3:0] & {4{change_q[p]}}, change_q[p]};
    end
  end

  wire [255:0] count_packed = compact(count_elements);
  wire [255:0] pixel_packed = compact(pixel_elements);

  integer k;

  always @(posedge clk) begin
    if (load_packed) begin
      for (k = 0; k < 16; k = k + 1) begin
        packed_count[12*k +: 12] <= count_packed[16*k +: 12];
        packed_pixel[5*k +: 5]   <= pixel_packed[16*k +: 5];
      end
    end
  end

  // CHANGE CODES
  reg [79:0] codes;
  reg [3:0]  delta;
  integer    c;

  always @(*) begin
    for (c = 0; c < 16; c = c + 1) begin
      if (c == 0) begin
        delta = packed_pixel[4:1];
      end else begin
        delta = packed_pixel[5*c+1 +: 4] - packed_pixel[5*(c-1)+1 +: 4] - 4'd1;
      end
      codes[5*c +: 5] = packed_pixel[5*c] ? {delta, 1'b1} : 5'd0;
    end
  end

  // RECORD ASSEMBLY
  wire [287:0] skip_field   = {277'd0, skip_code};
  wire [287:0] code_field   = skip_long ? {197'd0, codes, 11'd0} : {204'd0, codes, 4'd0};
  wire [287:0] count_field  = {96'd0, packed_count} << head_length;

  assign record = skip_field | code_field | count_field;

endmodule
