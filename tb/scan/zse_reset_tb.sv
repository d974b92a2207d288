// Four-state power-on reset of the block, then one empty frame.
`timescale 1ns / 1ps

module zse_reset_tb;

  localparam real PERIOD_NS = 13.333;
  localparam int ACT_EDGES = 4;               // clk edges for the synchronous resets to reach the gated branches
  localparam int AXI_RELEASE = 20;            // clk edges from power-on
  localparam int CORE_RELEASE = 40;
  localparam int TRIGGER_EDGE = 80;
  localparam int MATRIX_LATENCY = 2;
  localparam int RUN_EDGES = 1600;
  localparam int OUTPUTS = 9;

  // DESIGN PORTS
  // Every input is unknown until the resets are asserted.
  logic clk = 1'b0;
  logic rst_n;
  logic s_axi_aresetn;
  logic [63:0] mtx_hit;
  logic [767:0] mtx_count;
  logic [3:0] mtx_valid;
  logic frame_trigger;
  logic link_ready;
  logic [11:0] s_axi_awaddr;
  logic [2:0] s_axi_awprot;
  logic s_axi_awvalid;
  logic [31:0] s_axi_wdata;
  logic [3:0] s_axi_wstrb;
  logic s_axi_wvalid;
  logic s_axi_bready;
  logic [11:0] s_axi_araddr;
  logic [2:0] s_axi_arprot;
  logic s_axi_arvalid;
  logic s_axi_rready;
  logic scan_en;
  logic scan_mode;
  logic [7:0] scan_in;
  wire mtx_read;
  wire [7:0] mtx_row;
  wire [1:0] mtx_group;
  wire [63:0] link_data;
  wire link_valid;
  wire link_last;
  wire s_axi_aclk;
  wire s_axi_awready;
  wire s_axi_wready;
  wire [1:0] s_axi_bresp;
  wire s_axi_bvalid;
  wire s_axi_arready;
  wire [31:0] s_axi_rdata;
  wire [1:0] s_axi_rresp;
  wire s_axi_rvalid;
  wire [7:0] scan_out;

  zse_top dut (
    .clk(clk),
    .rst_n(rst_n),
    .s_axi_aresetn(s_axi_aresetn),
    .mtx_hit(mtx_hit),
    .mtx_count(mtx_count),
    .mtx_valid(mtx_valid),
    .mtx_read(mtx_read),
    .mtx_row(mtx_row),
    .mtx_group(mtx_group),
    .frame_trigger(frame_trigger),
    .link_data(link_data),
    .link_valid(link_valid),
    .link_last(link_last),
    .link_ready(link_ready),
    .s_axi_aclk(s_axi_aclk),
    .s_axi_awaddr(s_axi_awaddr),
    .s_axi_awprot(s_axi_awprot),
    .s_axi_awvalid(s_axi_awvalid),
    .s_axi_awready(s_axi_awready),
    .s_axi_wdata(s_axi_wdata),
    .s_axi_wstrb(s_axi_wstrb),
    .s_axi_wvalid(s_axi_wvalid),
    .s_axi_wready(s_axi_wready),
    .s_axi_bresp(s_axi_bresp),
    .s_axi_bvalid(s_axi_bvalid),
    .s_axi_bready(s_axi_bready),
    .s_axi_araddr(s_axi_araddr),
    .s_axi_arprot(s_axi_arprot),
    .s_axi_arvalid(s_axi_arvalid),
    .s_axi_arready(s_axi_arready),
    .s_axi_rdata(s_axi_rdata),
    .s_axi_rresp(s_axi_rresp),
    .s_axi_rvalid(s_axi_rvalid),
    .s_axi_rready(s_axi_rready),
    .scan_en(scan_en),
    .scan_mode(scan_mode),
    .scan_in(scan_in),
    .scan_out(scan_out)
  );

  // CONTROL OUTPUTS
  wire [OUTPUTS-1:0] controls = {s_axi_aclk, s_axi_rvalid, s_axi_arready, s_axi_bvalid, s_axi_wready,
                                 s_axi_awready, mtx_read, link_last, link_valid};
  string names [OUTPUTS] = '{"link_valid", "link_last", "mtx_read", "s_axi_awready", "s_axi_wready",
                             "s_axi_bvalid", "s_axi_arready", "s_axi_rvalid", "s_axi_aclk"};
  int first_known [OUTPUTS];
  int edges = 0;
  int asserted_edge = -1;
  bit checking = 1'b0;
  int unknown = 0;
  int errors = 0;
  int requests = 0;
  int beats = 0;
  int words = 0;
  int trailers = 0;

  always #(PERIOD_NS / 2) clk = ~clk;

  always @(posedge clk) begin
    edges <= edges + 1;
    if (asserted_edge >= 0 && edges + 1 == asserted_edge + ACT_EDGES) checking <= 1'b1;
  end

  // Any unknown control output from the moment the resets have acted, at
  // whatever time it shows, is an error.
  always @(controls or checking) begin
    if (checking && $isunknown(controls))
      for (int bit_index = 0; bit_index < OUTPUTS; bit_index++)
        if ($isunknown(controls[bit_index])) begin
          unknown++;
          if (unknown <= 20)
            $display("ERROR at %0.1f ns, edge %0d: %s is %b", $realtime, edges, names[bit_index],
                     controls[bit_index]);
        end
  end

  always @(negedge clk)
    for (int bit_index = 0; bit_index < OUTPUTS; bit_index++)
      if (first_known[bit_index] < 0 && !$isunknown(controls[bit_index])) first_known[bit_index] = edges;

  // MATRIX AND LINK
  // Every request gets an empty beat on all strips a fixed time later, and
  // the link takes every word.
  logic [MATRIX_LATENCY-1:0] pending = '0;

  always @(posedge clk) begin
    if (rst_n === 1'b1 || rst_n === 1'b0) begin
      pending <= {pending[MATRIX_LATENCY-2:0], mtx_read === 1'b1};
      mtx_valid <= {4{pending[MATRIX_LATENCY-1]}};
      if (mtx_read === 1'b1) requests++;
      if (pending[MATRIX_LATENCY-1]) beats++;
      if (link_valid === 1'b1 && link_ready === 1'b1) begin
        words++;
        if (link_last === 1'b1) trailers++;
      end
    end
  end

  // RUN
  task automatic wait_edges(int count);
    repeat (count) @(posedge clk);
  endtask

  initial begin
    for (int bit_index = 0; bit_index < OUTPUTS; bit_index++) first_known[bit_index] = -1;

    // Power-on: both resets asserted, every other input quiet
    #1.0;
    rst_n = 1'b0;
    s_axi_aresetn = 1'b0;
    mtx_hit = '0;
    mtx_count = '0;
    frame_trigger = 1'b0;
    link_ready = 1'b1;
    s_axi_awaddr = '0;
    s_axi_awprot = '0;
    s_axi_awvalid = 1'b0;
    s_axi_wdata = '0;
    s_axi_wstrb = '0;
    s_axi_wvalid = 1'b0;
    s_axi_bready = 1'b1;
    s_axi_araddr = '0;
    s_axi_arprot = '0;
    s_axi_arvalid = 1'b0;
    s_axi_rready = 1'b1;
    scan_en = 1'b0;
    scan_mode = 1'b0;
    scan_in = '0;
    asserted_edge = edges;

    // Release, AXI first
    wait_edges(AXI_RELEASE);
    #1.0 s_axi_aresetn = 1'b1;
    wait_edges(CORE_RELEASE - AXI_RELEASE);
    #1.0 rst_n = 1'b1;

    // One frame by the trigger pin
    wait_edges(TRIGGER_EDGE - CORE_RELEASE);
    #1.0 frame_trigger = 1'b1;
    wait_edges(4);
    #1.0 frame_trigger = 1'b0;
    wait_edges(RUN_EDGES - TRIGGER_EDGE - 4);

    // REPORT
    for (int bit_index = 0; bit_index < OUTPUTS; bit_index++) begin
      $display("FIGURE first_known_edge_%s %0d", names[bit_index], first_known[bit_index]);
      if (first_known[bit_index] < 0) begin
        $display("ERROR: %s is never known", names[bit_index]);
        errors++;
      end
    end
    $display("resets asserted before edge %0d, checked from edge %0d", asserted_edge + 1, asserted_edge + ACT_EDGES);
    $display("%0d requests, %0d beats, %0d link words, %0d trailers", requests, beats, words, trailers);
    if (requests != 1024 || trailers != 1) begin
      $display("ERROR: the frame did not run through, so the outputs were not seen at work");
      errors++;
    end
    $display("FIGURE unknown_control_outputs %0d", unknown);
    if (unknown == 0 && errors == 0) begin
      $display("PASS");
      $finish;
    end
    $display("FAIL");
    $fatal(1, "unknown outputs after reset");
  end

endmodule
