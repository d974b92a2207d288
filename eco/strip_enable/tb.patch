diff -ruN a/tb/run.sh b/tb/run.sh
--- a/tb/run.sh
+++ b/tb/run.sh
@@ -4,7 +4,7 @@
 cd "$(dirname "$0")/.."
 
 RUNS="workload idle sparse_dense back_to_back gate_close short_reset empty_frames power_on core_reset axi_reset
-      commands moderate"
+      commands moderate strip_off strip_rate enable_timing enable_resets"
 PERIOD_NS=13.333
 FILES=${TB_FILES:-tb/files.f}
 OUT=${TB_OUT:-build/tb}
diff -ruN a/tb/zse_tb.sv b/tb/zse_tb.sv
--- a/tb/zse_tb.sv
+++ b/tb/zse_tb.sv
@@ -34,6 +34,15 @@
   localparam bit [31:0] TAIL_SEED = 32'd3;   // hit pattern of the scan-mode reset in short_reset
   localparam int TAIL_FRAMES = 12;
   localparam int QUIET_CYCLES = 300;         // cycles without a request that show the sequencer has stopped
+  localparam bit [3:0] ALL_STRIPS = 4'hF;
+  localparam int COMPLETION_LIMIT = 3000;    // cycles from a frame's last request to its trailer, link ready
+  localparam int OFF_FRAMES = 8;             // a never-granted strip fills its FIFO within six empty frames
+  localparam int RATE_FRAMES = 5;
+  localparam int RATE_SPARSE = 100;          // per ten thousand
+  localparam int RATE_TOLERANCE = 8;         // cycles of frame period
+  localparam int OFF_STALL_CYCLES = 20000;   // link_ready low with every strip left out
+  localparam int HOLD_CYCLES = 1500;         // link_ready low with a first frame held behind older frames
+  localparam int HOLD_MIN_GAP = 8;           // cycles from an older frame's last beat to a held frame's first request
 
   // REGISTER MAP
   localparam bit [11:0] REG_ID = 12'h000;
@@ -45,7 +54,9 @@
   localparam bit [11:0] REG_FRAMES_SENT = 12'h018;
   localparam bit [11:0] REG_TRIG_DROPPED = 12'h01C;
   localparam bit [11:0] REG_SCRATCH = 12'h020;
-  localparam bit [31:0] ID_VALUE = 32'h5A5E0001;
+  localparam bit [11:0] REG_STRIP_EN = 12'h024;
+  localparam bit [11:0] REG_UNMAPPED = 12'h028;
+  localparam bit [31:0] ID_VALUE = 32'h5A5E0002;
   localparam bit [31:0] CTRL_RESET = 32'h00000001;
   localparam bit [31:0] CTRL_CONTINUOUS = 32'h00000003;
   localparam bit [31:0] COMMAND_TRIGGER = 32'h00000001;
