// Matrix sequencer with triggers, strip credits and the clock-gate control.
module zse_sequencer (
  input  wire        clk,
  input  wire        core_reset_n,
  input  wire        core_sync_n,
  input  wire        check_enable,     // reset has acted and scan is off, for the assertions
  input  wire        axi_reset_n,
  input  wire        axi_regs_reset_n,

  // Triggers and configuration
  input  wire        frame_trigger,
  input  wire        trigger_enable,
  input  wire        continuous,
  input  wire [15:0] tag,
  input  wire        trigger_toggle,
  input  wire        clear_toggle,

  // Matrix requests
  output wire        mtx_read,
  output reg  [7:0]  mtx_row,
  output reg  [1:0]  mtx_group,

  // Strips
  input  wire [3:0]  credit_return,
  input  wire [3:0]  strip_busy,
  output reg         frame_start,
  output reg  [15:0] frame_number,
  output reg  [15:0] frame_tag,
  output reg         frame_first,

  // Clock gates
  input  wire        datapath_busy,
  output reg         gate_open,

  // Status
  output reg         frame_running,
  output reg         busy,
  output reg         trigger_pending,
  output reg         first_pending,
  output reg  [15:0] frames_started,
  output reg  [15:0] triggers_dropped
);

  localparam CREDITS   = 4'd11;
  localparam IDLE_WAIT = 4'd8;

  // TRIGGER PIN
  reg trigger_sample;
  reg trigger_previous;

  always @(posedge clk) begin
    trigger_sample   <= frame_trigger;
    trigger_previous <= trigger_sample;
  end

  wire pin_trigger = trigger_sample && !trigger_previous && trigger_enable;

  // COMMAND CROSSING
  // The toggles are clk_axi registers, so they are read here directly. The
  // copy follows them while either side is in reset, which drops commands
  // written during a core reset and the toggle clear of an AXI reset.
  reg trigger_seen;
  reg clear_seen;

  always @(posedge clk) begin
    trigger_seen <= trigger_toggle;
    clear_seen   <= clear_toggle;
  end

  wire command_valid   = core_reset_n && axi_regs_reset_n;
  wire command_trigger = command_valid && (trigger_toggle != trigger_seen);
  wire command_clear   = command_valid && (clear_toggle != clear_seen);
  wire trigger         = pin_trigger || command_trigger;

  // CREDITS
  reg [3:0] credit_pulse;
  reg [3:0] credit0;
  reg [3:0] credit1;
  reg [3:0] credit2;
  reg [3:0] credit3;

  wire credit_ok   = (credit0 != 4'd0) && (credit1 != 4'd0) && (credit2 != 4'd0) && (credit3 != 4'd0);
  wire credit_full = (credit0 == CREDITS) && (credit1 == CREDITS) && (credit2 == CREDITS) && (credit3 == CREDITS);

  // ISSUE AND START
  reg [9:0] group_index;
  reg       read_request;

  wire issue      = frame_running && credit_ok;
  wire last_issue = issue && (group_index == 10'd1023);
  wire can_start  = !frame_running || last_issue;
  wire start      = can_start && (trigger_pending || trigger || (continuous && last_issue));
  wire first_now  = first_pending || command_clear;

  always @(posedge clk) begin
    if (!core_reset_n) begin
      frame_running    <= 1'b0;
      trigger_pending  <= 1'b0;
      first_pending    <= 1'b1;
      group_index      <= 10'd0;
      read_request     <= 1'b0;
      frame_start      <= 1'b0;
      frames_started   <= 16'd0;
      triggers_dropped <= 16'd0;
    end else begin
      read_request <= issue;
      frame_start  <= start;

      if (start)
        frame_running <= 1'b1;
      else if (last_issue)
        frame_running <= 1'b0;

      if (start)
        group_index <= 10'd0;
      else if (issue)
        group_index <= group_index + 10'd1;

      // A trigger counts against the pending state at the start of its cycle
      if (start)
        trigger_pending <= 1'b0;
      else if (trigger)
        trigger_pending <= 1'b1;

      if (trigger && trigger_pending && (triggers_dropped != 16'hFFFF))
        triggers_dropped <= triggers_dropped + 16'd1;

      // A clear in the cycle of a start acts first
      if (start)
        first_pending <= 1'b0;
      else
        first_pending <= first_now;

      if (start)
        frames_started <= frames_started + 16'd1;
    end
  end

  // FRAME INFORMATION
  always @(posedge clk) begin
    if (start) begin
      frame_number <= frames_started;
      frame_tag    <= tag;
      frame_first  <= first_now;
    end
  end

  // REQUEST REGISTERS
  always @(posedge clk) begin
    if (!core_reset_n) begin
      mtx_row   <= 8'd0;
      mtx_group <= 2'd0;
    end else if (issue) begin
      mtx_row   <= group_index[9:2];
      mtx_group <= group_index[1:0];
    end
  end

  assign mtx_read = read_request && core_sync_n;

  // CREDIT COUNTS
  wire [4:0] credit0_next = {1'b0, credit0} + {4'd0, credit_pulse[0]} - {4'd0, issue};
  wire [4:0] credit1_next = {1'b0, credit1} + {4'd0, credit_pulse[1]} - {4'd0, issue};
  wire [4:0] credit2_next = {1'b0, credit2} + {4'd0, credit_pulse[2]} - {4'd0, issue};
  wire [4:0] credit3_next = {1'b0, credit3} + {4'd0, credit_pulse[3]} - {4'd0, issue};

  always @(posedge clk) begin
    if (!core_reset_n) begin
      credit_pulse <= 4'd0;
      credit0      <= CREDITS;
      credit1      <= CREDITS;
      credit2      <= CREDITS;
      credit3      <= CREDITS;
    end else begin
      credit_pulse <= credit_return;
      credit0      <= credit0_next[3:0];
      credit1      <= credit1_next[3:0];
      credit2      <= credit2_next[3:0];
      credit3      <= credit3_next[3:0];
    end
  end

  // GATE CONTROL
  // Credits below the full count mean beats in flight or groups in a strip
  // input buffer, which the strips' busy flags do not cover.
  reg [3:0] idle_count;

  wire idle = !frame_running && !trigger_pending && !busy && credit_full && !start;

  always @(posedge clk) begin
    if (!core_reset_n)
      busy <= 1'b0;
    else
      busy <= (|strip_busy) || datapath_busy;
  end

  always @(posedge clk) begin
    if (!core_reset_n || !axi_reset_n) begin
      idle_count <= 4'd0;
      gate_open  <= 1'b1;
    end else if (!idle) begin
      idle_count <= 4'd0;
      gate_open  <= 1'b1;
    end else if (idle_count != IDLE_WAIT) begin
      idle_count <= idle_count + 4'd1;
      gate_open  <= (idle_count + 4'd1) != IDLE_WAIT;
    end
  end

  // ASSERTIONS
  always @(posedge clk) begin
    if (core_reset_n && check_enable) begin
      // An underflow wraps to 31, so one bound covers both ends
      credit0_range: assert (credit0_next <= {1'b0, CREDITS});
      credit1_range: assert (credit1_next <= {1'b0, CREDITS});
      credit2_range: assert (credit2_next <= {1'b0, CREDITS});
      credit3_range: assert (credit3_next <= {1'b0, CREDITS});
      gate_idle: assert (gate_open || !((|strip_busy) || datapath_busy));
    end
  end

endmodule
