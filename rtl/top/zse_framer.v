// Frame header and trailer insertion with the frame CRC-32.
module zse_framer (
  input  wire        clk,
  input  wire        reset_n,
  input  wire        check_enable, // reset has acted and scan is off, for the assertions
  input  wire        merged_valid,
  input  wire [63:0] merged_data,
  input  wire        merged_last,
  output reg         word_valid,
  output reg  [63:0] word_data,
  output reg         word_last,
  output wire        trailer_sent,
  output wire        busy
);

  localparam [23:0] SYNC_PATTERN   = 24'hC35A96;
  localparam [7:0]  TRAILER_MARKER = 8'hE7;
  localparam [7:0]  BURST_MARKER   = 8'hB5;
  localparam [31:0] CRC_INIT       = 32'hFFFFFFFF;

  // CRC-32, reflected, one 64-bit word least significant bit first
  function [31:0] crc_update;
    input [31:0] crc;
    input [63:0] data;
    integer i;
    reg [31:0] value;
    begin
      value = crc;
      for (i = 0; i < 64; i = i + 1)
        value = (value >> 1) ^ ((value[0] ^ data[i]) ? 32'hEDB88320 : 32'h00000000);
      crc_update = value;
    end
  endfunction

  // LAST WORD COUNT
  reg [1:0] last_count;

  wire final_word = merged_valid && merged_last && (last_count == 2'd3);

  always @(posedge clk) begin
    if (!reset_n)
      last_count <= 2'd0;
    else if (merged_valid && merged_last)
      last_count <= last_count + 2'd1;
  end

  // HOLD STAGE
  // Every word waits here one cycle, which frees an output slot for the frame
  // header. The header is taken from the first burst header while that word
  // is still in front of this stage.
  reg        hold_valid;
  reg [63:0] hold_data;
  reg        hold_final;

  always @(posedge clk) begin
    hold_data <= merged_data;
  end

  always @(posedge clk) begin
    if (!reset_n) begin
      hold_valid <= 1'b0;
      hold_final <= 1'b0;
    end else begin
      hold_valid <= merged_valid;
      hold_final <= final_word;
    end
  end

  // OUTPUT STAGE
  reg        frame_open;
  reg        word_header;
  reg        word_final;
  reg        trailer_next;
  reg [31:0] crc;
  reg [15:0] word_count;

  wire        insert_header = merged_valid && !frame_open;
  wire [63:0] header        = {SYNC_PATTERN, 7'd0, merged_data[32:0]};
  wire [63:0] trailer       = {TRAILER_MARKER, 8'd0, word_count, ~crc};

  always @(posedge clk) begin
    if (insert_header)
      word_data <= header;
    else if (trailer_next)
      word_data <= trailer;
    else
      word_data <= hold_data;
  end

  always @(posedge clk) begin
    if (!reset_n) begin
      frame_open   <= 1'b0;
      word_valid   <= 1'b0;
      word_last    <= 1'b0;
      word_header  <= 1'b0;
      word_final   <= 1'b0;
      trailer_next <= 1'b0;
    end else begin
      if (insert_header)
        frame_open <= 1'b1;
      else if (trailer_next)
        frame_open <= 1'b0;

      word_valid   <= insert_header || trailer_next || hold_valid;
      word_last    <= trailer_next && !insert_header;
      word_header  <= insert_header;
      word_final   <= hold_final && !insert_header && !trailer_next;
      trailer_next <= word_valid && word_final;
    end
  end

  // CRC AND WORD COUNT
  // Both run on the output register, so the trailer takes them one cycle
  // after the final word without a CRC stage in front of its mux.
  always @(posedge clk) begin
    if (word_valid && !word_last) begin
      crc        <= crc_update(word_header ? CRC_INIT : crc, word_data);
      word_count <= word_header ? 16'd1 : word_count + 16'd1;
    end
  end

  assign trailer_sent = word_valid && word_last;
  assign busy         = frame_open || hold_valid || word_valid || trailer_next;

  // ASSERTIONS
  always @(posedge clk) begin
    if (reset_n && check_enable) begin
      header_slot: assert (!(insert_header && (hold_valid || trailer_next)));
      trailer_slot: assert (!(trailer_next && hold_valid));
      burst_header_first: assert (!insert_header || (merged_data[63:56] == BURST_MARKER));
    end
  end

endmodule