@@ -68,6 +79,7 @@
   localparam bit SOURCE_CASE = 1'b1;
 
   typedef struct packed {
+    bit full_rate;                           // the frame's requests must come on consecutive cycles
     bit source;
     bit [31:0] seed;
     bit [3:0][16:0] window_rate;             // hit probability in 1/65536 for groups low to high-1
@@ -198,6 +210,7 @@
   int beat_serial[STRIPS][$];
   int beat_group[STRIPS][$];
   int last_due[STRIPS];
+  int last_beat_cycle;
   bit frame_active;
   int current_serial;
   int next_group;
@@ -211,12 +224,18 @@
   int frame_tag[MAX_FRAMES];
   bit frame_first[MAX_FRAMES];
   bit frame_complete[MAX_FRAMES];
+  bit [3:0] frame_enable[MAX_FRAMES];
+  int frame_first_request[MAX_FRAMES];
+  int frame_last_request[MAX_FRAMES];
+  int frame_trailers_before[MAX_FRAMES];    // trailers taken when the frame's first request came
 
   // REGISTER MODEL
   bit [31:0] ctrl_model;
   bit [31:0] tag_model;
   bit [31:0] scratch_model;
   bit first_model;
+  bit [3:0] strip_enable_model;
+  bit [3:0] enable_model;                    // enables of the frame that started last
 
   // SERIALIZER MODEL
   int ready_mode;
@@ -238,6 +257,9 @@
   int last_progress_cycle;
   int trailers_total;
   int trailers_since_reset;
+  int completion_limit;                      // 0 turns the frame-completion watchdog off
+  int ready_high_since;
+  int completion_reported;
 
   // LINK DECODER
   int link_queue[$];
@@ -245,6 +267,7 @@
   bit [15:0] header_number;
   bit [15:0] header_tag;
   bit header_first;
+  bit [3:0] header_enable;
   bit decoder_resolved;
   int decoder_serial;
   bit [31:0] decoder_crc;
@@ -497,6 +520,7 @@
       ctrl_model = CTRL_RESET;
       tag_model = '0;
       scratch_model = '0;
+      strip_enable_model = ALL_STRIPS;
     end
   end
 
@@ -593,6 +617,7 @@
     for (int s = 0; s < STRIPS; s++) begin
       if (beat_due[s].size() > 0 && beat_due[s][0] == cycle) begin
         mtx_valid[s] = 1'b1;
+        last_beat_cycle = cycle;
         mtx_hit[16 * s +: 16] = driven_hits(beat_serial[s][0], beat_group[s][0], s);
         mtx_count[192 * s +: 192] = driven_counts(beat_serial[s][0], beat_group[s][0], s);
         void'(beat_due[s].pop_front());
@@ -633,7 +658,8 @@
     if (group == GROUPS - 1) begin
       frame_active = 1'b0;
       frame_complete[current_serial] = 1'b1;
-      if (check_consecutive && cycle - frame_start_cycle != GROUPS - 1)
+      frame_last_request[current_serial] = cycle;
+      if ((check_consecutive || frame_plan[current_serial].full_rate) && cycle - frame_start_cycle != GROUPS - 1)
         fail($sformatf("frame %0d took %0d cycles of requests, not %0d", frame_number[current_serial],
                        cycle - frame_start_cycle + 1, GROUPS));
     end
@@ -662,6 +688,22 @@
     frame_tag[current_serial] = int'(tag_model[15:0]);
     frame_first[current_serial] = first_model;
     frame_complete[current_serial] = 1'b0;
+    // Such a frame starts only once the older frames have left the block, trailers included
+    if (first_model && strip_enable_model != enable_model && started_total > 0) begin
+      note($sformatf("frame %0d with new enables %h requested %0d cycles after the last beat of an earlier frame",
+                     frame_number[current_serial], strip_enable_model, cycle - last_beat_cycle));
+      if (cycle - last_beat_cycle < HOLD_MIN_GAP)
+        fail($sformatf("frame %0d with new enables %h requested %0d cycles after a beat of an earlier frame",
+                       frame_number[current_serial], strip_enable_model, cycle - last_beat_cycle));
+      if (link_queue.size() > 0 || decoder_state != 0)
+        fail($sformatf("frame %0d with new enables %h requested before the trailer of the frame before it",
+                       frame_number[current_serial], strip_enable_model));
+    end
+    if (first_model) enable_model = strip_enable_model;
+    frame_enable[current_serial] = enable_model;
+    frame_first_request[current_serial] = cycle;
+    frame_last_request[current_serial] = cycle;
+    frame_trailers_before[current_serial] = trailers_total;
     first_model = 1'b0;
     started_since_reset++;
     started_total++;
@@ -689,6 +731,7 @@
     started_since_reset = 0;
     trailers_since_reset = 0;
     first_model = 1'b1;
+    enable_model = ALL_STRIPS;
     link_queue.delete();
     decoder_state = 0;
     link_previous_valid = 1'b0;
@@ -728,6 +771,7 @@
       end
       default: link_ready = 1'b0;
     endcase
+    if (ready_mode != READY_HIGH) ready_high_since = cycle;
   endtask
 
   // END OF CYCLE: SAMPLES AND LINK CHECKS
@@ -793,8 +837,26 @@
                      PROGRESS_LIMIT, link_queue.size()));
       last_progress_cycle = cycle;
     end
+    completion_check();
   endtask
 
+  // With link_ready high, the trailer of the oldest open frame must follow its last request within the limit.
+  function automatic void completion_check();
+    int oldest;
+    int since;
+    if (completion_limit == 0 || ready_mode != READY_HIGH) return;
+    if (decoder_state != 0 && decoder_resolved) oldest = decoder_serial;
+    else if (link_queue.size() > 0) oldest = link_queue[0];
+    else oldest = -1;
+    if (oldest < 0 || !frame_complete[oldest] || oldest == completion_reported) return;
+    since = frame_last_request[oldest] > ready_high_since ? frame_last_request[oldest] : ready_high_since;
+    if (cycle - since > completion_limit) begin
+      fail($sformatf("frame-completion watchdog: frame %0d has no trailer %0d cycles after its last request",
+                     frame_number[oldest], completion_limit));
+      completion_reported = oldest;
+    end
+  endfunction
+
   // LINK DECODER
   function automatic bit [31:0] crc_word(bit [31:0] crc, bit [63:0] word);
     for (int i = 0; i < 64; i++) crc = (crc >> 1) ^ ((crc[0] ^ word[i]) ? 32'hEDB88320 : 32'h0);
@@ -817,10 +879,11 @@
           fail($sformatf("word %h where a frame header was due", word));
           return;
         end
