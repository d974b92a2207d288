// Bit-aligned packer with record split, burst headers and word register.
`timescale 1ns / 1ps
module zse_strip_packer #(
  parameter DEPTH       = 24,
  parameter BURST_WORDS = 11
) (
  input  wire         clk,
  input  wire         rst_n,
  input  wire  check_enable,  // reset has reached the port and scan is off
  input  wire         record_valid,
  input  wire [287:0] record,
  input  wire [8:0]   record_length,
  input  wire         record_begin,
  input  wire         record_end,
  output wire         split_free,
  input  wire [32:0]  frame_info,     // {first, tag, number}
  output wire         info_pop,
  input  wire [1:0]   strip_id,
  input  wire [4:0]   fifo_count,
  output reg          word_valid,
  output reg  [63:0]  word_data,
  output reg          word_last,
  output reg          word_burst_end,
  output reg  [4:0]   word_burst_length,
  output wire         active
);

  localparam [5:0] BURST_FIELD = BURST_WORDS;
  localparam [3:0] BURST_FINAL = BURST_WORDS - 1;
  localparam [4:0] FULL        = DEPTH;
  localparam [4:0] ALMOST_FULL = DEPTH - 1;

  // SPLIT STAGE
  reg         split_valid;
  reg [287:0] split_data;
  reg [8:0]   split_remaining;
  reg         final_chunk;          // split_remaining is 64 or less
  reg         split_begin;
  reg         split_end;

  // WINDOW
  reg [63:0]  window;
  reg [5:0]   fill;
  reg         frame_open;
  reg         header_pending;
  reg         tail_pending;
  reg [3:0]   burst_index;        // payload words already in the current burst
  reg [32:0]  info;

  // The word register is not yet counted in fifo_count.
  wire room = word_valid ? (fifo_count < ALMOST_FULL) : (fifo_count < FULL);

  // CHUNK
  wire [6:0]  chunk_length = final_chunk ? split_remaining[6:0] : 7'd64;
  wire [63:0] chunk        = split_data[63:0];

  // APPEND
  wire [6:0]   total    = {1'b0, fill} + chunk_length;
  wire [126:0] shifted  = {63'd0, chunk} << fill;
  wire [126:0] combined = shifted | {63'd0, window};
  wire         overflow = total[6];
  wire         spill    = total[6] && (total[5:0] != 6'd0);

  // ACTIONS
  wire begin_header = room && !frame_open && split_valid;
  wire mid_header   = room && header_pending;
  wire send_tail    = room && tail_pending && !header_pending;
  wire append       = room && frame_open && !header_pending && !tail_pending && split_valid;
  wire closes       = split_end && final_chunk;

  wire payload_emit = send_tail || (append && (overflow || closes));
  wire payload_last = send_tail || (append && closes && !spill);
  wire burst_close  = payload_emit && (payload_last || burst_index == BURST_FINAL);

  assign split_free = !split_valid || (append && final_chunk);
  assign info_pop   = begin_header;

  // HEADER
  wire [32:0] header_info = frame_open ? info : frame_info;
  wire [63:0] header_word = {8'hB5, 14'd0, BURST_FIELD, begin_header, strip_id, header_info};

  // SPLIT REGISTER
  wire split_load = record_valid && split_free;

  always @(posedge clk) begin
    if (!rst_n) begin
      split_valid <= 1'b0;
    end else begin
      split_valid <= split_load || (split_valid && !(append && final_chunk));
    end
  end

  always @(posedge clk) begin
    if (split_load) begin
      split_data      <= record;
      split_remaining <= record_length;
      final_chunk     <= (record_length <= 9'd64);
      split_begin     <= record_begin;
      split_end       <= record_end;
    end else if (append) begin
      split_data      <= {64'd0, split_data[287:64]};
      split_remaining <= split_remaining - 9'd64;
      final_chunk     <= (split_remaining <= 9'd128);
    end
  end

  // WINDOW AND FRAME STATE
  always @(posedge clk) begin
    if (!rst_n) begin
      fill           <= 6'd0;
      frame_open     <= 1'b0;
      header_pending <= 1'b0;
      tail_pending   <= 1'b0;
      burst_index    <= 4'd0;
    end else begin
      if (begin_header) begin
        fill        <= 6'd0;
        frame_open  <= 1'b1;
        burst_index <= 4'd0;
      end
      if (mid_header) begin
        header_pending <= 1'b0;
      end
      if (send_tail) begin
        fill         <= 6'd0;
        frame_open   <= 1'b0;
        tail_pending <= 1'b0;
      end
      if (append) begin
        fill <= total[5:0];
        if (closes && !spill) begin
          fill       <= 6'd0;
          frame_open <= 1'b0;
        end
        if (closes && spill) begin
          tail_pending <= 1'b1;
        end
      end
      if (payload_emit) begin
        if (burst_close) begin
          burst_index    <= 4'd0;
          header_pending <= !payload_last;
        end else begin
          burst_index <= burst_index + 4'd1;
        end
      end
    end
  end

  // Bits above fill must be zero, because the append merges by OR. The
  // window is cleared at each frame start and after each last word.
  always @(posedge clk) begin
    if (begin_header || send_tail) begin
      window <= 64'd0;
    end else if (append) begin
      if (closes && !spill) begin
        window <= 64'd0;
      end else if (overflow) begin
        window <= {1'b0, combined[126:64]};
      end else begin
        window <= combined[63:0];
      end
    end
  end

  always @(posedge clk) begin
    if (begin_header) begin
      info <= frame_info;
    end
  end

  // WORD REGISTER
  always @(posedge clk) begin
    if (!rst_n) begin
      word_valid     <= 1'b0;
      word_last      <= 1'b0;
      word_burst_end <= 1'b0;
    end else begin
      word_valid     <= begin_header || mid_header || payload_emit;
      word_last      <= payload_last;
      word_burst_end <= burst_close;
    end
  end

  always @(posedge clk) begin
    if (begin_header || mid_header) begin
      word_data <= header_word;
    end else if (send_tail) begin
      word_data <= window;
    end else if (payload_emit) begin
      word_data <= combined[63:0];
    end
  end

  always @(posedge clk) begin
    if (burst_close) begin
      word_burst_length <= {1'b0, burst_index} + 5'd2;
    end
  end

  assign active = split_valid || frame_open || word_valid;

  // CHECKS
  always @(posedge clk) begin
    if (rst_n && check_enable) begin
      begin_opens_frame: assert (!(begin_header && !split_begin));
    end
  end

endmodule
