// Scan shift through the eight chains of the stitched block.
`timescale 1ns / 1ps

module zse_scan_tb;

  localparam int CHAINS = 8;
  localparam real PERIOD_NS = 50.0;          // 20 MHz shift
  localparam int MAX_CYCLES = 20000;
  localparam int MIN_COMPARED = 128;          // pattern bits seen at each scan_out

  // DESIGN PORTS
  logic clk = 1'b1;
  logic rst_n = 1'b1;
  logic s_axi_aresetn = 1'b1;
  logic scan_en = 1'b1;
  logic scan_mode = 1'b1;
  logic [7:0] scan_in = '0;
  wire [7:0] scan_out;
  wire [63:0] link_data;
  wire [31:0] s_axi_rdata;
  wire [1:0] s_axi_bresp;
  wire [1:0] s_axi_rresp;
  wire [7:0] mtx_row;
  wire [1:0] mtx_group;
  wire mtx_read;
  wire link_valid;
  wire link_last;
  wire s_axi_aclk;
  wire s_axi_awready;
  wire s_axi_wready;
  wire s_axi_bvalid;
  wire s_axi_arready;
  wire s_axi_rvalid;

  zse_top dut (
    .clk(clk),
    .rst_n(rst_n),
    .s_axi_aresetn(s_axi_aresetn),
    .mtx_hit(64'd0),
    .mtx_count(768'd0),
    .mtx_valid(4'd0),
    .mtx_read(mtx_read),
    .mtx_row(mtx_row),
    .mtx_group(mtx_group),
    .frame_trigger(1'b0),
    .link_data(link_data),
    .link_valid(link_valid),
    .link_last(link_last),
    .link_ready(1'b0),
    .s_axi_aclk(s_axi_aclk),
    .s_axi_awaddr(12'd0),
    .s_axi_awprot(3'd0),
    .s_axi_awvalid(1'b0),
    .s_axi_awready(s_axi_awready),
    .s_axi_wdata(32'd0),
    .s_axi_wstrb(4'd0),
    .s_axi_wvalid(1'b0),
    .s_axi_wready(s_axi_wready),
    .s_axi_bresp(s_axi_bresp),
    .s_axi_bvalid(s_axi_bvalid),
    .s_axi_bready(1'b0),
    .s_axi_araddr(12'd0),
    .s_axi_arprot(3'd0),
    .s_axi_arvalid(1'b0),
    .s_axi_arready(s_axi_arready),
    .s_axi_rdata(s_axi_rdata),
    .s_axi_rresp(s_axi_rresp),
    .s_axi_rvalid(s_axi_rvalid),
    .s_axi_rready(1'b0),
    .scan_en(scan_en),
    .scan_mode(scan_mode),
    .scan_in(scan_in),
    .scan_out(scan_out)
  );

  // PATTERN AND CAPTURE
  // Bit c of a chain's pattern is driven after the falling edge of cycle c
  // and taken by the first flop at the next rising edge. The last segment
  // ends in a lock-up latch that opens on the falling edge, so scan_out is
  // sampled late in the low phase, and sample c + L holds bit c for a chain
  // of L flops.
  logic driven [CHAINS][MAX_CYCLES];
  logic sampled [CHAINS][MAX_CYCLES];
  int expected [CHAINS];
  int cycles;
  int total_flops;
  int errors = 0;

  // The clock starts high, so that each cycle opens with its falling edge
  always #(PERIOD_NS / 2) clk = ~clk;

  function automatic logic [31:0] next_state(logic [31:0] state);
    return {state[30:0], state[31] ^ state[21] ^ state[1] ^ state[0]};
  endfunction

  // Earliest delay at which every later sample repeats the pattern, or -1.
  function automatic int measured_length(int chain);
    for (int delay = 0; delay + MIN_COMPARED <= cycles; delay++) begin
      bit match = 1'b1;
      for (int sample = delay; sample < cycles && match; sample++)
        if (sampled[chain][sample] !== driven[chain][sample - delay]) match = 1'b0;
      if (match) return delay;
    end
    return -1;
  endfunction

  initial begin
    logic [31:0] state [CHAINS];
    int longest = 0;
    int sum = 0;

    for (int chain = 0; chain < CHAINS; chain++) begin
      if (!$value$plusargs($sformatf("length%0d=%%d", chain), expected[chain])) begin
        $display("ERROR: no +length%0d given", chain);
        $fatal(1, "missing chain length");
      end
      if (expected[chain] > longest) longest = expected[chain];
      state[chain] = 32'h1234_5678 ^ (32'h9E37_79B9 * (chain + 1));
    end
    if (!$value$plusargs("flops=%d", total_flops)) begin
      $display("ERROR: no +flops given");
      $fatal(1, "missing flop count");
    end
    cycles = longest + 2 * MIN_COMPARED;
    if (cycles > MAX_CYCLES) begin
      $display("ERROR: chains of %0d flops are longer than the bench holds", longest);
      $fatal(1, "chain too long");
    end

    // SHIFT
    for (int cycle = 0; cycle < cycles; cycle++) begin
      #(PERIOD_NS / 2 + 1.0);
      for (int chain = 0; chain < CHAINS; chain++) begin
        state[chain] = next_state(state[chain]);
        driven[chain][cycle] = state[chain][0];
        scan_in[chain] = state[chain][0];
      end
      #(PERIOD_NS / 2 - 6.0);
      for (int chain = 0; chain < CHAINS; chain++) sampled[chain][cycle] = scan_out[chain];
      #5.0;
    end

    // CHECK
    for (int chain = 0; chain < CHAINS; chain++) begin
      int length;
      int wrong;
      length = measured_length(chain);
      wrong = 0;
      for (int sample = expected[chain]; sample < cycles; sample++)
        if (sampled[chain][sample] !== driven[chain][sample - expected[chain]]) wrong++;
      $display("FIGURE scan_chain%0d_flops %0d", chain, length);
      if (length != expected[chain] || wrong != 0) begin
        $display("ERROR: chain %0d: pattern arrives after %0d cycles, %0d flops stitched, %0d of %0d bits wrong",
                 chain, length, expected[chain], wrong, cycles - expected[chain]);
        errors++;
      end
      sum += expected[chain];
    end
    if (sum != total_flops) begin
      $display("ERROR: the chains hold %0d flops, the netlists %0d", sum, total_flops);
      errors++;
    end
    $display("%0d cycles shifted, %0d flops on the chains", cycles, sum);
    if (errors == 0) begin
      $display("PASS");
      $finish;
    end
    $display("FAIL");
    $fatal(1, "scan shift failed");
  end

endmodule
