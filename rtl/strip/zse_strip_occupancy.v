// Frame-buffer read-ahead and write path of one strip.
`timescale 1ns / 1ps
module zse_strip_occupancy (
  input  wire        clk,
  input  wire        rst_n,
  input  wire check_enable,  // reset has reached the port and scan is off
  input  wire        pop,
  input  wire [9:0]  group,
  input  wire        first,
  output wire        word_ready,
  output reg  [15:0] previous,
  output reg         fb_rd_en,
  output reg  [8:0]  fb_rd_addr,
  input  wire [31:0] fb_rd_data,
  output reg         fb_wr_en,
  output reg  [8:0]  fb_wr_addr,
  output reg  [3:0]  fb_wr_mask,
  output wire        active
);

  // A freed slot gets its next word back after the round trip plus three
  // cycles. Eight words keep one group per cycle for a round trip of up to
  // twelve cycles, and the group number indexes them directly.
  localparam SLOTS        = 8;
  localparam READ_LATENCY = 4;

  reg [8:0]  read_address;
  reg [3:0]  reserved;             // words requested and not yet used
  reg [3:0]  present;              // words arrived and not yet used
  reg [READ_LATENCY-1:0] read_delay;   // request valid, aligned with the data path
  reg [31:0] read_data;
  reg [2:0]  arrival_slot;
  reg [31:0] ring [0:SLOTS-1];

  // REQUESTS
  wire request = (reserved != SLOTS);
  wire consume = pop && group[0];

  always @(posedge clk) begin
    if (!rst_n) begin
      read_address <= 9'd0;
      fb_rd_en     <= 1'b0;
      reserved     <= 4'd0;
    end else begin
      fb_rd_en <= request;
      if (request) begin
        read_address <= read_address + 9'd1;
      end
      reserved <= reserved + {3'd0, request} - {3'd0, consume};
    end
  end

  always @(posedge clk) begin
    if (request) begin
      fb_rd_addr <= read_address;
    end
  end

  // RETURNING DATA
  // The data reaches read_data four cycles after fb_rd_en, through the
  // address register, SRAM and capture register at the top and the input
  // register here.
  wire arrive = read_delay[READ_LATENCY-1];

  always @(posedge clk) begin
    if (!rst_n) begin
      read_delay   <= {READ_LATENCY{1'b0}};
      arrival_slot <= 3'd0;
      present      <= 4'd0;
    end else begin
      read_delay <= {read_delay[READ_LATENCY-2:0], fb_rd_en};
      if (arrive) begin
        arrival_slot <= arrival_slot + 3'd1;
      end
      present <= present + {3'd0, arrive} - {3'd0, consume};
    end
  end

  always @(posedge clk) begin
    read_data <= fb_rd_data;
  end

  always @(posedge clk) begin
    if (arrive) begin
      ring[arrival_slot] <= read_data;
    end
  end

  assign word_ready = (present != 4'd0);

  // PREVIOUS OCCUPANCY
  wire [31:0] word = ring[group[3:1]];
  wire [15:0] half = group[0] ? word[31:16] : word[15:0];

  always @(posedge clk) begin
    if (pop) begin
      previous <= first ? 16'd0 : half;
    end
  end

  // WRITE PATH
  // A word is requested before any group of its row is popped, and a write
  // follows its pop by one cycle, so a read never meets the row being
  // written. The ring stays within four rows of the pop, so the request for
  // the next frame's copy of a row comes long after this frame's write.
  always @(posedge clk) begin
    if (!rst_n) begin
      fb_wr_en <= 1'b0;
    end else begin
      fb_wr_en <= pop;
    end
  end

  always @(posedge clk) begin
    if (pop) begin
      fb_wr_addr <= group[9:1];
      fb_wr_mask <= group[0] ? 4'b1100 : 4'b0011;
    end
  end

  assign active = fb_rd_en || (read_delay != {READ_LATENCY{1'b0}}) || fb_wr_en;

  // CHECKS
  always @(posedge clk) begin
    if (rst_n && check_enable) begin
      no_same_row: assert (!(fb_rd_en && fb_wr_en && fb_rd_addr[8:1] == fb_wr_addr[8:1]));
      no_early_pop: assert (!(pop && present == 4'd0));
    end
  end

endmodule
