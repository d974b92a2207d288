// Link FIFO in two SRAMs with a read-ahead buffer and the link registers.
module zse_link_fifo (
  input  wire        clk,
  input  wire        reset_n,
  input  wire        check_enable, // reset has acted and scan is off, for the assertions

  // Framed words
  input  wire        word_valid,
  input  wire [63:0] word_data,
  input  wire        word_last,
  output wire        word_read,
  output reg  [2:0]  trailer_count,

  // Link
  input  wire        link_ready,
  output reg         link_valid,
  output reg  [63:0] link_data,
  output reg         link_last,
  output reg  [15:0] frames_sent,
  output wire        busy
);

  localparam BUFFER_DEPTH = 3'd5;
  localparam BUFFER_LAST  = 3'd4;

  // POINTERS
  reg [9:0] write_pointer;
  reg [9:0] read_pointer;

  wire fifo_empty = write_pointer == read_pointer;

  always @(posedge clk) begin
    if (!reset_n)
      write_pointer <= 10'd0;
    else if (word_valid)
      write_pointer <= write_pointer + 10'd1;
  end

  // TRAILER ADDRESSES
  // The SRAM word has no room for the trailer flag, so the address of each
  // trailer in the FIFO is kept here. The merger holds a frame back while
  // this queue is nearly full.
  reg [8:0] trailer_address [0:3];
  reg [1:0] trailer_write_index;
  reg [1:0] trailer_read_index;

  wire trailer_push = word_valid && word_last;

  always @(posedge clk) begin
    if (trailer_push)
      trailer_address[trailer_write_index] <= write_pointer[8:0];
  end

  // READ ISSUE
  // Reads are issued against the count of words already taken from the
  // SRAM and not yet moved into the link register, never against link_ready.
  reg [2:0] ahead_count;

  wire issue       = !fifo_empty && (ahead_count < BUFFER_DEPTH);
  wire issue_last  = (trailer_count != 3'd0) && (read_pointer[8:0] == trailer_address[trailer_read_index]);
  wire trailer_pop = issue && issue_last;

  always @(posedge clk) begin
    if (!reset_n) begin
      read_pointer        <= 10'd0;
      trailer_write_index <= 2'd0;
      trailer_read_index  <= 2'd0;
      trailer_count       <= 3'd0;
    end else begin
      if (issue)
        read_pointer <= read_pointer + 10'd1;
      if (trailer_push)
        trailer_write_index <= trailer_write_index + 2'd1;
      if (trailer_pop)
        trailer_read_index <= trailer_read_index + 2'd1;
      trailer_count <= trailer_count + {2'd0, trailer_push} - {2'd0, trailer_pop};
    end
  end

  assign word_read = issue;

  // MEMORIES
  wire [63:0] read_data;

  zse_link_sram u_link_sram0 (
    .clk           (clk),
    .reset_n       (reset_n),
    .check_enable  (check_enable),
    .read_enable   (issue),
    .read_address  (read_pointer[8:0]),
    .read_data     (read_data[31:0]),
    .write_enable  (word_valid),
    .write_address (write_pointer[8:0]),
    .write_data    (word_data[31:0])
  );

  zse_link_sram u_link_sram1 (
    .clk           (clk),
    .reset_n       (reset_n),
    .check_enable  (check_enable),
    .read_enable   (issue),
    .read_address  (read_pointer[8:0]),
    .read_data     (read_data[63:32]),
    .write_enable  (word_valid),
    .write_address (write_pointer[8:0]),
    .write_data    (word_data[63:32])
  );

  // READ PIPELINE
  // Stage 0 is the address register, stage 1 the macro's own latch and
  // stage 2 the capture register.
  reg [2:0] read_valid;
  reg [2:0] read_last;

  always @(posedge clk) begin
    if (!reset_n) begin
      read_valid <= 3'd0;
      read_last  <= 3'd0;
    end else begin
      read_valid <= {read_valid[1:0], issue};
      read_last  <= {read_last[1:0], issue && issue_last};
    end
  end

  // READ-AHEAD BUFFER
  // Five entries cover the loop from a pop through the issue, the macro and
  // the capture register back into the buffer, so the link can take a word
  // on every cycle.
  reg [64:0] buffer [0:BUFFER_DEPTH-1];
  reg [2:0]  buffer_write_index;
  reg [2:0]  buffer_read_index;
  reg [2:0]  buffer_count;

  wire buffer_push = read_valid[2];
  wire load_link   = !link_valid || link_ready;
  wire buffer_pop  = load_link && (buffer_count != 3'd0);

  always @(posedge clk) begin
    if (buffer_push)
      buffer[buffer_write_index] <= {read_last[2], read_data};
  end

  always @(posedge clk) begin
    if (!reset_n) begin
      buffer_write_index <= 3'd0;
      buffer_read_index  <= 3'd0;
      buffer_count       <= 3'd0;
      ahead_count        <= 3'd0;
    end else begin
      if (buffer_push)
        buffer_write_index <= (buffer_write_index == BUFFER_LAST) ? 3'd0 : buffer_write_index + 3'd1;
      if (buffer_pop)
        buffer_read_index <= (buffer_read_index == BUFFER_LAST) ? 3'd0 : buffer_read_index + 3'd1;
      buffer_count <= buffer_count + {2'd0, buffer_push} - {2'd0, buffer_pop};
      ahead_count  <= ahead_count + {2'd0, issue} - {2'd0, buffer_pop};
    end
  end

  // LINK REGISTERS
  wire [64:0] buffer_head = buffer[buffer_read_index];

  always @(posedge clk) begin
    if (buffer_pop)
      link_data <= buffer_head[63:0];
  end

  always @(posedge clk) begin
    if (!reset_n) begin
      link_valid <= 1'b0;
      link_last  <= 1'b0;
    end else if (load_link) begin
      link_valid <= buffer_count != 3'd0;
      link_last  <= buffer_head[64] && (buffer_count != 3'd0);
    end
  end

  always @(posedge clk) begin
    if (!reset_n)
      frames_sent <= 16'd0;
    else if (link_valid && link_ready && link_last)
      frames_sent <= frames_sent + 16'd1;
  end

  assign busy = !fifo_empty || (|read_valid) || (buffer_count != 3'd0) || link_valid;

  // ASSERTIONS
  always @(posedge clk) begin
    if (reset_n && check_enable) begin
      fifo_overflow: assert (!(word_valid && ((write_pointer - read_pointer) == 10'd512)));
      trailer_overflow: assert (!(trailer_push && (trailer_count == 3'd4)));
      buffer_overflow: assert (!(buffer_push && !buffer_pop && (buffer_count == BUFFER_DEPTH)));
    end
  end

endmodule
