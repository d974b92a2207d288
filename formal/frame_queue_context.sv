module frame_queue_context;
  reg clk = 1'b0;
  always @($global_clock) clk <= !clk;

  (* anyseq *) wire rst_n;
  (* anyseq *) wire s_axi_aresetn;
  (* anyseq *) wire [63:0] mtx_hit;
  (* anyseq *) wire [767:0] mtx_count;
  (* anyseq *) wire [3:0] mtx_valid;
  (* anyseq *) wire frame_trigger;
  (* anyseq *) wire link_ready;
  (* anyseq *) wire [11:0] s_axi_awaddr;
  (* anyseq *) wire [2:0] s_axi_awprot;
  (* anyseq *) wire s_axi_awvalid;
  (* anyseq *) wire [31:0] s_axi_wdata;
  (* anyseq *) wire [3:0] s_axi_wstrb;
  (* anyseq *) wire s_axi_wvalid;
  (* anyseq *) wire s_axi_bready;
  (* anyseq *) wire [11:0] s_axi_araddr;
  (* anyseq *) wire [2:0] s_axi_arprot;
  (* anyseq *) wire s_axi_arvalid;
  (* anyseq *) wire s_axi_rready;
  (* anyseq *) wire [7:0] scan_in;

  wire mtx_read;
  wire frame_start;
  wire core_sync_n;
  wire core_reset_n;
  wire gate_open;
  wire q_request;
  wire [9:0] q_group;
  wire [3:0] q_credit;
  wire [3:0] q_pulse;
  wire q_running;
  wire s_credit;
  wire s_beat;
  wire [3:0] s_count;
  wire [1:0] f_count;
  wire s_pop_zero;
  wire s_pop;
  wire [9:0] s_group;
  wire s_frame_valid;
  wire s_reset_n;

  // Functional mode, as the interface requires: scan_en and scan_mode low
  zse_top dut (
    .clk(clk), .rst_n(rst_n), .s_axi_aresetn(s_axi_aresetn), .mtx_hit(mtx_hit), .mtx_count(mtx_count),
    .mtx_valid(mtx_valid), .mtx_read(mtx_read), .frame_trigger(frame_trigger), .link_ready(link_ready),
    .s_axi_awaddr(s_axi_awaddr), .s_axi_awprot(s_axi_awprot), .s_axi_awvalid(s_axi_awvalid),
    .s_axi_wdata(s_axi_wdata), .s_axi_wstrb(s_axi_wstrb), .s_axi_wvalid(s_axi_wvalid), .s_axi_bready(s_axi_bready),
    .s_axi_araddr(s_axi_araddr), .s_axi_arprot(s_axi_arprot), .s_axi_arvalid(s_axi_arvalid),
    .s_axi_rready(s_axi_rready), .scan_en(1'b0), .scan_mode(1'b0), .scan_in(scan_in),
    .frame_start(frame_start), .core_sync_n(core_sync_n), .core_reset_n(core_reset_n), .gate_open(gate_open),
    .\u_sequencer.read_request (q_request), .\u_sequencer.group_index (q_group), .\u_sequencer.credit3 (q_credit),
    .\u_sequencer.credit_pulse (q_pulse), .\u_sequencer.frame_running (q_running),
    .\u_strip3.u_input.credit_return (s_credit), .\u_strip3.u_input.beat_valid (s_beat),
    .\u_strip3.u_input.count (s_count), .\u_strip3.u_frame_queue.count (f_count),
    .\u_strip3.pop_group_zero (s_pop_zero), .\u_strip3.pop (s_pop), .\u_strip3.group_index (s_group),
    .\u_strip3.frame_valid (s_frame_valid), .\u_strip3.reset_n (s_reset_n)
  );

  // MATRIX OF STRIP 3
  // A beat only answers an outstanding request, in order, and each request is
  // answered within four edges, as the interface states. The matrix answers
  // across a core reset too.
  reg [2:0] outstanding = 3'd0;
  reg [1:0] history = 2'd0;
  wire beat = mtx_valid[3];
  wire [3:0] next_outstanding = {1'b0, outstanding} + {3'd0, mtx_read} - {3'd0, beat};

  always @* begin
    assume (!beat || outstanding != 3'd0 || mtx_read);
    assume (next_outstanding <= {3'd0, mtx_read} + {3'd0, history[0]} + {3'd0, history[1]});
  end

  always @(posedge clk) begin
    outstanding <= next_outstanding[2:0];
    history <= {history[0], mtx_read};
  end

  // RESETS
  // rst_n is low for the first 15 cycles from any power-up state and free
  // after them, so core resets of any length come at any time.
  reg [3:0] boot = 4'd0;
  reg [3:0] reset_age = 4'd0;        // cycles with core_reset_n low, held at 15

  always @(posedge clk) begin
    if (boot != 4'd15)
      boot <= boot + 4'd1;
    reset_age <= core_reset_n ? 4'd0 : (reset_age == 4'd15 ? 4'd15 : reset_age + 4'd1);
  end

  always @* assume (boot == 4'd15 || !rst_n);

  // INVARIANTS
  // Requests issued less groups popped are the groups in flight, which hold
  // the credits that the sequencer lacks. A frame is owed its group 0 while
  // the strip has not popped it, and the frame queue holds exactly the owed
  // frame once its start has arrived.
  wire [4:0] in_flight = {4'd0, q_request} + {2'd0, outstanding} + {4'd0, s_beat} + {1'd0, s_count};
  wire [9:0] lead = q_group - s_group;
  wire settled = boot == 4'd15 && core_sync_n && core_reset_n && s_reset_n;
  wire owed = q_running && (s_group == 10'd0 || s_group > q_group);
  wire resetting = boot >= 4'd8 && reset_age >= 4'd6 && (!core_reset_n || !s_reset_n);
  wire strip_quiet = f_count == 2'd0 && s_count == 4'd0 && !s_beat && !s_credit && !s_frame_valid;
  wire top_quiet = q_credit == 4'd11 && !q_pulse[3] && !q_request && !frame_start && outstanding == 3'd0;

  always @* begin
    if (boot == 4'd15 && core_reset_n && core_sync_n && !s_reset_n)
      release: assert (reset_age >= 4'd6);
    if (resetting)
      reset_state: assert (strip_quiet && top_quiet && !q_running && q_group == 10'd0 && s_group == 10'd0
                           && gate_open);
    if (settled && !gate_open)
      closed_quiet: assert (strip_quiet && top_quiet && !q_running);
    if (settled) begin
      idle_group: assert (q_running || q_group == 10'd0);
      credits: assert ({1'b0, q_credit} + {4'd0, q_pulse[3]} + {4'd0, s_credit} + in_flight == 5'd11);
      positions: assert (lead == {5'd0, in_flight});
      frames: assert ({1'b0, f_count} + {2'd0, frame_start} + {2'd0, s_frame_valid} == {2'd0, owed});
    end

    // Reached in the cover run, so that the assumptions leave the frames running
    cover (settled && s_pop_zero && f_count == 2'd1);
    cover (settled && s_group == 10'd5 && q_group == 10'd12);

    // The only case in which the mutant differs
    if (boot >= 4'd8)
      push_room: assert (!(s_frame_valid && f_count == 2'd2 && !s_pop_zero));
  end

endmodule
