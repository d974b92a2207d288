// Behavioural models of the kit cells that the RTL instantiates, for the proofs.
module sky130_fd_sc_hd__dlxtn_1 (
  input  wire D,
  input  wire GATE_N,
  output reg  Q
);

  always @* begin
    if (!GATE_N)
      Q = D;
  end

endmodule

module sky130_fd_sc_hd__sdlclkp_4 (
  input  wire CLK,
  input  wire GATE,
  input  wire SCE,
  output wire GCLK
);

  reg enable;

  always @* begin
    if (!CLK)
      enable = GATE || SCE;
  end

  assign GCLK = CLK && enable;

endmodule

module sky130_fd_sc_hd__clkinv_16 (
  input  wire A,
  output wire Y
);

  assign Y = !A;

endmodule

(* blackbox *)
module sky130_sram_2kbyte_1rw1r_32x512_8 (
  input  wire        clk0,
  input  wire        csb0,
  input  wire        web0,
  input  wire [3:0]  wmask0,
  input  wire [8:0]  addr0,
  input  wire [31:0] din0,
  output wire [31:0] dout0,
  input  wire        clk1,
  input  wire        csb1,
  input  wire [8:0]  addr1,
  output wire [31:0] dout1
);
endmodule

module sky130_fd_sc_hd__mux2_1 (
  input  wire A0,
  input  wire A1,
  input  wire S,
  output wire X
);

  assign X = S ? A1 : A0;

endmodule
