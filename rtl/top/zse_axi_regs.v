// AXI4-Lite slave and control registers on the half-rate clock.
module zse_axi_regs (
  input  wire        clk_axi,
  input  wire        s_axi_aresetn,
  input  wire        scan_mode,

  // AXI4-Lite
  input  wire [11:0] s_axi_awaddr,
  input  wire        s_axi_awvalid,
  output wire        s_axi_awready,
  input  wire [31:0] s_axi_wdata,
  input  wire [3:0]  s_axi_wstrb,
  input  wire        s_axi_wvalid,
  output wire        s_axi_wready,
  output reg  [1:0]  s_axi_bresp,
  output wire        s_axi_bvalid,
  input  wire        s_axi_bready,
  input  wire [11:0] s_axi_araddr,
  input  wire        s_axi_arvalid,
  output wire        s_axi_arready,
  output reg  [31:0] s_axi_rdata,
  output reg  [1:0]  s_axi_rresp,
  output wire        s_axi_rvalid,
  input  wire        s_axi_rready,

  // Core side, clk registers read directly
  input  wire [4:0]  status,
  input  wire [15:0] frames_started,
  input  wire [15:0] frames_sent,
  input  wire [15:0] triggers_dropped,
  output wire        regs_reset_n,
  output reg         trigger_enable,
  output reg         continuous,
  output reg  [15:0] tag,
  output reg         trigger_toggle,
  output reg         clear_toggle
);

  localparam ADDR_ID        = 12'h000;
  localparam ADDR_CTRL      = 12'h004;
  localparam ADDR_COMMAND   = 12'h008;
  localparam ADDR_TAG       = 12'h00C;
  localparam ADDR_STATUS    = 12'h010;
  localparam ADDR_STARTED   = 12'h014;
  localparam ADDR_SENT      = 12'h018;
  localparam ADDR_DROPPED   = 12'h01C;
  localparam ADDR_SCRATCH   = 12'h020;
  localparam BLOCK_ID       = 32'h5A5E0001;
  localparam RESP_OKAY      = 2'b00;
  localparam RESP_SLVERR    = 2'b10;

  // RESET
  // A third stage makes the port wait three AXI cycles after release. The
  // handshake outputs are masked by the second stage, so they drop at once.
  wire axi_sync_n;
  reg  axi_release;

  zse_reset_sync u_axi_sync (
    .clk          (clk_axi),
    .reset_n      (s_axi_aresetn),
    .scan_mode    (scan_mode),
    .sync_reset_n (axi_sync_n)
  );

  always @(posedge clk_axi) begin
    axi_release <= axi_sync_n;
  end

  assign regs_reset_n = scan_mode ? s_axi_aresetn : axi_release;

  reg [31:0] scratch;

  // ADDRESS DECODE
  function mapped;
    input [11:0] address;
    begin
      case (address)
        ADDR_ID, ADDR_CTRL, ADDR_COMMAND, ADDR_TAG, ADDR_STATUS,
        ADDR_STARTED, ADDR_SENT, ADDR_DROPPED, ADDR_SCRATCH:
          mapped = 1'b1;
        default:
          mapped = 1'b0;
      endcase
    end
  endfunction

  // WRITE CHANNEL
  reg write_ready;
  reg write_response;

  wire write_accept = write_ready && s_axi_awvalid && s_axi_wvalid;

  always @(posedge clk_axi) begin
    if (!regs_reset_n) begin
      write_ready    <= 1'b0;
      write_response <= 1'b0;
      s_axi_bresp    <= RESP_OKAY;
    end else begin
      if (write_accept)
        write_ready <= 1'b0;
      else if (s_axi_awvalid && s_axi_wvalid && !write_response)
        write_ready <= 1'b1;

      if (write_accept) begin
        write_response <= 1'b1;
        s_axi_bresp    <= mapped(s_axi_awaddr) ? RESP_OKAY : RESP_SLVERR;
      end else if (s_axi_bready) begin
        write_response <= 1'b0;
      end
    end
  end

  assign s_axi_awready = write_ready && axi_sync_n;
  assign s_axi_wready  = write_ready && axi_sync_n;
  assign s_axi_bvalid  = write_response && axi_sync_n;

  // READ CHANNEL
  reg read_ready;
  reg read_response;

  wire read_accept = read_ready && s_axi_arvalid;

  reg [31:0] read_value;

  always @(*) begin
    case (s_axi_araddr)
      ADDR_ID:      read_value = BLOCK_ID;
      ADDR_CTRL:    read_value = {30'd0, continuous, trigger_enable};
      ADDR_TAG:     read_value = {16'd0, tag};
      ADDR_STATUS:  read_value = {27'd0, status};
      ADDR_STARTED: read_value = {16'd0, frames_started};
      ADDR_SENT:    read_value = {16'd0, frames_sent};
      ADDR_DROPPED: read_value = {16'd0, triggers_dropped};
      ADDR_SCRATCH: read_value = scratch;
      default:      read_value = 32'd0;
    endcase
  end

  always @(posedge clk_axi) begin
    if (!regs_reset_n) begin
      read_ready    <= 1'b0;
      read_response <= 1'b0;
      s_axi_rresp   <= RESP_OKAY;
    end else begin
      if (read_accept)
        read_ready <= 1'b0;
      else if (s_axi_arvalid && !read_response)
        read_ready <= 1'b1;

      if (read_accept) begin
        read_response <= 1'b1;
        s_axi_rresp   <= mapped(s_axi_araddr) ? RESP_OKAY : RESP_SLVERR;
      end else if (s_axi_rready) begin
        read_response <= 1'b0;
      end
    end
  end

  always @(posedge clk_axi) begin
    if (read_accept)
      s_axi_rdata <= read_value;
  end

  assign s_axi_arready = read_ready && axi_sync_n;
  assign s_axi_rvalid  = read_response && axi_sync_n;

  // REGISTERS
  wire write_ctrl    = write_accept && (s_axi_awaddr == ADDR_CTRL);
  wire write_command = write_accept && (s_axi_awaddr == ADDR_COMMAND);
  wire write_tag     = write_accept && (s_axi_awaddr == ADDR_TAG);
  wire write_scratch = write_accept && (s_axi_awaddr == ADDR_SCRATCH);

  always @(posedge clk_axi) begin
    if (!regs_reset_n) begin
      trigger_enable <= 1'b1;
      continuous     <= 1'b0;
      tag            <= 16'd0;
      scratch        <= 32'd0;
      trigger_toggle <= 1'b0;
      clear_toggle   <= 1'b0;
    end else begin
      if (write_ctrl && s_axi_wstrb[0]) begin
        trigger_enable <= s_axi_wdata[0];
        continuous     <= s_axi_wdata[1];
      end

      if (write_command && s_axi_wstrb[0]) begin
        trigger_toggle <= trigger_toggle ^ s_axi_wdata[0];
        clear_toggle   <= clear_toggle ^ s_axi_wdata[1];
      end

      if (write_tag && s_axi_wstrb[0])
        tag[7:0] <= s_axi_wdata[7:0];
      if (write_tag && s_axi_wstrb[1])
        tag[15:8] <= s_axi_wdata[15:8];

      if (write_scratch && s_axi_wstrb[0])
        scratch[7:0] <= s_axi_wdata[7:0];
      if (write_scratch && s_axi_wstrb[1])
        scratch[15:8] <= s_axi_wdata[15:8];
      if (write_scratch && s_axi_wstrb[2])
        scratch[23:16] <= s_axi_wdata[23:16];
      if (write_scratch && s_axi_wstrb[3])
        scratch[31:24] <= s_axi_wdata[31:24];
    end
  end

endmodule
