`timescale 1ns / 1ps

module zse_tb;

  // SIZES AND CODES
  localparam int STRIPS = 4;
  localparam int GROUPS = 1024;
  localparam int PIXELS = 16;
  localparam int CORE_RESET_HOLD = 10;       // clk edges of internal core reset after rst_n rises
  localparam int AXI_RESET_HOLD = 3;         // AXI cycles without a transfer after s_axi_aresetn rises
  localparam int ACLK_START = 3;             // clk edges for s_axi_aclk to start after a reset pin rises
  localparam int MIN_BURST_WORDS = 5;        // OUT_FIFO_DEPTH of 12
  localparam int MAX_BURST_WORDS = 13;       // OUT_FIFO_DEPTH of 28
  localparam int LINK_TARGET_MBPS = 4560;
  localparam bit [23:0] FRAME_SYNC = 24'hC35A96;
  localparam bit [7:0] BURST_MARKER = 8'hB5;
  localparam bit [7:0] TRAILER_MARKER = 8'hE7;
  localparam int MAX_FRAMES = 128;
  localparam int CASE_LINES = 12288;         // data lines of the dr10 case files
  localparam int CASE_WORDS = 44;
  localparam int CASE_FRAMES = 3;
  localparam int PRINT_LIMIT = 40;
  localparam int PROGRESS_LIMIT = 4000;      // cycles without a request or a link word while frames are due
  localparam int TURN_BURSTS = 7;            // two whole bursts of each dense strip and the short strip's one
  localparam int TURN_SHORT = 1;             // odd, so that a wrong pick after its burst shows
  localparam int TURN_SHORT_WORDS = 4;
  localparam int SCAN_CHAINS = 8;
  localparam int SCAN_MAX_DELAY = 4000;      // cycles from scan_in to scan_out, above the flops of a chain
  localparam int SCAN_CYCLES = SCAN_MAX_DELAY + 256;
  localparam int STALL_CYCLES = 24000;       // link_ready low with empty frames running
  localparam int STALL_STEPS = 6;
  localparam int STALL_MIN_FRAMES = 4;       // frames that must queue behind the stall
  localparam int CREDITS = 11;               // sequencer credits per strip, and input buffer entries
  localparam bit [31:0] TAIL_SEED = 32'd3;   // hit pattern of the scan-mode reset in short_reset
  localparam int TAIL_FRAMES = 12;
  localparam int QUIET_CYCLES = 300;         // cycles without a request that show the sequencer has stopped

  // REGISTER MAP
  localparam bit [11:0] REG_ID = 12'h000;
  localparam bit [11:0] REG_CTRL = 12'h004;
  localparam bit [11:0] REG_COMMAND = 12'h008;
  localparam bit [11:0] REG_TAG = 12'h00C;
  localparam bit [11:0] REG_STATUS = 12'h010;
  localparam bit [11:0] REG_FRAMES_STARTED = 12'h014;
  localparam bit [11:0] REG_FRAMES_SENT = 12'h018;
  localparam bit [11:0] REG_TRIG_DROPPED = 12'h01C;
  localparam bit [11:0] REG_SCRATCH = 12'h020;
  localparam bit [31:0] ID_VALUE = 32'h5A5E0001;
  localparam bit [31:0] CTRL_RESET = 32'h00000001;
  localparam bit [31:0] CTRL_CONTINUOUS = 32'h00000003;
  localparam bit [31:0] COMMAND_TRIGGER = 32'h00000001;
  localparam bit [31:0] COMMAND_CLEAR = 32'h00000002;
  localparam int STATUS_RUNNING = 0;
  localparam int STATUS_BUSY = 1;
  localparam int STATUS_GATES = 2;
  localparam int STATUS_PENDING = 3;
  localparam int STATUS_FIRST = 4;
  localparam bit [1:0] RESP_OKAY = 2'b00;
  localparam bit [1:0] RESP_SLVERR = 2'b10;

  // STIMULUS MODES
  localparam int READY_HIGH = 0;
  localparam int READY_RANDOM = 1;
  localparam int READY_STRETCH = 2;
  localparam int READY_LOW = 3;
  localparam int READY_HOLD_TRAILER = 4;
  localparam bit SOURCE_RANDOM = 1'b0;
  localparam bit SOURCE_CASE = 1'b1;

  typedef struct packed {
    bit source;
    bit [31:0] seed;
    bit [3:0][16:0] window_rate;             // hit probability in 1/65536 for groups low to high-1
    bit [3:0][16:0] base_rate;               // and for the other groups
    bit [3:0][10:0] low;
    bit [3:0][10:0] high;
    bit [7:0] case_frame;
  } plan_t;

  // DESIGN PORTS
  logic clk;
  logic rst_n;
  logic s_axi_aresetn;
  logic [63:0] mtx_hit;
  logic [767:0] mtx_count;
  logic [3:0] mtx_valid;
  wire mtx_read;
  wire [7:0] mtx_row;
  wire [1:0] mtx_group;
  logic frame_trigger;
  wire [63:0] link_data;
  wire link_valid;
  wire link_last;
  logic link_ready;
  logic [11:0] s_axi_awaddr;
  logic [2:0] s_axi_awprot;
  logic s_axi_awvalid;
  wire s_axi_awready;
  logic [31:0] s_axi_wdata;
  logic [3:0] s_axi_wstrb;
  logic s_axi_wvalid;
  wire s_axi_wready;
  wire [1:0] s_axi_bresp;
  wire s_axi_bvalid;
  logic s_axi_bready;
  logic [11:0] s_axi_araddr;
  logic [2:0] s_axi_arprot;
  logic s_axi_arvalid;
  wire s_axi_arready;
  wire [31:0] s_axi_rdata;
  wire [1:0] s_axi_rresp;
  wire s_axi_rvalid;
  logic s_axi_rready;
  wire s_axi_aclk;
  logic scan_en;
  logic scan_mode;
  logic [7:0] scan_in;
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
    .s_axi_aclk(s_axi_aclk),
    .scan_en(scan_en),
    .scan_mode(scan_mode),
    .scan_in(scan_in),
    .scan_out(scan_out)
  );

  // RUN STATE
  string test_name;
  real period_ns;
  real drive_skew_ns;                        // inputs change this long after a clk edge
  real sample_guard_ns;                      // outputs are sampled this long before a clk edge
  bit clock_on;
  int cycle;
  int errors;
  int run_limit;
  bit [31:0] run_seed;
  bit [31:0] random_state;
  bit scan_shifting;                         // functional checks off for the rest of the run

  // RESET TRACKING
  bit core_checks_on;
  bit axi_checks_on;
  bit aclk_checks_on;
  int core_low_edges;
  int edges_since_rise;
  bit core_fell;
  int axi_edges_since_release;
  bit axi_fell;
  bit axi_abort;
  int both_low_edges;
  int edges_since_both;
  bit aclk_started;
  logic aclk_previous;

  // MATRIX MODEL
  int latency_min;
  int latency_max;
  bit garbage;
  bit check_consecutive;
  bit forbid_activity;
  plan_t default_plan;
  plan_t plan_queue[$];
  int beat_due[STRIPS][$];
  int beat_serial[STRIPS][$];
  int beat_group[STRIPS][$];
  int last_due[STRIPS];
  bit frame_active;
  int current_serial;
  int next_group;
  int frame_start_cycle;
  bit request_driven;
  int serial_count;
  int started_total;
  int started_since_reset;
  plan_t frame_plan[MAX_FRAMES];
  int frame_number[MAX_FRAMES];
  int frame_tag[MAX_FRAMES];
  bit frame_first[MAX_FRAMES];
  bit frame_complete[MAX_FRAMES];

  // REGISTER MODEL
  bit [31:0] ctrl_model;
  bit [31:0] tag_model;
  bit [31:0] scratch_model;
  bit first_model;

  // SERIALIZER MODEL
  int ready_mode;
  int ready_percent;
  int stretch_left;
  int hold_cycles;
  int hold_left;
  bit hold_armed;
  bit hold_active;

  // LINK MONITOR
  bit link_previous_valid;
  bit link_previous_taken;
  logic [63:0] link_previous_data;
  logic link_previous_last;
  int words_taken;
  int first_take_cycle;
  int last_take_cycle;
  int last_progress_cycle;
  int trailers_total;
  int trailers_since_reset;

  // LINK DECODER
  int link_queue[$];
  int decoder_state;                         // 0 frame header, 1 burst header or trailer, 2 payload
  bit [15:0] header_number;
  bit [15:0] header_tag;
  bit header_first;
  bit decoder_resolved;
  int decoder_serial;
  bit [31:0] decoder_crc;
  int decoder_count;
  int burst_strip;
  int burst_left;
  int burst_words;
  int frame_bursts;
  int strip_bursts[STRIPS];
  bit strip_done[STRIPS];
  bit [63:0] payload[STRIPS][$];
  int bit_position[STRIPS];
  int group_previous[STRIPS];
  bit [15:0] hits_previous[STRIPS][GROUPS];
  bit [15:0] hits_current[STRIPS][GROUPS];

  // MERGER ORDER
  int turn_serial;                           // frame whose first bursts must come in turn, -1 for none
  int turn_previous;
  bit turn_done;

  // AXI MASTER AND MONITOR
  int axi_edges;
  bit axi_busy;
  logic sample_aclk;
  logic sample_awready;
  logic sample_wready;
  logic [1:0] sample_bresp;
  logic sample_bvalid;
  logic sample_arready;
  logic [31:0] sample_rdata;
  logic [1:0] sample_rresp;
  logic sample_rvalid;
  logic edge_awready;
  logic edge_wready;
  logic [1:0] edge_bresp;
  logic edge_bvalid;
  logic edge_arready;
  logic [31:0] edge_rdata;
  logic [1:0] edge_rresp;
  logic edge_rvalid;
  bit write_outstanding;
  bit read_outstanding;
  bit background_stop;
  bit background_running;
  event cycle_done;                          // inputs of the cycle are driven
  event axi_edge_done;                       // and the AXI edge of the cycle is sampled
  event axi_start;
  event axi_finish;
  bit request_write;
  bit request_read;
  bit request_now;
  bit [11:0] request_write_address;
  bit [31:0] request_write_data;
  bit [3:0] request_strobe;
  bit [11:0] request_read_address;
  bit [1:0] result_write_response;
  bit [31:0] result_read_data;
  bit [1:0] result_read_response;
  bit result_done;
  int result_write_edge;
  int result_read_edge;

  // REFERENCE CASES
  logic [207:0] case_input[CASE_LINES];
  logic [63:0] case_expected[CASE_WORDS];
  int case_frames;
  int case_offset[CASE_FRAMES][STRIPS];
  int case_length[CASE_FRAMES][STRIPS];

  // REPORTING
  function automatic void fail(string text);
    errors++;
    if (errors <= PRINT_LIMIT) $display("BENCH ERROR at %0.1f ns, cycle %0d: %s", $realtime, cycle, text);
    if (errors == PRINT_LIMIT) $display("BENCH ERROR further errors are counted but not printed");
  endfunction

  function automatic void note(string text);
    $display("BENCH NOTE at %0.1f ns, cycle %0d: %s", $realtime, cycle, text);
  endfunction

  // RANDOM NUMBERS
  function automatic bit [31:0] mix32(bit [31:0] value);
    value = value ^ (value >> 16);
    value = value * 32'h7FEB352D;
    value = value ^ (value >> 15);
    value = value * 32'h846CA68B;
    value = value ^ (value >> 16);
    return value;
  endfunction

  function automatic bit [31:0] random32();
    random_state = random_state ^ (random_state << 13);
    random_state = random_state ^ (random_state >> 17);
    random_state = random_state ^ (random_state << 5);
    return random_state;
  endfunction

  function automatic int random_range(int low, int high);
    return low + int'(random32() % (high - low + 1));
  endfunction

  // PIXEL DATA
  function automatic bit [16:0] occupancy(int per_ten_thousand);
    return 17'((per_ten_thousand * 65536) / 10000);
  endfunction

  function automatic plan_t uniform_plan(int per_ten_thousand);
    plan_t plan;
    plan = '0;
    plan.source = SOURCE_RANDOM;
    for (int s = 0; s < STRIPS; s++) begin
      plan.window_rate[s] = occupancy(per_ten_thousand);
      plan.base_rate[s] = occupancy(per_ten_thousand);
      plan.low[s] = 0;
      plan.high[s] = 11'(GROUPS);
    end
    return plan;
  endfunction

  function automatic plan_t strip_plan(plan_t plan, int strip, int window_rate, int base_rate, int low, int high);
    plan.window_rate[strip] = occupancy(window_rate);
    plan.base_rate[strip] = occupancy(base_rate);
    plan.low[strip] = 11'(low);
    plan.high[strip] = 11'(high);
    return plan;
  endfunction

  function automatic void queue_plan(plan_t plan);
    plan.seed = mix32(run_seed ^ (32'(plan_queue.size() + serial_count) * 32'h6C8E9CF5) ^ 32'h0BAD_5EED);
    plan_queue.push_back(plan);
  endfunction

  function automatic plan_t case_plan(int case_frame);
    plan_t plan;
    plan = '0;
    plan.source = SOURCE_CASE;
    plan.case_frame = 8'(case_frame);
    return plan;
  endfunction

  function automatic bit [31:0] pixel_key(int group, int strip, int pixel, bit [7:0] salt);
    return {6'd0, group[9:0], strip[1:0], pixel[3:0], 2'd0, salt};
  endfunction

  function automatic bit [15:0] driven_hits(int serial, int group, int strip);
    plan_t plan;
    bit [15:0] hits;
    bit [16:0] probability;
    bit [31:0] hash;
    plan = frame_plan[serial];
    if (plan.source == SOURCE_CASE)
      return case_input[(int'(plan.case_frame) * GROUPS + group) * STRIPS + strip][15:0];
    if (group >= int'(plan.low[strip]) && group < int'(plan.high[strip]))
      probability = plan.window_rate[strip];
    else
      probability = plan.base_rate[strip];
    hits = '0;
    for (int p = 0; p < PIXELS; p++) begin
      hash = mix32(plan.seed ^ mix32(pixel_key(group, strip, p, 8'h1D)));
      hits[p] = {1'b0, hash[15:0]} < probability;
    end
    return hits;
  endfunction

  function automatic bit [191:0] driven_counts(int serial, int group, int strip);
    plan_t plan;
    bit [191:0] counts;
    bit [31:0] hash;
    plan = frame_plan[serial];
    if (plan.source == SOURCE_CASE)
      return case_input[(int'(plan.case_frame) * GROUPS + group) * STRIPS + strip][207:16];
    for (int p = 0; p < PIXELS; p++) begin
      hash = mix32(plan.seed ^ mix32(pixel_key(group, strip, p, 8'hC7)));
      counts[12 * p +: 12] = hash[11:0];
    end
    return counts;
  endfunction

  // REFERENCE CASES
  task automatic load_case(string name);
    int index;
    for (int i = 0; i < CASE_LINES; i++) case_input[i] = '1;
    for (int i = 0; i < CASE_WORDS; i++) case_expected[i] = '1;
    $readmemh({"tests/cases/", name, ".in.hex"}, case_input);
    $readmemh({"tests/cases/", name, ".exp.hex"}, case_expected);
    case_frames = 0;
    if ($isunknown(case_expected[0]) || case_expected[0] < 1 || case_expected[0] > CASE_FRAMES) begin
      fail($sformatf("case %s: frame count %h is missing or above %0d", name, case_expected[0], CASE_FRAMES));
      return;
    end
    case_frames = int'(case_expected[0]);
    index = 1;
    for (int f = 0; f < case_frames; f++) begin
      for (int s = 0; s < STRIPS; s++) begin
        if (index >= CASE_WORDS || case_expected[index] > 64'(CASE_WORDS)) begin
          fail($sformatf("case %s: expected payload of frame %0d strip %0d runs past the file", name, f, s));
          case_frames = 0;
          return;
        end
        case_length[f][s] = int'(case_expected[index]);
        case_offset[f][s] = index + 1;
        index = index + 1 + case_length[f][s];
      end
    end
    if (index > CASE_WORDS || case_expected[index - 1] === '1)
      fail($sformatf("case %s: expected payloads end early", name));
    if (case_input[case_frames * GROUPS * STRIPS - 1] === '1)
      fail($sformatf("case %s: input holds fewer than %0d frames", name, case_frames));
    if (case_frames * GROUPS * STRIPS < CASE_LINES && case_input[case_frames * GROUPS * STRIPS] !== '1)
      fail($sformatf("case %s: input holds more than %0d frames", name, case_frames));
    note($sformatf("case %s: %0d frames", name, case_frames));
  endtask

  // CLOCK
  task automatic run_clock();
    real high_ns;
    real low_ns;
    high_ns = $floor(period_ns * 500.0) / 1000.0;
    low_ns = period_ns - high_ns;
    while (clock_on) begin
      #(low_ns) clk = 1'b1;
      #(high_ns) clk = 1'b0;
    end
  endtask

  always @(posedge clk) begin
    #(drive_skew_ns);
    drive_cycle();
  end

  always @(posedge clk) begin
    #(period_ns - sample_guard_ns);
    sample_cycle();
  end

  always @(negedge rst_n) begin
    if (core_checks_on) begin
      core_fell = 1'b1;
      edges_since_rise = 0;
      core_reset_flush();
    end
  end

  always @(negedge s_axi_aresetn) begin
    if (axi_checks_on) begin
      axi_fell = 1'b1;
      axi_abort = 1'b1;
      axi_edges_since_release = 0;
      ctrl_model = CTRL_RESET;
      tag_model = '0;
      scratch_model = '0;
    end
  end

  // CYCLE START: RESETS, CLOCK CHECKS, MATRIX AND SERIALIZER
  task automatic drive_cycle();
    bit axi_edge;
    cycle++;

    if (rst_n === 1'b1) begin
      edges_since_rise++;
      core_low_edges = 0;
    end else begin
      edges_since_rise = 0;
      core_low_edges++;
      if (core_low_edges >= 8 && !core_checks_on) begin
        core_checks_on = 1'b1;
        core_reset_flush();
      end
    end

    aclk_check();

    axi_edge = (sample_aclk === 1'b0) && (s_axi_aclk === 1'b1);
    if (axi_edge) begin
      edge_awready = sample_awready;
      edge_wready = sample_wready;
      edge_bresp = sample_bresp;
      edge_bvalid = sample_bvalid;
      edge_arready = sample_arready;
      edge_rdata = sample_rdata;
      edge_rresp = sample_rresp;
      edge_rvalid = sample_rvalid;
      if (s_axi_aresetn === 1'b1) axi_edges_since_release++;
      else axi_edges_since_release = 0;
      if (!axi_checks_on && s_axi_aresetn === 1'b1 && axi_edges_since_release > AXI_RESET_HOLD)
        axi_checks_on = 1'b1;
      axi_edge_check();
      axi_fell = 1'b0;
      axi_edges++;
    end

    matrix_drive();
    serializer_drive();
    -> cycle_done;
    if (axi_edge) -> axi_edge_done;
  endtask

  function automatic bit core_held();
    return rst_n !== 1'b1 || edges_since_rise <= CORE_RESET_HOLD;
  endfunction

  function automatic void aclk_check();
    bit both_low;
    bit toggled;
    both_low = (rst_n === 1'b0) && (s_axi_aresetn === 1'b0);
    toggled = (s_axi_aclk !== aclk_previous);
    if (both_low) begin
      both_low_edges++;
      edges_since_both = 0;
      aclk_started = 1'b0;
      if (both_low_edges >= 4) aclk_checks_on = 1'b1;
    end else begin
      both_low_edges = 0;
      edges_since_both++;
      if (toggled && !aclk_started && aclk_checks_on)
        note($sformatf("s_axi_aclk started %0d clk edges after a reset pin rose", edges_since_both));
      if (toggled) aclk_started = 1'b1;
      if (aclk_checks_on) begin
        if (edges_since_both >= ACLK_START && $isunknown(s_axi_aclk))
          fail("s_axi_aclk is unknown after reset");
        if (edges_since_both == ACLK_START && !aclk_started)
          fail($sformatf("s_axi_aclk did not start within %0d clk cycles of a reset pin rising", ACLK_START));
        if (edges_since_both > ACLK_START && !toggled)
          fail("s_axi_aclk did not toggle at a clk edge while a reset domain is running");
      end
    end
    aclk_previous = s_axi_aclk;
  endfunction

  // MATRIX MODEL
  task automatic matrix_drive();
    request_driven = 1'b0;
    if (core_checks_on) begin
      if (forbid_activity && mtx_read === 1'b1) fail("matrix request in an idle run");
      if (mtx_read === 1'b1) begin
        if ($isunknown({mtx_row, mtx_group})) fail("mtx_row or mtx_group unknown with a request");
        accept_request(int'({mtx_row, mtx_group}));
        request_driven = 1'b1;
      end else if (mtx_read !== 1'b0) begin
        fail("mtx_read is unknown");
      end
    end

    for (int s = 0; s < STRIPS; s++) begin
      if (beat_due[s].size() > 0 && beat_due[s][0] == cycle) begin
        mtx_valid[s] = 1'b1;
        mtx_hit[16 * s +: 16] = driven_hits(beat_serial[s][0], beat_group[s][0], s);
        mtx_count[192 * s +: 192] = driven_counts(beat_serial[s][0], beat_group[s][0], s);
        void'(beat_due[s].pop_front());
        void'(beat_serial[s].pop_front());
        void'(beat_group[s].pop_front());
      end else begin
        mtx_valid[s] = 1'b0;
        if (garbage) begin
          mtx_hit[16 * s +: 16] = random32() >> 16;
          for (int k = 0; k < 6; k++) mtx_count[192 * s + 32 * k +: 32] = random32();
        end
      end
    end
  endtask

  task automatic accept_request(int group);
    int due;
    if (core_held()) fail($sformatf("matrix request for group %0d while the core is in reset", group));
    if (!frame_active) begin
      if (group != 0) fail($sformatf("frame begins with group %0d, not group 0", group));
      start_frame();
    end else if (group != next_group) begin
      fail($sformatf("request for group %0d where group %0d was due", group, next_group));
    end
    if (current_serial < 0) return;

    for (int s = 0; s < STRIPS; s++) begin
      due = cycle + random_range(latency_min, latency_max) - 1;
      if (due <= last_due[s]) due = last_due[s] + 1;
      last_due[s] = due;
      beat_due[s].push_back(due);
      beat_serial[s].push_back(current_serial);
      beat_group[s].push_back(group);
    end

    last_progress_cycle = cycle;
    next_group = group + 1;
    if (group == GROUPS - 1) begin
      frame_active = 1'b0;
      frame_complete[current_serial] = 1'b1;
      if (check_consecutive && cycle - frame_start_cycle != GROUPS - 1)
        fail($sformatf("frame %0d took %0d cycles of requests, not %0d", frame_number[current_serial],
                       cycle - frame_start_cycle + 1, GROUPS));
    end
  endtask

  task automatic start_frame();
    plan_t plan;
    if (serial_count >= MAX_FRAMES) begin
      fail("more frames than the bench can hold");
      current_serial = -1;
      return;
    end
    if (plan_queue.size() > 0) begin
      plan = plan_queue.pop_front();
    end else begin
      plan = default_plan;
      plan.seed = mix32(run_seed ^ (32'(serial_count) * 32'h9E3779B9));
    end
    if (plan.source == SOURCE_CASE && int'(plan.case_frame) >= case_frames)
      fail($sformatf("matrix asked for a frame beyond the %0d frames of the case", case_frames));

    current_serial = serial_count;
    serial_count++;
    frame_plan[current_serial] = plan;
    frame_number[current_serial] = started_since_reset % 65536;
    frame_tag[current_serial] = int'(tag_model[15:0]);
    frame_first[current_serial] = first_model;
    frame_complete[current_serial] = 1'b0;
    first_model = 1'b0;
    started_since_reset++;
    started_total++;
    link_queue.push_back(current_serial);
    frame_active = 1'b1;
    next_group = 0;
    frame_start_cycle = cycle;
  endtask

  task automatic withdraw_request();
    for (int s = 0; s < STRIPS; s++) begin
      if (beat_due[s].size() == 0) continue;
      if (beat_due[s][$] <= cycle) fail("a request was withdrawn after its beat was driven");
      void'(beat_due[s].pop_back());
      void'(beat_serial[s].pop_back());
      void'(beat_group[s].pop_back());
      last_due[s] = beat_due[s].size() > 0 ? beat_due[s][$] : cycle;
    end
  endtask

  task automatic core_reset_flush();
    frame_active = 1'b0;
    next_group = 0;
    current_serial = -1;
    started_since_reset = 0;
    trailers_since_reset = 0;
    first_model = 1'b1;
    link_queue.delete();
    decoder_state = 0;
    link_previous_valid = 1'b0;
    link_previous_taken = 1'b0;
  endtask

  // SERIALIZER MODEL
  task automatic serializer_drive();
    case (ready_mode)
      READY_HIGH: link_ready = 1'b1;
      READY_RANDOM: link_ready = random_range(0, 99) < ready_percent;
      READY_STRETCH: begin
        if (stretch_left > 0) begin
          stretch_left--;
          link_ready = 1'b0;
        end else if (random_range(0, 999) < 3) begin
          stretch_left = random_range(50, 400);
          link_ready = 1'b0;
        end else begin
          link_ready = 1'b1;
        end
      end
      READY_HOLD_TRAILER: begin
        if (hold_left > 0) begin
          hold_left--;
          link_ready = 1'b0;
          hold_active = hold_left > 0;
        end else if (hold_armed && link_valid === 1'b1 && link_last === 1'b1) begin
          hold_armed = 1'b0;
          hold_active = 1'b1;
          hold_left = hold_cycles - 1;
          link_ready = 1'b0;
        end else begin
          hold_active = 1'b0;
          link_ready = 1'b1;
        end
      end
      default: link_ready = 1'b0;
    endcase
  endtask

  // END OF CYCLE: SAMPLES AND LINK CHECKS
  task automatic sample_cycle();
    logic valid;
    logic [63:0] data;
    logic last;
    bit taken;
    bit reset_cycle;

    sample_aclk = s_axi_aclk;
    sample_awready = s_axi_awready;
    sample_wready = s_axi_wready;
    sample_bresp = s_axi_bresp;
    sample_bvalid = s_axi_bvalid;
    sample_arready = s_axi_arready;
    sample_rdata = s_axi_rdata;
    sample_rresp = s_axi_rresp;
    sample_rvalid = s_axi_rvalid;

    if (!core_checks_on) begin
      core_fell = 1'b0;
      return;
    end

    if (request_driven && mtx_read !== 1'b1) begin
      if (!core_fell) fail("mtx_read fell within a cycle without a core reset");
      withdraw_request();
    end

    valid = link_valid;
    data = link_data;
    last = link_last;
    reset_cycle = core_fell || rst_n !== 1'b1 || edges_since_rise <= CORE_RESET_HOLD;

    if (reset_cycle) begin
      if (valid !== 1'b0) fail("link_valid is not low in a core reset");
      if (mtx_read !== 1'b0) fail("mtx_read is not low in a core reset");
    end
    if (valid !== 1'b0 && valid !== 1'b1) fail("link_valid is unknown");
    if (valid === 1'b1 && $isunknown({data, last})) fail("link_data or link_last unknown with link_valid");
    if (forbid_activity && valid === 1'b1) fail("link word in an idle run");

    if (link_previous_valid && !link_previous_taken && !reset_cycle) begin
      if (valid !== 1'b1)
        fail("link_valid fell before the word was taken");
      else if (data !== link_previous_data || last !== link_previous_last)
        fail($sformatf("link word changed from %h to %h before it was taken", link_previous_data, data));
    end

    taken = (valid === 1'b1) && (link_ready === 1'b1) && !reset_cycle;
    if (taken) take_word(data, last);

    link_previous_valid = (valid === 1'b1);
    link_previous_taken = taken;
    link_previous_data = data;
    link_previous_last = last;
    core_fell = 1'b0;

    if ((frame_active || link_queue.size() > 0 || decoder_state != 0) && ready_mode != READY_LOW && !hold_active
        && cycle - last_progress_cycle > PROGRESS_LIMIT) begin
      fail($sformatf("frame-completion watchdog: no request and no link word for %0d cycles, %0d frames due",
                     PROGRESS_LIMIT, link_queue.size()));
      last_progress_cycle = cycle;
    end
  endtask

  // LINK DECODER
  function automatic bit [31:0] crc_word(bit [31:0] crc, bit [63:0] word);
    for (int i = 0; i < 64; i++) crc = (crc >> 1) ^ ((crc[0] ^ word[i]) ? 32'hEDB88320 : 32'h0);
    return crc;
  endfunction

  task automatic take_word(bit [63:0] word, bit last);
    words_taken++;
    if (words_taken == 1) first_take_cycle = cycle;
    last_take_cycle = cycle;
    last_progress_cycle = cycle;

    case (decoder_state)
      0: begin
        if (last) begin
          fail($sformatf("trailer %h where a frame header was due", word));
          return;
        end
        if (word[63:40] != FRAME_SYNC) begin
          fail($sformatf("word %h where a frame header was due", word));
          return;
        end
        if (word[39:33] != '0) fail($sformatf("frame header %h has nonzero bits 39:33", word));
        header_number = word[15:0];
        header_tag = word[31:16];
        header_first = word[32];
        decoder_resolved = 1'b0;
        decoder_serial = -1;
        decoder_crc = crc_word(32'hFFFFFFFF, word);
        decoder_count = 1;
        frame_bursts = 0;
        for (int s = 0; s < STRIPS; s++) begin
          strip_bursts[s] = 0;
          strip_done[s] = 1'b0;
          payload[s].delete();
          bit_position[s] = 0;
          group_previous[s] = -1;
          for (int g = 0; g < GROUPS; g++) hits_current[s][g] = '0;
        end
        decoder_state = 1;
      end

      1: begin
        if (last) begin
          take_trailer(word);
          return;
        end
        decoder_crc = crc_word(decoder_crc, word);
        decoder_count++;
        resolve_frame();
        take_burst_header(word);
      end

      default: begin
        if (last) begin
          fail($sformatf("trailer inside a burst of strip %0d", burst_strip));
          take_trailer(word);
          return;
        end
        decoder_crc = crc_word(decoder_crc, word);
        decoder_count++;
        payload[burst_strip].push_back(word);
        burst_left--;
        parse_strip(burst_strip);
        if (strip_done[burst_strip] || burst_left == 0) decoder_state = 1;
      end
    endcase
  endtask

  task automatic resolve_frame();
    if (decoder_resolved) return;
    decoder_resolved = 1'b1;
    if (link_queue.size() == 0) begin
      fail($sformatf("frame %0d on the link was never requested from the matrix", header_number));
      return;
    end
    decoder_serial = link_queue.pop_front();
    if (int'(header_number) != frame_number[decoder_serial])
      fail($sformatf("frame header number %0d, expected %0d", header_number, frame_number[decoder_serial]));
    if (int'(header_tag) != frame_tag[decoder_serial])
      fail($sformatf("frame %0d header tag %h, expected %h", header_number, header_tag,
                     frame_tag[decoder_serial]));
    if (header_first != frame_first[decoder_serial])
      fail($sformatf("frame %0d first-frame flag %0d, expected %0d", header_number, header_first,
                     frame_first[decoder_serial]));
  endtask

  task automatic take_burst_header(bit [63:0] word);
    int strip;
    if (word[63:56] != BURST_MARKER) begin
      fail($sformatf("frame %0d: word %h where a burst header was due", header_number, word));
      return;
    end
    strip = int'(word[34:33]);
    if (word[15:0] != header_number || word[31:16] != header_tag || word[32] != header_first)
      fail($sformatf("burst header %h does not match frame header %0d/%h/%0d", word, header_number,
                     header_tag, header_first));
    if (word[55:42] != '0) fail($sformatf("burst header %h has nonzero bits 55:42", word));
    if (strip_done[strip]) fail($sformatf("frame %0d: burst of strip %0d after its last word", header_number, strip));
    if (word[35] != (strip_bursts[strip] == 0))
      fail($sformatf("frame %0d strip %0d burst %0d: first-burst bit %0d", header_number, strip,
                     strip_bursts[strip], word[35]));
    if (burst_words == 0) begin
      burst_words = int'(word[41:36]);
      note($sformatf("BURST_WORDS is %0d", burst_words));
      if (burst_words < MIN_BURST_WORDS || burst_words > MAX_BURST_WORDS)
        fail($sformatf("BURST_WORDS %0d is outside %0d to %0d", burst_words, MIN_BURST_WORDS, MAX_BURST_WORDS));
    end else if (int'(word[41:36]) != burst_words) begin
      fail($sformatf("burst header %h gives BURST_WORDS %0d, earlier headers %0d", word, word[41:36], burst_words));
    end
    check_turn(strip);
    frame_bursts++;
    strip_bursts[strip]++;
    burst_strip = strip;
    burst_left = burst_words > 0 ? burst_words : 1;
    decoder_state = 2;
  endtask

  task automatic take_trailer(bit [63:0] word);
    resolve_frame();
    if (word[63:56] != TRAILER_MARKER) fail($sformatf("trailer %h has no marker", word));
    if (word[55:48] != '0) fail($sformatf("trailer %h has nonzero bits 55:48", word));
    if (int'(word[47:32]) != decoder_count % 65536)
      fail($sformatf("frame %0d trailer word count %0d, counted %0d", header_number, word[47:32], decoder_count));
    if (word[31:0] != ~decoder_crc)
      fail($sformatf("frame %0d trailer CRC %h, computed %h", header_number, word[31:0], ~decoder_crc));
    for (int s = 0; s < STRIPS; s++)
      if (!strip_done[s]) fail($sformatf("frame %0d trailer before the last word of strip %0d", header_number, s));
    if (decoder_serial >= 0 && decoder_serial == turn_serial) begin
      if (frame_bursts < TURN_BURSTS)
        fail($sformatf("frame %0d has %0d bursts, too few for the merger order check", header_number, frame_bursts));
      if (strip_bursts[TURN_SHORT] != 1 || payload[TURN_SHORT].size() != TURN_SHORT_WORDS)
        fail($sformatf("frame %0d strip %0d sent %0d bursts of %0d payload words, the order check needs one of %0d",
                       header_number, TURN_SHORT, strip_bursts[TURN_SHORT], payload[TURN_SHORT].size(),
                       TURN_SHORT_WORDS));
      turn_done = 1'b1;
    end
    if (decoder_serial >= 0) begin
      if (!frame_complete[decoder_serial])
        fail($sformatf("frame %0d trailer before its last matrix request", header_number));
      if (frame_plan[decoder_serial].source == SOURCE_CASE) compare_case(int'(frame_plan[decoder_serial].case_frame));
    end
    for (int s = 0; s < STRIPS; s++)
      for (int g = 0; g < GROUPS; g++) hits_previous[s][g] = hits_current[s][g];
    if (frame_active && frame_plan[current_serial].source == SOURCE_RANDOM && decoder_serial != current_serial)
      note($sformatf("frame %0d trailer taken with %0d groups of frame %0d requested", header_number, next_group,
                     frame_number[current_serial]));
    trailers_total++;
    trailers_since_reset++;
    decoder_state = 0;
  endtask

  // Each dense strip has two whole bursts waiting when the link resumes, and the short strip its only one. The first
  // pick may be older, but each later one is made while the burst before it is sent, so bursts 1 to 6 must follow
  // burst 0 in turn, skipping a strip once its last word has passed.
  function automatic void check_turn(int strip);
    int expected;
    if (decoder_serial < 0 || decoder_serial != turn_serial || frame_bursts >= TURN_BURSTS) return;
    if (frame_bursts > 0) begin
      expected = turn_previous;
      for (int k = STRIPS; k >= 1; k--)
        if (!strip_done[(turn_previous + k) % STRIPS]) expected = (turn_previous + k) % STRIPS;
      if (strip != expected)
        fail($sformatf("frame %0d burst %0d comes from strip %0d, strip %0d was in turn", header_number,
                       frame_bursts, strip, expected));
      else if (frame_bursts == TURN_BURSTS - 1)
        note($sformatf("frame %0d: first %0d bursts in turn", header_number, TURN_BURSTS));
    end
    turn_previous = strip;
  endfunction

  function automatic void compare_case(int case_frame);
    int length;
    for (int s = 0; s < STRIPS; s++) begin
      length = case_length[case_frame][s];
      if (payload[s].size() != length) begin
        fail($sformatf("case frame %0d strip %0d: %0d payload words, the model gives %0d", case_frame, s,
                       payload[s].size(), length));
        continue;
      end
      for (int i = 0; i < length; i++)
        if (payload[s][i] !== case_expected[case_offset[case_frame][s] + i])
          fail($sformatf("case frame %0d strip %0d word %0d: %h, the model gives %h", case_frame, s, i,
                         payload[s][i], case_expected[case_offset[case_frame][s] + i]));
    end
  endfunction

  // STRIP STREAM PARSER
  function automatic bit stream_bit(int strip, int position);
    return payload[strip][position / 64][position % 64];
  endfunction

  function automatic int stream_field(int strip, int position, int width);
    int value;
    value = 0;
    for (int i = 0; i < width; i++) value = value | (int'(stream_bit(strip, position + i)) << i);
    return value;
  endfunction

  function automatic void parse_strip(int strip);
    while (parse_record(strip)) begin
    end
  endfunction

  function automatic bit parse_record(int strip);
    int available;
    int position;
    int distance;
    int group;
    int pixel;
    int delta;
    bit [15:0] changes;
    bit [15:0] previous;
    bit [15:0] hits;
    bit [191:0] counts;

    if (strip_done[strip]) return 1'b0;
    available = payload[strip].size() * 64;
    position = bit_position[strip];

    if (position + 1 > available) return 1'b0;
    if (stream_bit(strip, position) == 1'b0) begin
      if (position + 4 > available) return 1'b0;
      distance = stream_field(strip, position + 1, 3) + 1;
      position += 4;
    end else begin
      if (position + 11 > available) return 1'b0;
      distance = stream_field(strip, position + 1, 10) + 9;
      position += 11;
    end
    group = group_previous[strip] + distance;

    // End code
    if (group >= GROUPS) begin
      if (group > GROUPS)
        fail($sformatf("frame %0d strip %0d: skip to group %0d, past the frame", header_number, strip, group));
      check_skipped(strip, group_previous[strip] + 1, GROUPS - 1);
      for (int k = position; k < available; k++)
        if (stream_bit(strip, k)) begin
          fail($sformatf("frame %0d strip %0d: nonzero bits after the end code", header_number, strip));
          break;
        end
      bit_position[strip] = position;
      strip_done[strip] = 1'b1;
      return 1'b0;
    end

    // Change codes and terminator
    changes = '0;
    pixel = -1;
    forever begin
      if (position + 1 > available) return 1'b0;
      if (stream_bit(strip, position) == 1'b0) begin
        position += 1;
        break;
      end
      if (position + 5 > available) return 1'b0;
      delta = stream_field(strip, position + 1, 4);
      position += 5;
      pixel = pixel < 0 ? delta : pixel + 1 + delta;
      if (pixel >= PIXELS) begin
        fail($sformatf("frame %0d strip %0d group %0d: change code past pixel 15", header_number, strip, group));
        strip_done[strip] = 1'b1;
        return 1'b0;
      end
      changes[pixel] = 1'b1;
    end

    // Counts
    previous = header_first ? 16'h0 : hits_previous[strip][group];
    hits = changes ^ previous;
    if (position + 12 * $countones(hits) > available) return 1'b0;
    counts = '0;
    for (int p = 0; p < PIXELS; p++) begin
      if (hits[p]) begin
        counts[12 * p +: 12] = 12'(stream_field(strip, position, 12));
        position += 12;
      end
    end

    check_skipped(strip, group_previous[strip] + 1, group - 1);
    if (hits == '0 && changes == '0)
      fail($sformatf("frame %0d strip %0d group %0d: record for an empty group", header_number, strip, group));
    hits_current[strip][group] = hits;
    compare_group(strip, group, hits, counts);
    group_previous[strip] = group;
    bit_position[strip] = position;
    return 1'b1;
  endfunction

  function automatic void check_skipped(int strip, int first, int last);
    bit [15:0] previous;
    for (int g = first; g <= last; g++) begin
      previous = header_first ? 16'h0 : hits_previous[strip][g];
      if (previous != '0)
        fail($sformatf("frame %0d strip %0d group %0d: hits of the previous frame left uncoded", header_number,
                       strip, g));
      if (decoder_serial >= 0 && driven_hits(decoder_serial, g, strip) != '0)
        fail($sformatf("frame %0d strip %0d group %0d: driven hits %h have no record", header_number, strip, g,
                       driven_hits(decoder_serial, g, strip)));
    end
  endfunction

  function automatic void compare_group(int strip, int group, bit [15:0] hits, bit [191:0] counts);
    bit [15:0] expected_hits;
    bit [191:0] expected_counts;
    if (decoder_serial < 0) return;
    expected_hits = driven_hits(decoder_serial, group, strip);
    expected_counts = driven_counts(decoder_serial, group, strip);
    if (hits != expected_hits) begin
      fail($sformatf("frame %0d strip %0d group %0d: decoded hits %h, driven %h", header_number, strip, group,
                     hits, expected_hits));
      return;
    end
    for (int p = 0; p < PIXELS; p++)
      if (hits[p] && counts[12 * p +: 12] != expected_counts[12 * p +: 12])
        fail($sformatf("frame %0d strip %0d group %0d pixel %0d: decoded count %h, driven %h", header_number,
                       strip, group, p, counts[12 * p +: 12], expected_counts[12 * p +: 12]));
  endfunction

  // AXI MONITOR
  function automatic void axi_edge_check();
    bit in_reset;
    if (!axi_checks_on || scan_shifting) return;
    in_reset = axi_fell || s_axi_aresetn !== 1'b1 || axi_edges_since_release <= AXI_RESET_HOLD;
    if ($isunknown({edge_awready, edge_wready, edge_arready, edge_bvalid, edge_rvalid}))
      fail("AXI handshake output unknown");
    if (in_reset && (edge_awready || edge_wready || edge_arready || edge_bvalid || edge_rvalid))
      fail("AXI handshake output high in an AXI reset or within three AXI cycles of its release");
    if (edge_awready !== edge_wready) fail("s_axi_awready and s_axi_wready differ");
    if (edge_bvalid === 1'b1 && !write_outstanding) fail("s_axi_bvalid without an accepted write");
    if (edge_rvalid === 1'b1 && !read_outstanding) fail("s_axi_rvalid without an accepted read");
  endfunction

  // AXI MASTER
  function automatic bit [31:0] merge_bytes(bit [31:0] old_value, bit [31:0] data, bit [3:0] strobe);
    for (int b = 0; b < 4; b++)
      if (strobe[b]) old_value[8 * b +: 8] = data[8 * b +: 8];
    return old_value;
  endfunction

  function automatic void write_accepted(bit [11:0] address, bit [31:0] data, bit [3:0] strobe);
    write_outstanding = 1'b1;
    case (address)
      REG_CTRL: ctrl_model = merge_bytes(ctrl_model, data, strobe) & 32'h3;
      REG_TAG: tag_model = merge_bytes(tag_model, data, strobe) & 32'hFFFF;
      REG_SCRATCH: scratch_model = merge_bytes(scratch_model, data, strobe);
      REG_COMMAND: if (strobe[0] && data[1] && !core_held()) first_model = 1'b1;
      default: ;
    endcase
  endfunction

  // Tasks are inlined at every call in Verilator, so one process serves every access and the master exists once.
  task automatic axi_access(input bit do_write, input bit do_read, input bit now, input bit [11:0] write_address,
                            input bit [31:0] write_data, input bit [3:0] strobe, input bit [11:0] read_address,
                            output bit [1:0] write_response, output bit [31:0] read_data,
                            output bit [1:0] read_response, output bit done, output int write_edge,
                            output int read_edge);
    if (axi_busy) fail("two threads share the AXI master");
    axi_busy = 1'b1;
    request_write = do_write;
    request_read = do_read;
    request_now = now;
    request_write_address = write_address;
    request_write_data = write_data;
    request_strobe = strobe;
    request_read_address = read_address;
    -> axi_start;
    @(axi_finish);
    write_response = result_write_response;
    read_data = result_read_data;
    read_response = result_read_response;
    done = result_done;
    write_edge = result_write_edge;
    read_edge = result_read_edge;
    axi_busy = 1'b0;
  endtask

  initial begin : axi_master
    bit write_open;
    bit read_open;
    bit write_wait;
    bit read_wait;
    int waited;
    forever begin
      @(axi_start);
      axi_abort = 1'b0;
      if (!request_now) @(axi_edge_done);
      if (s_axi_aresetn !== 1'b1) axi_abort = 1'b1;
      write_open = request_write && !axi_abort;
      read_open = request_read && !axi_abort;
      write_wait = 1'b0;
      read_wait = 1'b0;
      result_write_response = 2'b11;
      result_read_response = 2'b11;
      result_read_data = '0;
      result_write_edge = -1;
      result_read_edge = -1;
      if (write_open) begin
        s_axi_awaddr = request_write_address;
        s_axi_awprot = 3'(random32());
        s_axi_wdata = request_write_data;
        s_axi_wstrb = request_strobe;
        s_axi_awvalid = 1'b1;
        s_axi_wvalid = 1'b1;
        s_axi_bready = 1'b1;
      end
      if (read_open) begin
        s_axi_araddr = request_read_address;
        s_axi_arprot = 3'(random32());
        s_axi_arvalid = 1'b1;
        s_axi_rready = 1'b1;
      end
      waited = 0;
      while (write_open || read_open || write_wait || read_wait) begin
        @(axi_edge_done);
        if (axi_abort || s_axi_aresetn !== 1'b1) begin
          axi_abort = 1'b1;
          break;
        end
        if (write_wait) begin
          if (edge_bvalid === 1'b1) begin
            result_write_response = edge_bresp;
            s_axi_bready = 1'b0;
          end else begin
            fail($sformatf("no write response in the AXI cycle after the write to %h", request_write_address));
          end
          write_wait = 1'b0;
          write_outstanding = 1'b0;
        end
        if (read_wait) begin
          if (edge_rvalid === 1'b1) begin
            result_read_data = edge_rdata;
            result_read_response = edge_rresp;
            s_axi_rready = 1'b0;
          end else begin
            fail($sformatf("no read data in the AXI cycle after the read of %h", request_read_address));
          end
          read_wait = 1'b0;
          read_outstanding = 1'b0;
        end
        if (write_open && edge_awready === 1'b1 && edge_wready === 1'b1) begin
          write_accepted(request_write_address, request_write_data, request_strobe);
          result_write_edge = axi_edges;
          write_open = 1'b0;
          write_wait = 1'b1;
          s_axi_awvalid = 1'b0;
          s_axi_wvalid = 1'b0;
        end
        if (read_open && edge_arready === 1'b1) begin
          read_outstanding = 1'b1;
          result_read_edge = axi_edges;
          read_open = 1'b0;
          read_wait = 1'b1;
          s_axi_arvalid = 1'b0;
        end
        waited++;
        if (waited > 64) begin
          fail($sformatf("AXI access not accepted (write %0d to %h, read %0d of %h)", write_open,
                         request_write_address, read_open, request_read_address));
          break;
        end
      end
      result_done = !(write_open || read_open || write_wait || read_wait);
      if (axi_abort) begin
        write_outstanding = 1'b0;
        read_outstanding = 1'b0;
      end
      s_axi_awvalid = 1'b0;
      s_axi_wvalid = 1'b0;
      s_axi_bready = 1'b0;
      s_axi_arvalid = 1'b0;
      s_axi_rready = 1'b0;
      -> axi_finish;
    end
  end

  task automatic axi_write(bit [11:0] address, bit [31:0] data, bit [3:0] strobe, output bit [1:0] response,
                           output bit done, input bit now = 1'b0);
    bit [31:0] unused_data;
    bit [1:0] unused_response;
    int write_edge;
    int read_edge;
    axi_access(1'b1, 1'b0, now, address, data, strobe, 12'h0, response, unused_data, unused_response, done,
               write_edge, read_edge);
  endtask

  task automatic axi_read(bit [11:0] address, output bit [31:0] data, output bit [1:0] response, output bit done,
                          input bit now = 1'b0);
    bit [1:0] unused_response;
    int write_edge;
    int read_edge;
    axi_access(1'b0, 1'b1, now, 12'h0, 32'h0, 4'h0, address, unused_response, data, response, done, write_edge,
               read_edge);
  endtask

  task automatic reg_write(bit [11:0] address, bit [31:0] data, bit [3:0] strobe = 4'hF, bit now = 1'b0);
    bit [1:0] response;
    bit done;
    axi_write(address, data, strobe, response, done, now);
    if (done && response !== RESP_OKAY)
      fail($sformatf("write of %h to %h answered %b", data, address, response));
    if (!done) fail($sformatf("write of %h to %h did not complete", data, address));
  endtask

  task automatic reg_read(bit [11:0] address, output bit [31:0] data, input bit now = 1'b0);
    bit [1:0] response;
    bit done;
    axi_read(address, data, response, done, now);
    if (done && response !== RESP_OKAY) fail($sformatf("read of %h answered %b", address, response));
    if (!done) fail($sformatf("read of %h did not complete", address));
  endtask

  task automatic reg_check(bit [11:0] address, bit [31:0] expected, string what, bit now = 1'b0);
    bit [31:0] data;
    reg_read(address, data, now);
    if (data !== expected) fail($sformatf("%s: register %h reads %h, expected %h", what, address, data, expected));
  endtask

  // A closed gate with link_valid high would hand the serializer the same word for ever.
  task automatic read_status(output bit [31:0] status);
    reg_read(REG_STATUS, status);
    if (!status[STATUS_GATES] && link_valid === 1'b1)
      fail($sformatf("STATUS %h shows closed gates with link_valid high", status));
    if (status[31:5] != '0) fail($sformatf("STATUS %h has unused bits set", status));
  endtask

  task automatic check_counters(string what);
    reg_check(REG_FRAMES_STARTED, 32'(started_since_reset % 65536), {what, ", FRAMES_STARTED"});
    reg_check(REG_FRAMES_SENT, 32'(trailers_since_reset % 65536), {what, ", FRAMES_SENT"});
  endtask

  task automatic wait_gates_closed(int limit, string what);
    bit [31:0] status;
    int deadline;
    deadline = cycle + limit;
    forever begin
      read_status(status);
      if (status[3:0] == 4'b0) break;
      if (cycle > deadline) begin
        fail($sformatf("%s: STATUS %h, the gates are still open %0d cycles later", what, status, limit));
        break;
      end
    end
  endtask

  task automatic background_traffic();
    bit [31:0] data;
    bit [1:0] response;
    bit done;
    background_running = 1'b1;
    while (!background_stop) begin
      data = random32();
      axi_write(REG_SCRATCH, data, 4'hF, response, done);
      if (done && response !== RESP_OKAY) fail("background write answered an error");
      if (background_stop) break;
      axi_read(REG_SCRATCH, data, response, done);
      if (done && data !== scratch_model) fail($sformatf("background read of SCRATCH %h, expected %h", data,
                                                         scratch_model));
      if (background_stop) break;
      axi_read(REG_TAG, data, response, done);
      if (done && data !== tag_model) fail($sformatf("background read of TAG %h, expected %h", data, tag_model));
    end
    background_running = 1'b0;
  endtask

  task automatic stop_background();
    background_stop = 1'b1;
    while (background_running) @(cycle_done);
    background_stop = 1'b0;
  endtask

  // WAITS AND TRIGGERS
  task automatic wait_cycles(int count);
    repeat (count) @(cycle_done);
  endtask

  task automatic wait_trailers(int count, int limit, string what);
    int deadline;
    deadline = cycle + limit;
    while (trailers_total < count && cycle < deadline) @(cycle_done);
    if (trailers_total < count)
      fail($sformatf("%s: %0d trailers after %0d cycles, expected %0d", what, trailers_total, limit, count));
  endtask

  task automatic wait_started(int count, int limit, string what);
    int deadline;
    deadline = cycle + limit;
    while (started_total < count && cycle < deadline) @(cycle_done);
    if (started_total < count)
      fail($sformatf("%s: %0d frames started after %0d cycles, expected %0d", what, started_total, limit, count));
  endtask

  task automatic wait_group(int group, int limit, string what);
    int deadline;
    deadline = cycle + limit;
    while (!(frame_active && next_group > group) && cycle < deadline) @(cycle_done);
    if (!(frame_active && next_group > group)) fail($sformatf("%s: group %0d not requested in time", what, group));
  endtask

  task automatic wait_requests_done(int limit, string what);
    int deadline;
    deadline = cycle + limit;
    while (frame_active && cycle < deadline) @(cycle_done);
    if (frame_active) fail($sformatf("%s: frame requests not finished after %0d cycles", what, limit));
  endtask

  // Place TAG writes and clears mid-frame. The model samples them at a frame's first request, the design earlier.
  task automatic wait_mid_frame(int limit);
    int deadline;
    deadline = cycle + limit;
    while (!(frame_active && next_group >= 1 && next_group <= GROUPS - 64) && cycle < deadline) @(cycle_done);
  endtask

  task automatic pulse_trigger();
    wait_cycles(1);
    frame_trigger = 1'b1;
    wait_cycles(2);
    frame_trigger = 1'b0;
    wait_cycles(2);
  endtask

  task automatic expect_started(int count, string what);
    if (started_total != count) fail($sformatf("%s: %0d frames started, expected %0d", what, started_total, count));
  endtask

  // Runs frames back to back until count have started, then clears CONTINUOUS.
  task automatic run_continuous(int count, int limit, string what);
    int first_frame;
    first_frame = started_total;
    reg_write(REG_CTRL, CTRL_CONTINUOUS);
    pulse_trigger();
    wait_started(first_frame + count, limit, what);
    reg_write(REG_CTRL, CTRL_RESET);
  endtask

  task automatic print_rate(string figure, bit check);
    longint rate;
    int window;
    window = last_take_cycle - first_take_cycle + 1;
    if (words_taken < 2) begin
      fail($sformatf("%s: no link words to measure", figure));
      return;
    end
    rate = longint'($floor(real'(words_taken) * 64.0 * 1000.0 / (real'(window) * period_ns)));
    note($sformatf("%0d link words in %0d cycles", words_taken, window));
    if (check) $display("FIGURE %s %0d", figure, rate);
    else note($sformatf("link rate %0d Mb/s", rate));
    if (check && rate < LINK_TARGET_MBPS) fail($sformatf("%s %0d is below %0d", figure, rate, LINK_TARGET_MBPS));
  endtask

  // START-UP
  task automatic init_bench();
    drive_skew_ns = 1.0;
    sample_guard_ns = 0.5;
    clock_on = 1'b1;
    cycle = 0;
    errors = 0;
    run_limit = 60000;
    scan_shifting = 1'b0;

    core_checks_on = 1'b0;
    axi_checks_on = 1'b0;
    aclk_checks_on = 1'b0;
    core_low_edges = 0;
    edges_since_rise = 0;
    core_fell = 1'b0;
    axi_edges_since_release = 0;
    axi_fell = 1'b0;
    axi_abort = 1'b0;
    both_low_edges = 0;
    edges_since_both = 0;
    aclk_started = 1'b0;
    aclk_previous = 1'b0;

    latency_min = 1;
    latency_max = 4;
    garbage = 1'b0;
    check_consecutive = 1'b0;
    forbid_activity = 1'b0;
    default_plan = uniform_plan(200);
    plan_queue.delete();
    for (int s = 0; s < STRIPS; s++) begin
      beat_due[s].delete();
      beat_serial[s].delete();
      beat_group[s].delete();
      last_due[s] = 0;
      payload[s].delete();
      strip_bursts[s] = 0;
      strip_done[s] = 1'b0;
      bit_position[s] = 0;
      group_previous[s] = -1;
      for (int g = 0; g < GROUPS; g++) begin
        hits_previous[s][g] = '0;
        hits_current[s][g] = '0;
      end
    end
    frame_active = 1'b0;
    current_serial = -1;
    next_group = 0;
    frame_start_cycle = 0;
    request_driven = 1'b0;
    serial_count = 0;
    started_total = 0;
    started_since_reset = 0;
    for (int f = 0; f < MAX_FRAMES; f++) begin
      frame_plan[f] = '0;
      frame_number[f] = 0;
      frame_tag[f] = 0;
      frame_first[f] = 1'b0;
      frame_complete[f] = 1'b0;
    end

    ctrl_model = CTRL_RESET;
    tag_model = '0;
    scratch_model = '0;
    first_model = 1'b1;

    ready_mode = READY_HIGH;
    ready_percent = 100;
    stretch_left = 0;
    hold_cycles = 1000;
    hold_left = 0;
    hold_armed = 1'b0;
    hold_active = 1'b0;

    link_previous_valid = 1'b0;
    link_previous_taken = 1'b0;
    link_previous_data = '0;
    link_previous_last = 1'b0;
    words_taken = 0;
    first_take_cycle = 0;
    last_take_cycle = 0;
    last_progress_cycle = 0;
    trailers_total = 0;
    trailers_since_reset = 0;

    link_queue.delete();
    decoder_state = 0;
    header_number = '0;
    header_tag = '0;
    header_first = 1'b0;
    decoder_resolved = 1'b0;
    decoder_serial = -1;
    decoder_crc = '0;
    decoder_count = 0;
    burst_strip = 0;
    burst_left = 0;
    burst_words = 0;
    frame_bursts = 0;
    turn_serial = -1;
    turn_previous = 0;
    turn_done = 1'b0;

    axi_edges = 0;
    axi_busy = 1'b0;
    sample_aclk = 1'b1;
    sample_awready = 1'b0;
    sample_wready = 1'b0;
    sample_bresp = '0;
    sample_bvalid = 1'b0;
    sample_arready = 1'b0;
    sample_rdata = '0;
    sample_rresp = '0;
    sample_rvalid = 1'b0;
    edge_awready = 1'b0;
    edge_wready = 1'b0;
    edge_bresp = '0;
    edge_bvalid = 1'b0;
    edge_arready = 1'b0;
    edge_rdata = '0;
    edge_rresp = '0;
    edge_rvalid = 1'b0;
    write_outstanding = 1'b0;
    read_outstanding = 1'b0;
    background_stop = 1'b0;
    background_running = 1'b0;

    case_frames = 0;
    for (int f = 0; f < CASE_FRAMES; f++)
      for (int s = 0; s < STRIPS; s++) begin
        case_offset[f][s] = 0;
        case_length[f][s] = 0;
      end

    // Ports last, so that a reset edge at time 0 finds the checks off
    clk = 1'b0;
    rst_n = 1'b0;
    s_axi_aresetn = 1'b0;
    mtx_hit = '0;
    mtx_count = '0;
    mtx_valid = '0;
    frame_trigger = 1'b0;
    link_ready = 1'b0;
    s_axi_awaddr = '0;
    s_axi_awprot = '0;
    s_axi_awvalid = 1'b0;
    s_axi_wdata = '0;
    s_axi_wstrb = '0;
    s_axi_wvalid = 1'b0;
    s_axi_bready = 1'b0;
    s_axi_araddr = '0;
    s_axi_arprot = '0;
    s_axi_arvalid = 1'b0;
    s_axi_rready = 1'b0;
    scan_en = 1'b0;
    scan_mode = 1'b0;
    scan_in = '0;

  endtask

  // Both resets are low from time 0. The AXI reset is released first.
  task automatic start_up(int axi_release = 16, int core_release = 24);
    wait_cycles(axi_release);
    s_axi_aresetn = 1'b1;
    wait_cycles(core_release - axi_release);
    rst_n = 1'b1;
    while (edges_since_rise <= CORE_RESET_HOLD + 1 || !axi_checks_on) @(cycle_done);
  endtask

  task automatic finish_checks();
    wait_cycles(40);
    if (frame_active) fail("a frame is still being requested at the end of the run");
    if (link_queue.size() > 0) fail($sformatf("%0d requested frames never reached the link", link_queue.size()));
    if (decoder_state != 0) fail($sformatf("frame %0d is still open on the link at the end of the run",
                                           header_number));
    for (int s = 0; s < STRIPS; s++)
      if (beat_due[s].size() > 0) fail($sformatf("strip %0d has matrix beats left at the end", s));
    if (link_valid === 1'b1) fail("link_valid is high at the end of the run");
    if (turn_serial >= 0 && !turn_done) fail("the merger order check never saw its frame");
    note($sformatf("%0d frames started, %0d trailers taken, %0d link words", started_total, trailers_total,
                   words_taken));
  endtask

  task automatic end_run();
    clock_on = 1'b0;
    #(4.0 * period_ns);
    if (errors == 0) begin
      $display("BENCH PASS");
      $finish;
    end else begin
      $display("BENCH FAIL: %0d errors in %s", errors, test_name);
      $fatal(1, "bench errors");
    end
  endtask

  task automatic watchdog();
    while (cycle < run_limit) @(cycle_done);
    fail($sformatf("watchdog: run %s did not finish in %0d cycles", test_name, run_limit));
    end_run();
  endtask

  // RUN: WORKLOAD
  task automatic test_workload();
    default_plan = uniform_plan(1200);
    start_up();
    run_continuous(2, 10000, "workload");
    wait_trailers(2, 20000, "workload");
    wait_gates_closed(200, "workload");
    check_counters("workload");
    finish_checks();
    print_rate("link_mbps", 1'b1);
  endtask

  // SCAN SHIFT
  // Shifting scrambles every register of a netlist, so the functional checks
  // are turned off here and the run ends after the check.
  function automatic bit [31:0] scan_next(bit [31:0] state);
    return {state[30:0], state[31] ^ state[21] ^ state[1] ^ state[0]};
  endfunction

  task automatic scan_shift_check();
    bit [31:0] state[SCAN_CHAINS];
    bit driven[SCAN_CHAINS][SCAN_CYCLES];
    logic sampled[SCAN_CHAINS][SCAN_CYCLES];
    int delay;
    bit match;

    scan_shifting = 1'b1;
    core_checks_on = 1'b0;
    aclk_checks_on = 1'b0;
    for (int chain = 0; chain < SCAN_CHAINS; chain++)
      state[chain] = mix32(run_seed + 32'(chain) * 32'h9E37_79B9) | 32'h1;
    @(cycle_done);
    scan_mode = 1'b1;
    scan_en = 1'b1;

    // SHIFT
    for (int shift = 0; shift < SCAN_CYCLES; shift++) begin
      @(cycle_done);
      for (int chain = 0; chain < SCAN_CHAINS; chain++) begin
        state[chain] = scan_next(state[chain]);
        driven[chain][shift] = state[chain][0];
        scan_in[chain] = state[chain][0];
      end
      #(period_ns - drive_skew_ns - sample_guard_ns);
      for (int chain = 0; chain < SCAN_CHAINS; chain++) sampled[chain][shift] = scan_out[chain];
    end
    @(cycle_done);
    scan_en = 1'b0;
    scan_mode = 1'b0;
    scan_in = '0;

    // MATCH
    for (int chain = 0; chain < SCAN_CHAINS; chain++) begin
      delay = -1;
      for (int trial = 0; trial <= SCAN_MAX_DELAY && delay < 0; trial++) begin
        match = 1'b1;
        for (int shift = trial; shift < SCAN_CYCLES && match; shift++)
          if (sampled[chain][shift] !== driven[chain][shift - trial]) match = 1'b0;
        if (match) delay = trial;
      end
      if (delay < 0)
        fail($sformatf("scan chain %0d: scan_out never repeats scan_in within %0d cycles", chain, SCAN_MAX_DELAY));
      else
        note($sformatf("scan chain %0d repeats scan_in after %0d cycles", chain, delay));
    end
  endtask

  // RUN: IDLE
  task automatic test_idle();
    bit [31:0] status;
    start_up();
    forbid_activity = 1'b1;
    reg_write(REG_TAG, 32'h0000_0042);
    reg_check(REG_CTRL, CTRL_RESET, "idle, CTRL");
    wait_cycles(3000);
    read_status(status);
    if (status[4:0] != 5'b10000) fail($sformatf("idle, STATUS %h, expected only a first frame pending", status));
    check_counters("idle");
    finish_checks();
  endtask

  // RUN: SPARSE AND DENSE STRIPS (DR-1)
  task automatic test_sparse_dense();
    plan_t plan;
    latency_min = 4;
    latency_max = 4;
    plan = uniform_plan(800);
    plan = strip_plan(plan, 0, 20, 20, 0, GROUPS);
    queue_plan(plan);
    plan = strip_plan(plan, 0, 5000, 0, 0, 6);
    queue_plan(plan);
    plan = strip_plan(plan, 0, 5000, 0, 600, 610);
    queue_plan(plan);
    plan = strip_plan(plan, 0, 0, 0, 0, GROUPS);
    queue_plan(plan);
    start_up();
    run_continuous(4, 12000, "sparse_dense");
    wait_trailers(4, 20000, "sparse_dense");
    check_counters("sparse_dense");
    finish_checks();
    print_rate("sparse_dense", 1'b0);
  endtask

  // RUN: BACK-TO-BACK FRAMES (DR-2)
  task automatic test_back_to_back();
    plan_t plan;
    latency_min = 4;
    latency_max = 4;
    ready_mode = READY_RANDOM;
    ready_percent = 90;
    garbage = 1'b1;
    // One strip dense at the end of each frame, the others dense at its start
    plan = uniform_plan(30);
    plan = strip_plan(plan, 0, 5000, 30, 768, GROUPS);
    for (int s = 1; s < STRIPS; s++) plan = strip_plan(plan, s, 5000, 30, 0, 48);
    queue_plan(plan);
    queue_plan(plan);
    plan = uniform_plan(30);
    plan = strip_plan(plan, 3, 5000, 30, 768, GROUPS);
    for (int s = 0; s < STRIPS - 1; s++) plan = strip_plan(plan, s, 5000, 30, 0, 48);
    queue_plan(plan);
    queue_plan(plan);
    start_up();
    run_continuous(4, 12000, "back_to_back");
    wait_trailers(4, 20000, "back_to_back");

    // Merger order after a stalled link
    // Three queued trailers hold the last frame's first grant until the link
    // resumes, so by then each strip has its first bursts waiting. The short
    // strip's only burst is five words long, which puts the pick after the
    // next one off the even spacing of full bursts.
    reg_write(REG_COMMAND, COMMAND_CLEAR);
    ready_mode = READY_LOW;
    plan = uniform_plan(0);
    queue_plan(plan);
    queue_plan(plan);
    plan = strip_plan(plan, TURN_SHORT, 10000, 0, 100, 101);
    queue_plan(plan);
    for (int s = 0; s < STRIPS; s++)
      if (s != TURN_SHORT) plan = strip_plan(plan, s, 5000, 0, GROUPS - 8, GROUPS);
    queue_plan(plan);
    turn_serial = serial_count + 3;
    run_continuous(4, 6000, "back_to_back, frames behind a stalled link");
    wait_requests_done(2000, "back_to_back, last frame behind a stalled link");
    wait_cycles(300);
    if (trailers_total != 4) fail("back_to_back: a trailer was taken with link_ready low");
    ready_mode = READY_HIGH;
    wait_trailers(8, 4000, "back_to_back, frames behind a stalled link");
    check_counters("back_to_back");
    finish_checks();
  endtask

  // RUN: GATES CLOSING AT FRAME END (DR-3)
  task automatic test_gate_close();
    bit [31:0] status;
    int trailers;
    latency_min = 4;
    latency_max = 4;
    default_plan = uniform_plan(100);
    start_up();
    wait_gates_closed(100, "gate_close, after reset");

    // Frame end with link_ready high
    pulse_trigger();
    wait_group(10, 100, "gate_close, frame 0");
    read_status(status);
    if (!status[STATUS_GATES]) fail($sformatf("gate_close: STATUS %h during a frame, gates closed", status));
    wait_trailers(1, 4000, "gate_close, frame 0");
    wait_gates_closed(60, "gate_close, frame 0");

    // Trailer held for 1000 cycles
    ready_mode = READY_HOLD_TRAILER;
    hold_armed = 1'b1;
    pulse_trigger();
    while (!hold_active && trailers_total < 2) @(cycle_done);
    if (!hold_active) fail("gate_close: the trailer of frame 1 was never held");
    wait_cycles(20);
    read_status(status);
    if (!status[STATUS_GATES] || !status[STATUS_BUSY])
      fail($sformatf("gate_close: STATUS %h with a trailer waiting on the link", status));
    wait_cycles(500);
    read_status(status);
    if (!status[STATUS_GATES] || !status[STATUS_BUSY])
      fail($sformatf("gate_close: STATUS %h with a trailer waiting on the link", status));
    wait_trailers(2, 2000, "gate_close, frame 1");
    ready_mode = READY_HIGH;
    wait_gates_closed(60, "gate_close, frame 1");

    // Link stalled from the last request for 1000 cycles
    pulse_trigger();
    wait_requests_done(3000, "gate_close, frame 2");
    ready_mode = READY_LOW;
    trailers = trailers_total;
    wait_cycles(500);
    read_status(status);
    if (!status[STATUS_GATES] || !status[STATUS_BUSY])
      fail($sformatf("gate_close: STATUS %h with words waiting on the link", status));
    wait_cycles(500);
    if (trailers_total != trailers) fail("gate_close: a trailer was taken with link_ready low");
    ready_mode = READY_HIGH;
    wait_trailers(3, 2000, "gate_close, frame 2");
    wait_gates_closed(60, "gate_close, frame 2");

    // Gates reopen on the next trigger
    reg_write(REG_COMMAND, COMMAND_TRIGGER);
    wait_group(10, 100, "gate_close, frame 3");
    read_status(status);
    if (!status[STATUS_GATES]) fail($sformatf("gate_close: STATUS %h after a trigger, gates closed", status));
    wait_trailers(4, 4000, "gate_close, frame 3");
    wait_gates_closed(60, "gate_close, frame 3");
    expect_started(4, "gate_close");
    check_counters("gate_close");
    finish_checks();
  endtask

  // RUN: SHORT CORE RESETS (DR-4)
  task automatic trigger_after_reset();
    while (edges_since_rise < CORE_RESET_HOLD) @(cycle_done);
    frame_trigger = 1'b1;
    wait_cycles(2);
    frame_trigger = 1'b0;
  endtask

  task automatic test_short_reset();
    int trailers;
    plan_t plan;
    latency_min = 4;
    latency_max = 4;
    default_plan = uniform_plan(300);
    start_up();

    // Half a cycle low between two edges
    pulse_trigger();
    wait_group(300, 2000, "short_reset, frame before the first reset");
    wait_cycles(1);
    rst_n = 1'b0;
    #(period_ns / 2.0);
    rst_n = 1'b1;
    trailers = trailers_total;
    trigger_after_reset();
    wait_trailers(trailers + 1, 4000, "short_reset, after the half-cycle pulse");

    // One cycle low
    pulse_trigger();
    wait_group(500, 2000, "short_reset, frame before the second reset");
    wait_cycles(1);
    rst_n = 1'b0;
    wait_cycles(1);
    rst_n = 1'b1;
    trailers = trailers_total;
    trigger_after_reset();
    wait_trailers(trailers + 1, 4000, "short_reset, after the one-cycle pulse");

    // Half a cycle low across a rising edge
    pulse_trigger();
    wait_group(700, 2000, "short_reset, frame before the third reset");
    wait_cycles(1);
    #(period_ns / 2.0 - drive_skew_ns);
    rst_n = 1'b0;
    wait_cycles(1);
    rst_n = 1'b1;
    trailers = trailers_total;
    trigger_after_reset();
    wait_trailers(trailers + 1, 4000, "short_reset, after the pulse across an edge");

    // Two more frames on the occupancy written after the reset
    run_continuous(2, 4000, "short_reset");
    wait_trailers(trailers + 3, 6000, "short_reset, last frames");
    wait_gates_closed(100, "short_reset");

    // One cycle in scan mode behind a stalled link
    // Scan mode bypasses the reset stretch, so the strips see one reset edge.
    // The sequencer has stopped before it, so no beat or credit is in flight.
    // The fixed hit pattern leaves a frame's last word in strip 3 waiting for
    // output FIFO room when the strips stop.
    reg_write(REG_COMMAND, COMMAND_CLEAR);
    ready_mode = READY_LOW;
    plan = uniform_plan(0);
    for (int s = 0; s < STRIPS; s++) plan = strip_plan(plan, s, 6000, 0, 100, 104);
    plan.seed = TAIL_SEED;
    repeat (TAIL_FRAMES) plan_queue.push_back(plan);
    reg_write(REG_CTRL, CTRL_CONTINUOUS);
    pulse_trigger();
    while (cycle - last_progress_cycle < QUIET_CYCLES) @(cycle_done);
    reg_write(REG_CTRL, CTRL_RESET);
    if (plan_queue.size() == 0) fail("short_reset: the stalled link took every planned frame");
    plan_queue.delete();
    scan_mode = 1'b1;
    wait_cycles(2);
    rst_n = 1'b0;
    wait_cycles(1);
    rst_n = 1'b1;
    wait_cycles(CORE_RESET_HOLD + 2);
    scan_mode = 1'b0;
    ready_mode = READY_HIGH;
    trailers = trailers_total;
    pulse_trigger();
    wait_trailers(trailers + 1, 4000, "short_reset, after the scan-mode reset");
    wait_gates_closed(100, "short_reset, after the scan-mode reset");
    check_counters("short_reset");
    finish_checks();
  endtask

  // RUN: EMPTY FRAMES AND REFERENCE CASES (DR-5, DR-10)
  task automatic test_empty_frames();
    int first_stalled;
    int stall_end;
    latency_min = 4;
    latency_max = 4;
    load_case("dr10");
    default_plan = uniform_plan(0);
    start_up();

    check_consecutive = 1'b1;
    run_continuous(3, 6000, "empty_frames");
    wait_trailers(3, 4000, "empty_frames");
    check_consecutive = 1'b0;
    wait_gates_closed(100, "empty_frames");

    if (case_frames > 0) begin
      reg_write(REG_COMMAND, COMMAND_CLEAR);
      for (int f = 0; f < case_frames; f++) plan_queue.push_back(case_plan(f));
      run_continuous(case_frames, 2000 * case_frames, "empty_frames, case dr10");
      wait_trailers(3 + case_frames, 4000, "empty_frames, case dr10");
    end

    // Empty frames queued behind a stalled link
    // The strips pass empty groups at one a cycle behind a full output FIFO, so
    // several frames wait in each strip for their burst headers. TAG and a clear
    // change during the stall, so that every queued frame carries its own
    // number, tag and first-frame flag.
    reg_write(REG_COMMAND, COMMAND_CLEAR);
    ready_mode = READY_LOW;
    first_stalled = started_total;
    reg_write(REG_CTRL, CTRL_CONTINUOUS);
    pulse_trigger();
    stall_end = cycle + STALL_CYCLES;
    for (int step = 1; step <= STALL_STEPS; step++) begin
      wait_cycles(STALL_CYCLES / (STALL_STEPS + 1));
      wait_mid_frame(stall_end - cycle);
      if (!(frame_active && next_group >= 1 && next_group <= GROUPS - 64)) continue;
      if (step % 2 == 0) reg_write(REG_COMMAND, COMMAND_CLEAR);
      else reg_write(REG_TAG, 32'h0000_5100 + 32'(step));
    end
    while (cycle < stall_end) @(cycle_done);

    // Only group 0 waits for header-queue room, and every other empty group
    // passes the strip at once, so the requests stop with exactly one input
    // buffer of the next frame out.
    if (!frame_active || next_group != CREDITS)
      fail($sformatf("empty_frames: requests behind the stalled link stopped at group %0d of a frame, expected %0d",
                     frame_active ? next_group : 0, CREDITS));
    reg_write(REG_CTRL, CTRL_RESET);
    if (started_total - first_stalled < STALL_MIN_FRAMES)
      fail($sformatf("empty_frames: %0d frames started behind the stalled link, too few to fill the strips",
                     started_total - first_stalled));
    note($sformatf("%0d frames started behind the stalled link", started_total - first_stalled));
    ready_mode = READY_HIGH;
    last_progress_cycle = cycle;
    wait_requests_done(8000, "empty_frames, stalled link");
    wait_trailers(started_total, 8000, "empty_frames, stalled link");
    wait_gates_closed(100, "empty_frames, stalled link");

    check_counters("empty_frames");
    finish_checks();
  endtask

  // RUN: POWER-ON (DR-8)
  task automatic test_power_on();
    bit [1:0] write_response;
    bit [1:0] read_response;
    bit [31:0] data;
    bit done;
    int write_edge;
    int read_edge;
    latency_min = 4;
    latency_max = 4;
    default_plan = uniform_plan(100);

    // AXI reset released 100 cycles before the core reset
    wait_cycles(30);
    s_axi_aresetn = 1'b1;
    while (!axi_checks_on) @(cycle_done);
    reg_check(REG_ID, ID_VALUE, "power_on, ID in core reset");
    reg_check(REG_SCRATCH, 32'h0, "power_on, SCRATCH reset value");
    reg_write(REG_SCRATCH, 32'h5EED_0001);
    reg_check(REG_SCRATCH, 32'h5EED_0001, "power_on, SCRATCH in core reset");
    while (cycle < 130) @(cycle_done);
    rst_n = 1'b1;

    // Write and read in the first AXI cycle after the core reset
    axi_access(1'b1, 1'b1, 1'b1, REG_TAG, 32'h0000_0BEE, 4'hF, REG_SCRATCH, write_response, data, read_response,
               done, write_edge, read_edge);
    if (!done || write_response !== RESP_OKAY || read_response !== RESP_OKAY || data !== 32'h5EED_0001)
      fail($sformatf("power_on: access after the core reset gave %b/%b, SCRATCH %h", write_response,
                     read_response, data));
    reg_check(REG_TAG, 32'h0000_0BEE, "power_on, TAG");
    reg_check(REG_ID, ID_VALUE, "power_on, ID");
    reg_check(REG_CTRL, CTRL_RESET, "power_on, CTRL");
    check_counters("power_on");
    while (edges_since_rise <= CORE_RESET_HOLD + 1) @(cycle_done);

    pulse_trigger();
    wait_trailers(1, 4000, "power_on");
    wait_gates_closed(100, "power_on");
    check_counters("power_on");
    finish_checks();
    scan_shift_check();
  endtask

  // RUN: CORE RESET ALONE
  task automatic core_reset_in_traffic(int low_cycles, bit stray_commands);
    fork
      background_traffic();
    join_none
    wait_started(started_total + 1, 3000, "core_reset");
    wait_group(400, 2000, "core_reset");
    if (words_taken == 0) fail("core_reset: the link has not started before the reset");
    wait_cycles(1);
    rst_n = 1'b0;
    if (stray_commands) begin
      wait_cycles(3);
      frame_trigger = 1'b1;
      wait_cycles(2);
      frame_trigger = 1'b0;
    end
    stop_background();
    if (stray_commands) reg_write(REG_COMMAND, COMMAND_TRIGGER | COMMAND_CLEAR);
    wait_cycles(low_cycles);
    rst_n = 1'b1;
  endtask

  task automatic test_core_reset();
    bit [31:0] status;
    int trailers;
    int trigger_cycle;
    // A request that the reset withdraws within its cycle must not have its beat out yet
    latency_min = 2;
    latency_max = 4;
    ready_mode = READY_RANDOM;
    ready_percent = 70;
    garbage = 1'b1;
    default_plan = uniform_plan(500);
    start_up();
    reg_write(REG_TAG, 32'h0000_00C1);
    reg_write(REG_SCRATCH, 32'h1234_5678);
    reg_write(REG_CTRL, CTRL_CONTINUOUS);
    pulse_trigger();

    // Triggers and commands given in reset are dropped
    core_reset_in_traffic(20, 1'b1);
    reg_check(REG_SCRATCH, scratch_model, "core_reset, SCRATCH in the first AXI cycle", 1'b1);
    reg_check(REG_TAG, 32'h0000_00C1, "core_reset, TAG");
    reg_check(REG_CTRL, CTRL_CONTINUOUS, "core_reset, CTRL");
    wait_cycles(300);
    if (started_since_reset != 0) fail("core_reset: a frame started from a trigger given in reset");
    read_status(status);
    if (status[4:0] != 5'b10000) fail($sformatf("core_reset: STATUS %h after the reset, expected only a first frame pending", status));
    check_counters("core_reset, after the first reset");

    // Trigger and AXI access in the first cycle after the reset ends
    pulse_trigger();
    core_reset_in_traffic(3, 1'b0);
    trailers = trailers_total;
    while (edges_since_rise < CORE_RESET_HOLD) @(cycle_done);
    frame_trigger = 1'b1;
    trigger_cycle = cycle;
    fork
      begin
        wait_cycles(2);
        frame_trigger = 1'b0;
      end
    join_none
    reg_check(REG_FRAMES_SENT, 32'h0, "core_reset, FRAMES_SENT in the first cycle after reset", 1'b1);
    while (started_since_reset == 0 && cycle <= trigger_cycle + 100) @(cycle_done);
    if (started_since_reset == 0) fail("core_reset: no frame from the trigger after the reset");
    else if (frame_start_cycle < trigger_cycle + 2)
      fail("core_reset: first request less than two cycles after the trigger");
    wait_started(started_total + 1, 3000, "core_reset, second frame after the reset");
    reg_write(REG_CTRL, CTRL_RESET);
    wait_trailers(trailers + 2, 12000, "core_reset");
    wait_gates_closed(100, "core_reset");
    check_counters("core_reset");
    finish_checks();
  endtask

  // RUN: AXI RESET ALONE
  task automatic test_axi_reset();
    latency_min = 1;
    latency_max = 4;
    ready_mode = READY_STRETCH;
    default_plan = uniform_plan(400);
    start_up();
    reg_write(REG_TAG, 32'h0000_7A61);
    reg_write(REG_SCRATCH, 32'hCAFE_0001);
    reg_write(REG_CTRL, CTRL_CONTINUOUS);
    pulse_trigger();

    // Reset in mid-frame with an AXI transfer open
    fork
      background_traffic();
    join_none
    wait_started(2, 3000, "axi_reset");
    wait_group(200, 2000, "axi_reset");
    while (!write_outstanding && !s_axi_awvalid && !s_axi_arvalid) @(cycle_done);
    s_axi_aresetn = 1'b0;
    stop_background();
    repeat (6) @(axi_edge_done);
    if (!frame_active) fail("axi_reset: the frame ended during the AXI reset");

    // Access in the first AXI cycle after the reset
    s_axi_aresetn = 1'b1;
    reg_check(REG_CTRL, CTRL_RESET, "axi_reset, CTRL in the first AXI cycle", 1'b1);
    reg_check(REG_TAG, 32'h0, "axi_reset, TAG");
    reg_check(REG_SCRATCH, 32'h0, "axi_reset, SCRATCH");
    wait_trailers(2, 8000, "axi_reset, frame in progress");
    wait_cycles(1200);
    expect_started(2, "axi_reset, CONTINUOUS reset");

    // Later frames take the reset tag
    pulse_trigger();
    wait_trailers(3, 6000, "axi_reset, frame after");
    wait_gates_closed(100, "axi_reset");
    check_counters("axi_reset");
    finish_checks();
  endtask

  // RUN: COMMANDS AND REGISTERS
  task automatic test_commands();
    bit [31:0] data;
    bit [31:0] status;
    bit [1:0] write_response;
    bit [1:0] read_response;
    bit done;
    int write_edge;
    int read_edge;
    plan_t quiet;
    latency_min = 1;
    latency_max = 4;
    garbage = 1'b1;
    default_plan = uniform_plan(200);
    quiet = uniform_plan(15);
    start_up();

    // Reset values
    reg_check(REG_ID, ID_VALUE, "commands, ID reset value");
    reg_check(REG_CTRL, CTRL_RESET, "commands, CTRL reset value");
    reg_check(REG_COMMAND, 32'h0, "commands, COMMAND read");
    reg_check(REG_TAG, 32'h0, "commands, TAG reset value");
    reg_check(REG_FRAMES_STARTED, 32'h0, "commands, FRAMES_STARTED reset value");
    reg_check(REG_FRAMES_SENT, 32'h0, "commands, FRAMES_SENT reset value");
    reg_check(REG_TRIG_DROPPED, 32'h0, "commands, TRIG_DROPPED reset value");
    reg_check(REG_SCRATCH, 32'h0, "commands, SCRATCH reset value");
    read_status(status);
    if (status[4:3] != 2'b10 || status[STATUS_RUNNING] || status[31:5] != '0)
      fail($sformatf("commands: STATUS %h after reset", status));

    // Read-only registers ignore writes
    reg_write(REG_ID, 32'hFFFF_FFFF);
    reg_write(REG_STATUS, 32'hFFFF_FFFF);
    reg_write(REG_FRAMES_STARTED, 32'hFFFF_FFFF);
    reg_write(REG_FRAMES_SENT, 32'hFFFF_FFFF);
    reg_write(REG_TRIG_DROPPED, 32'hFFFF_FFFF);
    reg_check(REG_ID, ID_VALUE, "commands, ID after a write");
    reg_check(REG_FRAMES_STARTED, 32'h0, "commands, FRAMES_STARTED after a write");
    reg_check(REG_FRAMES_SENT, 32'h0, "commands, FRAMES_SENT after a write");
    reg_check(REG_TRIG_DROPPED, 32'h0, "commands, TRIG_DROPPED after a write");
    wait_gates_closed(100, "commands, after writes to read-only registers");

    // Field widths and byte strobes
    reg_write(REG_CTRL, 32'hFFFF_FFFC);
    reg_check(REG_CTRL, 32'h0, "commands, CTRL unused bits");
    reg_write(REG_CTRL, 32'hFFFF_FFFF, 4'h0);
    reg_check(REG_CTRL, 32'h0, "commands, CTRL with no strobe");
    reg_write(REG_CTRL, CTRL_RESET);
    reg_write(REG_TAG, 32'hFFFF_FFFF);
    reg_check(REG_TAG, 32'h0000_FFFF, "commands, TAG width");
    reg_write(REG_TAG, 32'h0000_1200, 4'h2);
    reg_check(REG_TAG, 32'h0000_12FF, "commands, TAG byte strobe");
    reg_write(REG_SCRATCH, 32'h0123_4567);
    reg_write(REG_SCRATCH, 32'hFFFF_FFFF, 4'h5);
    reg_check(REG_SCRATCH, 32'h01FF_45FF, "commands, SCRATCH byte strobes");

    // Unmapped addresses
    axi_read(12'h024, data, read_response, done);
    if (!done || read_response !== RESP_SLVERR) fail($sformatf("commands: read of 024 answered %b", read_response));
    axi_read(12'hFFC, data, read_response, done);
    if (!done || read_response !== RESP_SLVERR) fail($sformatf("commands: read of FFC answered %b", read_response));
    axi_write(12'h024, 32'hFFFF_FFFF, 4'hF, write_response, done);
    if (!done || write_response !== RESP_SLVERR)
      fail($sformatf("commands: write to 024 answered %b", write_response));
    axi_write(12'h808, 32'hFFFF_FFFF, 4'hF, write_response, done);
    if (!done || write_response !== RESP_SLVERR)
      fail($sformatf("commands: write to 808 answered %b", write_response));
    reg_check(REG_SCRATCH, 32'h01FF_45FF, "commands, SCRATCH after unmapped writes");
    reg_check(REG_CTRL, CTRL_RESET, "commands, CTRL after unmapped writes");
    reg_check(REG_TAG, 32'h0000_12FF, "commands, TAG after unmapped writes");

    // Read and write of one register in the same AXI cycle
    reg_write(REG_SCRATCH, 32'h1111_1111);
    axi_access(1'b1, 1'b1, 1'b0, REG_SCRATCH, 32'h2222_2222, 4'hF, REG_SCRATCH, write_response, data,
               read_response, done, write_edge, read_edge);
    if (write_edge != read_edge) fail("commands: read and write were not accepted in the same AXI cycle");
    if (data !== 32'h1111_1111) fail($sformatf("commands: read beside a write gave %h, expected 11111111", data));
    reg_check(REG_SCRATCH, 32'h2222_2222, "commands, SCRATCH after the same-cycle write");
    reg_write(REG_COMMAND, COMMAND_TRIGGER | COMMAND_CLEAR, 4'hE);
    wait_cycles(50);
    expect_started(0, "commands, register accesses");

    // Clear and trigger in one write give a first frame
    reg_write(REG_TAG, 32'h0000_0001);
    pulse_trigger();
    wait_trailers(1, 4000, "commands, frame A");
    reg_write(REG_COMMAND, COMMAND_TRIGGER);
    wait_trailers(2, 4000, "commands, frame B");
    reg_write(REG_COMMAND, COMMAND_TRIGGER | COMMAND_CLEAR);
    wait_trailers(3, 4000, "commands, frame C");
    expect_started(3, "commands, frames A to C");

    // Trigger while busy, one pending and one dropped
    reg_write(REG_COMMAND, COMMAND_TRIGGER);
    wait_group(100, 200, "commands, frame D");
    reg_write(REG_COMMAND, COMMAND_TRIGGER);
    read_status(status);
    if (!status[STATUS_PENDING]) fail($sformatf("commands: STATUS %h with a trigger pending", status));
    pulse_trigger();
    reg_check(REG_TRIG_DROPPED, 32'h1, "commands, TRIG_DROPPED");
    wait_trailers(5, 8000, "commands, frames D and E");
    wait_cycles(100);
    expect_started(5, "commands, pending and dropped triggers");
    wait_gates_closed(100, "commands, after frame E");

    // Clear and tag written during a frame
    pulse_trigger();
    wait_group(300, 1000, "commands, frame F");
    reg_write(REG_COMMAND, COMMAND_CLEAR);
    reg_write(REG_TAG, 32'h0000_00F6);
    read_status(status);
    if (!status[STATUS_FIRST]) fail($sformatf("commands: STATUS %h with a clear pending", status));
    wait_requests_done(2000, "commands, frame F");
    wait_cycles(4);
    pulse_trigger();
    wait_trailers(7, 8000, "commands, frames F and G");
    wait_gates_closed(100, "commands, after frame G");
    read_status(status);
    if (status[STATUS_FIRST]) fail($sformatf("commands: STATUS %h, a first frame still pending after frame G", status));

    // Clear while the gates are closed
    reg_write(REG_COMMAND, COMMAND_CLEAR);
    read_status(status);
    if (status[STATUS_GATES] || !status[STATUS_FIRST])
      fail($sformatf("commands: STATUS %h after a clear with the gates closed", status));
    wait_cycles(50);
    pulse_trigger();
    wait_trailers(8, 4000, "commands, frame H");
    wait_gates_closed(100, "commands, after frame H");

    // Clear while frames wait behind a stalled link
    ready_mode = READY_LOW;
    queue_plan(quiet);
    queue_plan(quiet);
    queue_plan(quiet);
    pulse_trigger();
    wait_requests_done(3000, "commands, frame I");
    wait_cycles(4);
    pulse_trigger();
    wait_requests_done(3000, "commands, frame J");
    wait_cycles(4);
    reg_write(REG_COMMAND, COMMAND_CLEAR);
    pulse_trigger();
    wait_requests_done(3000, "commands, frame K");
    if (trailers_total != 8) fail("commands: a trailer was taken with link_ready low");
    ready_mode = READY_HIGH;
    wait_trailers(11, 6000, "commands, frames I to K");
    wait_gates_closed(100, "commands, at the end");
    expect_started(11, "commands");
    check_counters("commands");
    reg_check(REG_TRIG_DROPPED, 32'h1, "commands, TRIG_DROPPED at the end");

    // COMMAND.TRIGGER and a frame_trigger edge at the same edge are one trigger
    fork
      begin
        while (s_axi_awready !== 1'b1) @(cycle_done);
        @(cycle_done);
        frame_trigger = 1'b1;
        wait_cycles(2);
        frame_trigger = 1'b0;
      end
    join_none
    reg_write(REG_COMMAND, COMMAND_TRIGGER);
    wait_trailers(12, 4000, "commands, frame L");
    wait_gates_closed(100, "commands, after frame L");
    expect_started(12, "commands, trigger by command and pin together");
    reg_check(REG_TRIG_DROPPED, 32'h1, "commands, TRIG_DROPPED after the joint trigger");
    finish_checks();
  endtask

  // RUN: MODERATE OCCUPANCY
  task automatic test_moderate();
    default_plan = uniform_plan(450);
    start_up();
    run_continuous(3, 8000, "moderate");
    wait_trailers(3, 12000, "moderate");
    check_counters("moderate");
    finish_checks();
    print_rate("moderate_mbps", 1'b1);
  endtask

  // MAIN
  initial begin
    init_bench();
    if (!$value$plusargs("test=%s", test_name)) test_name = "workload";
    if (!$value$plusargs("period_ns=%f", period_ns)) period_ns = 13.333;
    if (!$value$plusargs("seed=%d", run_seed)) run_seed = 32'd1;
    random_state = mix32(run_seed ^ 32'h5A5E_0001) | 32'h1;
    note($sformatf("run %s, clk period %0.3f ns, seed %0d", test_name, period_ns, run_seed));

    fork
      run_clock();
      watchdog();
    join_none

    case (test_name)
      "workload": test_workload();
      "idle": test_idle();
      "sparse_dense": test_sparse_dense();
      "back_to_back": test_back_to_back();
      "gate_close": test_gate_close();
      "short_reset": test_short_reset();
      "empty_frames": test_empty_frames();
      "power_on": test_power_on();
      "core_reset": test_core_reset();
      "axi_reset": test_axi_reset();
      "commands": test_commands();
      "moderate": test_moderate();
      default: fail($sformatf("unknown run %s", test_name));
    endcase
    end_run();
  end

endmodule