-        if (word[39:33] != '0) fail($sformatf("frame header %h has nonzero bits 39:33", word));
+        if (word[39:37] != '0) fail($sformatf("frame header %h has nonzero bits 39:37", word));
         header_number = word[15:0];
         header_tag = word[31:16];
         header_first = word[32];
+        header_enable = word[36:33];
         decoder_resolved = 1'b0;
         decoder_serial = -1;
         decoder_crc = crc_word(32'hFFFFFFFF, word);
@@ -880,10 +943,18 @@
     if (header_first != frame_first[decoder_serial])
       fail($sformatf("frame %0d first-frame flag %0d, expected %0d", header_number, header_first,
                      frame_first[decoder_serial]));
+    if (header_enable != frame_enable[decoder_serial])
+      fail($sformatf("frame %0d header enables %h, expected %h", header_number, header_enable,
+                     frame_enable[decoder_serial]));
   endtask
 
+  function automatic bit [3:0] decoder_enables();
+    return decoder_serial >= 0 ? frame_enable[decoder_serial] : header_enable;
+  endfunction
+
   task automatic take_burst_header(bit [63:0] word);
     int strip;
+    bit [3:0] enables;
     if (word[63:56] != BURST_MARKER) begin
       fail($sformatf("frame %0d: word %h where a burst header was due", header_number, word));
       return;
@@ -894,6 +965,9 @@
                      header_tag, header_first));
     if (word[55:42] != '0) fail($sformatf("burst header %h has nonzero bits 55:42", word));
     if (strip_done[strip]) fail($sformatf("frame %0d: burst of strip %0d after its last word", header_number, strip));
+    enables = decoder_enables();
+    if (!enables[strip])
+      fail($sformatf("frame %0d: burst of strip %0d, which the frame leaves out", header_number, strip));
     if (word[35] != (strip_bursts[strip] == 0))
       fail($sformatf("frame %0d strip %0d burst %0d: first-burst bit %0d", header_number, strip,
                      strip_bursts[strip], word[35]));
@@ -914,6 +988,7 @@
   endtask
 
   task automatic take_trailer(bit [63:0] word);
+    bit [3:0] enables;
     resolve_frame();
     if (word[63:56] != TRAILER_MARKER) fail($sformatf("trailer %h has no marker", word));
     if (word[55:48] != '0) fail($sformatf("trailer %h has nonzero bits 55:48", word));
@@ -921,8 +996,10 @@
       fail($sformatf("frame %0d trailer word count %0d, counted %0d", header_number, word[47:32], decoder_count));
     if (word[31:0] != ~decoder_crc)
       fail($sformatf("frame %0d trailer CRC %h, computed %h", header_number, word[31:0], ~decoder_crc));
+    enables = decoder_enables();
     for (int s = 0; s < STRIPS; s++)
-      if (!strip_done[s]) fail($sformatf("frame %0d trailer before the last word of strip %0d", header_number, s));
+      if (enables[s] && !strip_done[s])
+        fail($sformatf("frame %0d trailer before the last word of strip %0d", header_number, s));
     if (decoder_serial >= 0 && decoder_serial == turn_serial) begin
       if (frame_bursts < TURN_BURSTS)
         fail($sformatf("frame %0d has %0d bursts, too few for the merger order check", header_number, frame_bursts));
@@ -1142,6 +1219,7 @@
       REG_CTRL: ctrl_model = merge_bytes(ctrl_model, data, strobe) & 32'h3;
       REG_TAG: tag_model = merge_bytes(tag_model, data, strobe) & 32'hFFFF;
       REG_SCRATCH: scratch_model = merge_bytes(scratch_model, data, strobe);
+      REG_STRIP_EN: if (strobe[0]) strip_enable_model = data[3:0];
       REG_COMMAND: if (strobe[0] && data[1] && !core_held()) first_model = 1'b1;
       default: ;
     endcase
@@ -1319,7 +1397,22 @@
     reg_read(REG_STATUS, status);
     if (!status[STATUS_GATES] && link_valid === 1'b1)
       fail($sformatf("STATUS %h shows closed gates with link_valid high", status));
-    if (status[31:5] != '0) fail($sformatf("STATUS %h has unused bits set", status));
+    if (status[31:9] != '0) fail($sformatf("STATUS %h has unused bits set", status));
+    if (status[8:5] != enable_model && status[8:5] != next_enables())
+      fail($sformatf("STATUS %h gives enables %h, the last frame started with %h", status, status[8:5],
+                     enable_model));
+  endtask
+
+  // Enables that the next frame to start will carry
+  function automatic bit [3:0] next_enables();
+    return first_model ? strip_enable_model : enable_model;
+  endfunction
+
+  task automatic check_status(bit [8:0] expected, bit [8:0] care, string what);
+    bit [31:0] status;
+    read_status(status);
+    if ((status[8:0] & care) != (expected & care))
+      fail($sformatf("%s: STATUS %h, expected %h in bits %h", what, status, expected, care));
   endtask
 
   task automatic check_counters(string what);
@@ -1492,6 +1585,7 @@
         hits_current[s][g] = '0;
       end
     end
+    last_beat_cycle = 0;
     frame_active = 1'b0;
     current_serial = -1;
     next_group = 0;
@@ -1506,12 +1600,18 @@
       frame_tag[f] = 0;
       frame_first[f] = 1'b0;
       frame_complete[f] = 1'b0;
+      frame_enable[f] = '0;
+      frame_first_request[f] = 0;
+      frame_last_request[f] = 0;
+      frame_trailers_before[f] = 0;
     end
 
     ctrl_model = CTRL_RESET;
     tag_model = '0;
     scratch_model = '0;
     first_model = 1'b1;
+    strip_enable_model = ALL_STRIPS;
+    enable_model = ALL_STRIPS;
 
     ready_mode = READY_HIGH;
     ready_percent = 100;
@@ -1531,12 +1631,16 @@
     last_progress_cycle = 0;
     trailers_total = 0;
     trailers_since_reset = 0;
+    completion_limit = 0;
+    ready_high_since = 0;
+    completion_reported = -1;
 
     link_queue.delete();
     decoder_state = 0;
     header_number = '0;
     header_tag = '0;
     header_first = 1'b0;
+    header_enable = '0;
     decoder_resolved = 1'b0;
     decoder_serial = -1;
     decoder_crc = '0;
@@ -2201,7 +2305,7 @@
     reg_check(REG_TRIG_DROPPED, 32'h0, "commands, TRIG_DROPPED reset value");
     reg_check(REG_SCRATCH, 32'h0, "commands, SCRATCH reset value");
     read_status(status);
-    if (status[4:3] != 2'b10 || status[STATUS_RUNNING] || status[31:5] != '0)
+    if (status[4:3] != 2'b10 || status[STATUS_RUNNING] || status[31:9] != '0 || status[8:5] != ALL_STRIPS)
       fail($sformatf("commands: STATUS %h after reset", status));
 
     // Read-only registers ignore writes
@@ -2231,13 +2335,13 @@
     reg_check(REG_SCRATCH, 32'h01FF_45FF, "commands, SCRATCH byte strobes");
 
     // Unmapped addresses
-    axi_read(12'h024, data, read_response, done);
-    if (!done || read_response !== RESP_SLVERR) fail($sformatf("commands: read of 024 answered %b", read_response));
+    axi_read(REG_UNMAPPED, data, read_response, done);
+    if (!done || read_response !== RESP_SLVERR) fail($sformatf("commands: read of 028 answered %b", read_response));
     axi_read(12'hFFC, data, read_response, done);
     if (!done || read_response !== RESP_SLVERR) fail($sformatf("commands: read of FFC answered %b", read_response));
-    axi_write(12'h024, 32'hFFFF_FFFF, 4'hF, write_response, done);
+    axi_write(REG_UNMAPPED, 32'hFFFF_FFFF, 4'hF, write_response, done);
     if (!done || write_response !== RESP_SLVERR)
-      fail($sformatf("commands: write to 024 answered %b", write_response));
+      fail($sformatf("commands: write to 028 answered %b", write_response));
     axi_write(12'h808, 32'hFFFF_FFFF, 4'hF, write_response, done);
     if (!done || write_response !== RESP_SLVERR)
       fail($sformatf("commands: write to 808 answered %b", write_response));
@@ -2355,6 +2459,417 @@
     print_rate("moderate_mbps", 1'b1);
   endtask
 
+  // STRIP ENABLE TASKS
+  task automatic set_enables(bit [3:0] enables);
+    reg_write(REG_STRIP_EN, 32'(enables));
+    reg_write(REG_COMMAND, COMMAND_CLEAR);
+  endtask
+
+  function automatic plan_t enable_plan(bit [3:0] enables, int off_rate, int on_rate);
+    plan_t plan;
+    plan = uniform_plan(0);
+    for (int s = 0; s < STRIPS; s++)
+      plan = strip_plan(plan, s, enables[s] ? on_rate : off_rate, enables[s] ? on_rate : off_rate, 0, GROUPS);
+    return plan;
+  endfunction
+
+  // Waits until every frame started since the last core reset has its trailer
+  task automatic wait_sent(int limit, string what);
+    int deadline;
+    deadline = cycle + limit;
+    while ((frame_active || trailers_since_reset < started_since_reset) && cycle < deadline) @(cycle_done);
+    if (frame_active || trailers_since_reset < started_since_reset)
+      fail($sformatf("%s: %0d of %0d frames sent after %0d cycles", what, trailers_since_reset, started_since_reset,
+                     limit));
+  endtask
+
+  // RUN: STRIPS LEFT OUT (ER-1, ER-3)
+  task automatic test_strip_off();
+    bit [3:0] masks[5];
+    plan_t plan;
+    int first_stalled;
+    int trailers;
+    int stall_end;
+    masks = '{4'hE, 4'hD, 4'hB, 4'h7, 4'h0};
+    latency_min = 1;
+    latency_max = 4;
+    garbage = 1'b1;
+    completion_limit = COMPLETION_LIMIT;
+    run_limit = 120000;
+    start_up();
+
+    // Each strip left out alone, then all four
+    // In the first frame of a mask only the left-out strips have hits, every
+    // pixel of them, so with those hits forced to zero all four strips code
+    // empty frames and the requests must come on consecutive cycles.
+    for (int m = 0; m < 5; m++) begin
+      set_enables(masks[m]);
+      for (int f = 0; f < OFF_FRAMES; f++) begin
+        if (f == 0) plan = enable_plan(masks[m], 10000, 0);
+        else if (f == 1) plan = enable_plan(masks[m], 5000, 300);
+        else plan = enable_plan(masks[m], 0, 100);
+        plan.full_rate = f == 0 || masks[m] == 4'h0;
+        queue_plan(plan);
+      end
+      run_continuous(OFF_FRAMES, OFF_FRAMES * 3000, $sformatf("strip_off, mask %h", masks[m]));
+      wait_sent(8000, $sformatf("strip_off, mask %h", masks[m]));
+      wait_gates_closed(100, $sformatf("strip_off, mask %h", masks[m]));
+      check_status({masks[m], 5'b0}, {4'hF, 5'b11101}, $sformatf("strip_off, mask %h", masks[m]));
+    end
+
+    // Every strip left out behind a stalled link (ER-3)
+    // Frames are then a header and a trailer, which must wait for link FIFO
+    // room and a trailer entry as any frame does, so the strips and the
+    // sequencer stop and no trailer entry is overwritten.
+    ready_mode = READY_LOW;
+    first_stalled = started_total;
+    trailers = trailers_total;
+    reg_write(REG_CTRL, CTRL_CONTINUOUS);
+    pulse_trigger();
+    stall_end = cycle + OFF_STALL_CYCLES;
+    while (cycle < stall_end) @(cycle_done);
+    if (cycle - last_progress_cycle < QUIET_CYCLES)
+      fail("strip_off: requests still come behind a stalled link with every strip left out");
+    reg_write(REG_CTRL, CTRL_RESET);
+    if (trailers_total != trailers) fail("strip_off: a trailer was taken with link_ready low");
+    if (started_total - first_stalled < STALL_MIN_FRAMES)
+      fail($sformatf("strip_off: %0d frames started behind the stalled link, too few to fill the trailer queue",
+                     started_total - first_stalled));
+    note($sformatf("%0d frames started behind the stalled link with every strip left out",
+                   started_total - first_stalled));
+    ready_mode = READY_HIGH;
+    last_progress_cycle = cycle;
+    wait_sent(8000, "strip_off, stalled link");
+    if (trailers_total - trailers != started_total - first_stalled)
+      fail($sformatf("strip_off: %0d trailers for %0d frames behind the stalled link", trailers_total - trailers,
+                     started_total - first_stalled));
+    wait_gates_closed(100, "strip_off, stalled link");
+
+    // Every strip rejoins at a first frame
+    set_enables(ALL_STRIPS);
+    queue_plan(uniform_plan(200));
+    queue_plan(uniform_plan(200));
+    run_continuous(2, 6000, "strip_off, all strips back");
+    wait_sent(6000, "strip_off, all strips back");
+    wait_gates_closed(100, "strip_off, all strips back");
+    check_counters("strip_off");
+    finish_checks();
+  endtask
+
+  // RUN: FRAME RATE WITH A DENSE STRIP LEFT OUT (ER-2)
+  // The sequencer serves all four strips together, so a strip that is left out
+  // but still coded would set the frame period through its packer.
+  task automatic test_strip_rate();
+    plan_t sparse;
+    plan_t dense;
+    int disabled_first;
+    real reference;
+    real disabled;
+    latency_min = 4;
+    latency_max = 4;
+    completion_limit = COMPLETION_LIMIT;
+    run_limit = 120000;
+    sparse = uniform_plan(RATE_SPARSE);
+    dense = strip_plan(sparse, 3, 10000, 10000, 0, GROUPS);
+    disabled_first = RATE_FRAMES;
+
+    // The last reference frame has strip 3 fully hit in its final groups, which
+    // must keep their hits although the next frame leaves strip 3 out.
+    for (int f = 0; f < RATE_FRAMES - 1; f++) queue_plan(sparse);
+    queue_plan(strip_plan(sparse, 3, 10000, RATE_SPARSE, GROUPS - 16, GROUPS));
+    for (int f = 0; f < RATE_FRAMES; f++) queue_plan(dense);
+    start_up();
+    reg_write(REG_CTRL, CTRL_CONTINUOUS);
+    pulse_trigger();
+
+    // STRIP_EN written without a clear
+    wait_started(2, 4000, "strip_rate, reference frame 1");
+    wait_mid_frame(2000);
+    reg_write(REG_STRIP_EN, 32'h7);
+    wait_started(4, 4000, "strip_rate, reference frame 3");
+    wait_mid_frame(2000);
+    check_status({4'hF, 5'b00001}, {4'hF, 5'b00001}, "strip_rate, STRIP_EN written without a clear");
+
+    // A clear in the last reference frame
+    wait_started(RATE_FRAMES, 4000, "strip_rate, last reference frame");
+    wait_mid_frame(2000);
+    reg_write(REG_COMMAND, COMMAND_CLEAR);
+    wait_started(disabled_first + RATE_FRAMES, RATE_FRAMES * 12000, "strip_rate, strip 3 left out");
+    check_status({4'h7, 5'b00001}, {4'hF, 5'b00001}, "strip_rate, strip 3 left out");
+    reg_write(REG_CTRL, CTRL_RESET);
+    wait_sent(8000, "strip_rate, strip 3 left out");
+    wait_gates_closed(100, "strip_rate, strip 3 left out");
+
+    // Frame periods, first request to first request
+    if (started_total < disabled_first + RATE_FRAMES) begin
+      fail("strip_rate: too few frames to measure the frame period");
+    end else begin
+      reference = real'(frame_first_request[RATE_FRAMES - 1] - frame_first_request[0]) / real'(RATE_FRAMES - 1);
+      disabled = real'(frame_first_request[disabled_first + RATE_FRAMES - 1] - frame_first_request[disabled_first])
+                 / real'(RATE_FRAMES - 1);
+      note($sformatf("frame period %0.1f cycles with all four strips sparse, %0.1f with strip 3 left out", reference,
+                     disabled));
+      $display("FIGURE disabled_frame_cycles %0d", int'(disabled));
+      if (disabled > reference + RATE_TOLERANCE || disabled < reference - RATE_TOLERANCE)
+        fail($sformatf("strip_rate: frame period %0.1f cycles with strip 3 left out, %0.1f with all strips sparse",
+                       disabled, reference));
+    end
+
+    // Strip 3 rejoins at the next first frame
+    set_enables(ALL_STRIPS);
+    queue_plan(sparse);
+    pulse_trigger();
+    wait_sent(4000, "strip_rate, strip 3 back");
+    wait_gates_closed(100, "strip_rate, strip 3 back");
+    check_counters("strip_rate");
+    finish_checks();
+  endtask
+
+  // RUN: WHEN THE ENABLES ACT (ER-4)
+  task automatic test_enable_timing();
+    bit [31:0] data;
+    int first;
+    int trailers;
+    int held;
+    int resume_trailers;
+    plan_t empty;
+    latency_min = 1;
+    latency_max = 4;
+    garbage = 1'b1;
+    completion_limit = COMPLETION_LIMIT;
+    default_plan = uniform_plan(200);
+    empty = uniform_plan(0);
+    start_up();
+
+    // Register fields
+    reg_check(REG_ID, ID_VALUE, "enable_timing, ID");
+    reg_check(REG_STRIP_EN, 32'(ALL_STRIPS), "enable_timing, STRIP_EN reset value");
+    reg_write(REG_STRIP_EN, 32'hFFFF_FFF0);
+    reg_check(REG_STRIP_EN, 32'h0, "enable_timing, STRIP_EN width");
+    reg_write(REG_STRIP_EN, 32'hFFFF_FFFF, 4'hE);
+    reg_check(REG_STRIP_EN, 32'h0, "enable_timing, STRIP_EN without byte 0");
+    reg_write(REG_STRIP_EN, 32'h0000_000F, 4'h1);
+    reg_check(REG_STRIP_EN, 32'(ALL_STRIPS), "enable_timing, STRIP_EN byte 0");
+
+    // STRIP_EN written with the gates closed, then CLEAR with TRIGGER (ER-4)
+    pulse_trigger();
+    wait_sent(4000, "enable_timing, frame with every strip");
+    wait_gates_closed(100, "enable_timing, frame with every strip");
+    reg_write(REG_STRIP_EN, 32'h7);
+    wait_cycles(50);
+    check_status({4'hF, 5'b00000}, {4'hF, 5'b10101}, "enable_timing, STRIP_EN written with the gates closed");
+    reg_write(REG_COMMAND, COMMAND_CLEAR | COMMAND_TRIGGER);
+    wait_group(100, 200, "enable_timing, frame from closed gates");
+    check_status({4'h7, 5'b00101}, {4'hF, 5'b10101}, "enable_timing, frame from closed gates");
+    wait_sent(4000, "enable_timing, frame from closed gates");
+    wait_gates_closed(100, "enable_timing, frame from closed gates");
+    check_status({4'h7, 5'b0}, {4'hF, 5'b10101}, "enable_timing, after the frame from closed gates");
+
+    // A clear held with the gates closed, then a trigger on the pin
+    reg_write(REG_STRIP_EN, 32'h9);
+    reg_write(REG_COMMAND, COMMAND_CLEAR);
+    wait_cycles(200);
+    check_status({4'h7, 5'b10000}, {4'hF, 5'b10101}, "enable_timing, clear held with the gates closed");
+    pulse_trigger();
+    wait_sent(4000, "enable_timing, frame after a held clear");
+    wait_gates_closed(100, "enable_timing, frame after a held clear");
+    check_status({4'h9, 5'b0}, {4'hF, 5'b10101}, "enable_timing, after the frame after a held clear");
+
+    // A trigger without a clear keeps the enables
+    reg_write(REG_STRIP_EN, 32'h6);
+    first = started_total;
+    reg_write(REG_COMMAND, COMMAND_TRIGGER);
+    wait_started(first + 1, 100, "enable_timing, trigger without a clear");
+    wait_sent(4000, "enable_timing, trigger without a clear");
+    wait_gates_closed(100, "enable_timing, trigger without a clear");
+
+    // STRIP_EN written during a frame
+    first = started_total;
+    reg_write(REG_CTRL, CTRL_CONTINUOUS);
+    pulse_trigger();
+    wait_mid_frame(2000);
+    reg_write(REG_STRIP_EN, 32'h5);
+    wait_started(first + 3, 8000, "enable_timing, STRIP_EN written during a frame");
+    wait_mid_frame(2000);
+    check_status({4'h9, 5'b00001}, {4'hF, 5'b10001}, "enable_timing, STRIP_EN written during a frame");
+    reg_write(REG_CTRL, CTRL_RESET);
+    wait_sent(8000, "enable_timing, STRIP_EN written during a frame");
+    wait_gates_closed(100, "enable_timing, STRIP_EN written during a frame");
+    reg_check(REG_STRIP_EN, 32'h5, "enable_timing, STRIP_EN written during a frame");
+
+    // A clear behind a stalled link with the enables unchanged starts at once
+    reg_write(REG_STRIP_EN, 32'h9);
+    ready_mode = READY_LOW;
+    trailers = trailers_total;
+    repeat (3) queue_plan(empty);
+    pulse_trigger();
+    wait_requests_done(3000, "enable_timing, frame before an unchanged clear");
+    wait_cycles(4);
+    pulse_trigger();
+    wait_requests_done(3000, "enable_timing, frame before an unchanged clear");
+    wait_cycles(4);
+    first = started_total;
+    reg_write(REG_COMMAND, COMMAND_CLEAR | COMMAND_TRIGGER);
+    wait_started(first + 1, 200, "enable_timing, clear with unchanged enables behind a stalled link");
+    wait_requests_done(3000, "enable_timing, clear with unchanged enables behind a stalled link");
+    if (trailers_total != trailers) fail("enable_timing: a trailer was taken with link_ready low");
+    ready_mode = READY_HIGH;
+    wait_sent(6000, "enable_timing, clear with unchanged enables behind a stalled link");
+    wait_gates_closed(100, "enable_timing, clear with unchanged enables behind a stalled link");
+
+    // A clear behind a stalled link with new enables
+    // With six empty frames queued, the trailer queue holds the first grant of
+    // the fifth, so words of older frames stay in the strips and the first frame
+    // with the new enables must wait for the link.
+    reg_write(REG_STRIP_EN, 32'h6);
+    ready_mode = READY_LOW;
+    trailers = trailers_total;
+    first = started_total;
+    repeat (6) queue_plan(empty);
+    reg_write(REG_CTRL, CTRL_CONTINUOUS);
+    pulse_trigger();
+    wait_started(first + 6, 8000, "enable_timing, frames behind a stalled link");
+    reg_write(REG_CTRL, CTRL_RESET);
+    wait_requests_done(2000, "enable_timing, frames behind a stalled link");
+    reg_read(REG_TRIG_DROPPED, data);
+    held = started_total;
+    reg_write(REG_COMMAND, COMMAND_CLEAR | COMMAND_TRIGGER);
+    wait_cycles(HOLD_CYCLES);
+    if (started_total != held)
+      fail("enable_timing: a first frame with new enables started while older frames waited in the strips");
+    check_status({4'h9, 5'b11000}, {4'hF, 5'b11001}, "enable_timing, first frame held");
+    pulse_trigger();
+    reg_check(REG_TRIG_DROPPED, data + 1, "enable_timing, trigger while a first frame is held");
+    if (trailers_total != trailers) fail("enable_timing: a trailer was taken with link_ready low");
+    resume_trailers = trailers_total;
+    ready_mode = READY_HIGH;
+    wait_started(held + 1, 4000, "enable_timing, held first frame");
+    if (started_total > held && frame_trailers_before[held] <= resume_trailers)
+      fail("enable_timing: the held first frame started before any older frame had left the link");
+    check_status({4'h6, 5'b00001}, {4'hF, 5'b11001}, "enable_timing, held first frame running");
+    wait_sent(6000, "enable_timing, held first frame");
+    wait_gates_closed(100, "enable_timing, at the end");
+    check_counters("enable_timing");
+    finish_checks();
+  endtask
+
+  // RUN: RESETS WITH STRIPS LEFT OUT
+  task automatic test_enable_resets();
+    bit [3:0] core_masks[4];
+    bit [3:0] axi_masks[2];
+    bit [31:0] status;
+    bit [1:0] write_response;
+    bit [1:0] read_response;
+    bit done;
+    int write_edge;
+    int read_edge;
+    int first;
+    core_masks = '{4'h6, 4'h9, 4'h0, 4'hF};
+    axi_masks = '{4'h5, 4'hA};
+    latency_min = 2;
+    latency_max = 4;
+    ready_mode = READY_RANDOM;
+    ready_percent = 70;
+    garbage = 1'b1;
+    default_plan = uniform_plan(500);
+    run_limit = 100000;
+    start_up();
+
+    // Core reset alone in mid-traffic, once with each mask in force
+    // The second reset comes just after a frame's last request, while the
+    // left-out strips' last bursts of that frame are being dropped.
+    reg_write(REG_STRIP_EN, 32'(core_masks[0]));
+    reg_write(REG_CTRL, CTRL_CONTINUOUS);
+    for (int k = 0; k < 3; k++) begin
+      first = started_total;
+      pulse_trigger();
+      wait_started(first + 2, 8000, "enable_resets, core reset");
+      if (k == 1) begin
+        wait_requests_done(4000, "enable_resets, core reset");
+        wait_cycles(10);
+      end else begin
+        wait_group(k == 0 ? 400 : 700, 4000, "enable_resets, core reset");
+        wait_cycles(1);
+      end
+      if (words_taken == 0) fail("enable_resets: the link has not started before the core reset");
+      rst_n = 1'b0;
+      wait_cycles(20);
+      rst_n = 1'b1;
+      reg_check(REG_STRIP_EN, 32'(core_masks[k]), "enable_resets, STRIP_EN after a core reset", 1'b1);
+
+      // Write STRIP_EN and read STATUS in the first cycle after the core reset ends
+      while (edges_since_rise < CORE_RESET_HOLD) @(cycle_done);
+      axi_access(1'b1, 1'b1, 1'b1, REG_STRIP_EN, 32'(core_masks[k + 1]), 4'hF, REG_STATUS, write_response, status,
+                 read_response, done, write_edge, read_edge);
+      if (!done || write_response !== RESP_OKAY || read_response !== RESP_OKAY)
+        fail($sformatf("enable_resets: access after the core reset gave %b/%b", write_response, read_response));
+      else if (status[8:5] != ALL_STRIPS || !status[STATUS_FIRST] || status[STATUS_RUNNING])
+        fail($sformatf("enable_resets: STATUS %h in the first cycle after the core reset", status));
+      reg_check(REG_STRIP_EN, 32'(core_masks[k + 1]), "enable_resets, STRIP_EN written after the core reset");
+      wait_cycles(100);
+      if (started_since_reset != 0) fail("enable_resets: a frame started after the core reset without a trigger");
+    end
+
+    // Frames with every strip after the last core reset
+    first = started_total;
+    pulse_trigger();
+    wait_started(first + 2, 8000, "enable_resets, after the core resets");
+    reg_write(REG_CTRL, CTRL_RESET);
+    wait_sent(12000, "enable_resets, after the core resets");
+    wait_gates_closed(100, "enable_resets, after the core resets");
+    check_counters("enable_resets, after the core resets");
+
+    // AXI reset alone in mid-traffic, once with each mask in force
+    ready_mode = READY_STRETCH;
+    latency_min = 1;
+    default_plan = uniform_plan(400);
+    for (int k = 0; k < 2; k++) begin
+      set_enables(axi_masks[k]);
+      reg_write(REG_TAG, 32'h0000_E500 + 32'(k));
+      reg_write(REG_CTRL, CTRL_CONTINUOUS);
+      first = started_total;
+      pulse_trigger();
+      wait_started(first + 1, 3000, "enable_resets, AXI reset");
+      fork
+        background_traffic();
+      join_none
+      wait_started(first + 2, 6000, "enable_resets, AXI reset");
+      wait_group(200 + 300 * k, 4000, "enable_resets, AXI reset");
+      while (!write_outstanding && !s_axi_awvalid && !s_axi_arvalid) @(cycle_done);
+      s_axi_aresetn = 1'b0;
+      stop_background();
+      repeat (6) @(axi_edge_done);
+      if (!frame_active) fail("enable_resets: the frame ended during the AXI reset");
+      s_axi_aresetn = 1'b1;
+
+      // The first AXI cycle after the reset: STRIP_EN is back at 0xF, STATUS keeps the frame's enables
+      if (k == 0) begin
+        reg_check(REG_STRIP_EN, 32'(ALL_STRIPS), "enable_resets, STRIP_EN in the first AXI cycle", 1'b1);
+        check_status({axi_masks[k], 5'b0}, {4'hF, 5'b0}, "enable_resets, STATUS after the AXI reset");
+      end else begin
+        axi_access(1'b1, 1'b1, 1'b1, REG_STRIP_EN, 32'h3, 4'hF, REG_STATUS, write_response, status, read_response,
+                   done, write_edge, read_edge);
+        if (!done || write_response !== RESP_OKAY || read_response !== RESP_OKAY)
+          fail($sformatf("enable_resets: access after the AXI reset gave %b/%b", write_response, read_response));
+        else if (status[8:5] != axi_masks[k])
+          fail($sformatf("enable_resets: STATUS %h in the first AXI cycle after the AXI reset", status));
+        reg_check(REG_STRIP_EN, 32'h3, "enable_resets, STRIP_EN written after the AXI reset");
+      end
+      wait_sent(8000, "enable_resets, frame during the AXI reset");
+
+      // Later frames keep the sample until the next first frame
+      pulse_trigger();
+      wait_sent(6000, "enable_resets, frame after the AXI reset");
+      first = started_total;
+      reg_write(REG_COMMAND, COMMAND_CLEAR | COMMAND_TRIGGER);
+      wait_started(first + 1, 4000, "enable_resets, first frame after the AXI reset");
+      wait_sent(6000, "enable_resets, first frame after the AXI reset");
+      wait_gates_closed(200, "enable_resets, after the AXI reset");
+    end
+    check_counters("enable_resets");
+    finish_checks();
+  endtask
+
   // MAIN
   initial begin
     init_bench();
@@ -2382,6 +2897,10 @@
       "axi_reset": test_axi_reset();
       "commands": test_commands();
       "moderate": test_moderate();
+      "strip_off": test_strip_off();
+      "strip_rate": test_strip_rate();
+      "enable_timing": test_enable_timing();
+      "enable_resets": test_enable_resets();
       default: fail($sformatf("unknown run %s", test_name));
     endcase
     end_run();
