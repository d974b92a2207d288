// One 32-bit half of the link FIFO memory with its address drivers.
module zse_link_sram (
  input  wire        clk,
  input  wire        reset_n,
  input  wire        check_enable, // reset has acted and scan is off, for the assertions
  input  wire        read_enable,
  input  wire [8:0]  read_address,
  output reg  [31:0] read_data,
  input  wire        write_enable,
  input  wire [8:0]  write_address,
  input  wire [31:0] write_data
);

  // PIN REGISTERS
  // Address registers hold the complement for the clkinv_16 pin drivers.
  reg        read_select_n;
  reg [8:0]  read_address_n;
  reg        write_select_n;
  reg [8:0]  write_address_n;
  reg [31:0] write_value;

  always @(posedge clk) begin
    if (!reset_n) begin
      read_select_n  <= 1'b1;
      write_select_n <= 1'b1;
    end else begin
      read_select_n  <= !read_enable;
      write_select_n <= !write_enable;
    end
  end

  always @(posedge clk) begin
    read_address_n  <= ~read_address;
    write_address_n <= ~write_address;
    write_value     <= write_data;
  end

  // PIN DRIVERS
  // Every write takes the whole word, so the mask pins are constant. The
  // layout gives each its own tie cell beside the pin.
  wire [8:0] addr0;
  wire [8:0] addr1;

  genvar i;
  generate
    for (i = 0; i < 9; i = i + 1) begin : g_address
      sky130_fd_sc_hd__clkinv_16 u_addr0 (.A(write_address_n[i]), .Y(addr0[i]));
      sky130_fd_sc_hd__clkinv_16 u_addr1 (.A(read_address_n[i]), .Y(addr1[i]));
    end
  endgenerate

  // MACRO
  wire [31:0] dout1;

  sky130_sram_2kbyte_1rw1r_32x512_8 u_sram (
    .clk0   (clk),
    .csb0   (write_select_n),
    .web0   (1'b0),
    .wmask0 (4'b1111),
    .addr0  (addr0),
    .din0   (write_value),
    .dout0  (),
    .clk1   (clk),
    .csb1   (read_select_n),
    .addr1  (addr1),
    .dout1  (dout1)
  );

  // CAPTURE
  always @(posedge clk) begin
    read_data <= dout1;
  end

  // ASSERTIONS
  always @(posedge clk) begin
    if (reset_n && check_enable && !read_select_n && !write_select_n) begin
      word_conflict: assert (read_address_n != write_address_n);
    end
  end

endmodule
