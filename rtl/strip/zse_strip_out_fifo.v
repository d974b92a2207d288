// Output FIFO, burst announcements and granted burst output.
`timescale 1ns / 1ps
module zse_strip_out_fifo #(
  parameter DEPTH = 24
) (
  input  wire        clk,
  input  wire        rst_n,
  input  wire check_enable,  // reset has reached the port and scan is off
  input  wire        write,
  input  wire [63:0] write_data,
  input  wire        write_last,
  input  wire        write_burst_end,
  input  wire [4:0]  write_burst_length,
  output reg  [4:0]  count,
  input  wire        out_grant,
  output reg  [63:0] out_data,
  output reg         out_valid,
  output reg         out_last,
  output reg         out_burst_done,
  output reg  [4:0]  out_burst_len,
  output wire        active
);

  localparam [4:0] LAST_ENTRY = DEPTH - 1;

  reg [65:0] store [0:DEPTH-1];     // {burst end, last, data}
  reg [4:0]  write_pointer;
  reg [4:0]  read_pointer;
  reg        grant;
  reg [4:0]  grants_waiting;
  reg        sending;

  // GRANTED BURSTS
  // Every word of a burst is in the FIFO before the burst is announced, so
  // a granted burst leaves on consecutive cycles.
  wire [65:0] head      = store[read_pointer];
  wire        any_grant = grant || (grants_waiting != 5'd0);
  wire        start     = !sending && any_grant;
  wire        pop       = sending || start;

  always @(posedge clk) begin
    if (!rst_n) begin
      grant          <= 1'b0;
      grants_waiting <= 5'd0;
      sending        <= 1'b0;
    end else begin
      grant          <= out_grant;
      grants_waiting <= grants_waiting + {4'd0, grant} - {4'd0, start};
      if (pop) begin
        sending <= !head[65];
      end
    end
  end

  // STORE
  // Each entry decodes its own write, so that a pointer past the last entry
  // writes nothing in the netlist either, as the array write does here.
  genvar entry;
  generate
    for (entry = 0; entry < DEPTH; entry = entry + 1) begin : g_store
      always @(posedge clk) begin
        if (write && (write_pointer == entry)) begin
          store[entry] <= {write_burst_end, write_last, write_data};
        end
      end
    end
  endgenerate

  always @(posedge clk) begin
    if (!rst_n) begin
      write_pointer <= 5'd0;
      read_pointer  <= 5'd0;
      count         <= 5'd0;
    end else begin
      if (write) begin
        write_pointer <= (write_pointer == LAST_ENTRY) ? 5'd0 : write_pointer + 5'd1;
      end
      if (pop) begin
        read_pointer <= (read_pointer == LAST_ENTRY) ? 5'd0 : read_pointer + 5'd1;
      end
      count <= count + {4'd0, write} - {4'd0, pop};
    end
  end

  // OUTPUT REGISTER
  always @(posedge clk) begin
    if (!rst_n) begin
      out_valid <= 1'b0;
      out_last  <= 1'b0;
    end else begin
      out_valid <= pop;
      out_last  <= pop && head[64];
    end
  end

  always @(posedge clk) begin
    if (pop) begin
      out_data <= head[63:0];
    end
  end

  // BURST ANNOUNCEMENT
  always @(posedge clk) begin
    if (!rst_n) begin
      out_burst_done <= 1'b0;
    end else begin
      out_burst_done <= write && write_burst_end;
    end
  end

  always @(posedge clk) begin
    if (write && write_burst_end) begin
      out_burst_len <= write_burst_length;
    end
  end

  assign active = (count != 5'd0) || any_grant || sending || out_valid;

  // CHECKS
  always @(posedge clk) begin
    if (rst_n && check_enable) begin
      no_overflow: assert (!(write && !pop && count == DEPTH));
      no_underflow: assert (!(pop && count == 5'd0));
    end
  end

endmodule
