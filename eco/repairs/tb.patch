diff -ruN a/tb/zse_tb.sv b/tb/zse_tb.sv
--- a/tb/zse_tb.sv
+++ b/tb/zse_tb.sv
@@ -47,6 +47,17 @@
   localparam int WINDOW_GROUPS = 300;        // groups left in a frame when a timed access begins
   localparam int TRAFFIC_STEPS = 150;
   localparam int AXI_RESET_EDGES = 6;        // AXI edges with s_axi_aresetn low
+  localparam int DENSE_STRIP = 0;
+  localparam int DENSE_FRAMES = 6;           // a first frame, then the measured ones
+  localparam int DENSE_SHARE_PERCENT = 95;   // of the packer's rate that the link must take
+  localparam int FULL_RECORD_CYCLES = 4;     // 197 bits: short skip, terminator and 16 counts
+  localparam int PIN_EDGE_FIRST = 8;         // edges after rst_n rises at which a trigger is tried
+  localparam int PIN_EDGE_LAST = 12;
+  localparam int START_WINDOW = 300;         // cycles in which a trigger must have started its frame
+  localparam int HELD_EDGE_FIRST = 12;       // edges at which the trigger acts, one after the pin's first high sample
+  localparam int HELD_EDGE_LAST = 31;
+  localparam bit [3:0] HELD_ENABLES = 4'hC;
+  localparam int HELD_START_LIMIT = 1000;    // above the longest wait for older frames to drain, about 905 cycles
 
   // REGISTER MAP
   localparam bit [11:0] REG_ID = 12'h000;
@@ -292,6 +303,14 @@
   int group_previous[STRIPS];
   bit [15:0] hits_previous[STRIPS][GROUPS];
   bit [15:0] hits_current[STRIPS][GROUPS];
+  int record_cycles[STRIPS];                 // packer cycles of the records parsed so far, end code included
+
+  // FRAME RECORD AT THE TRAILER
+  int frame_trailer_cycle[MAX_FRAMES];
+  int frame_words_taken[MAX_FRAMES];         // link words taken up to and with the trailer
+  int frame_strip_payload[MAX_FRAMES][STRIPS];
+  int frame_strip_bursts[MAX_FRAMES][STRIPS];
+  int frame_record_cycles[MAX_FRAMES][STRIPS];
 
   // MERGER ORDER
   int turn_serial;                           // frame whose first bursts must come in turn, -1 for none
@@ -905,6 +924,7 @@
           payload[s].delete();
           bit_position[s] = 0;
           group_previous[s] = -1;
+          record_cycles[s] = 0;
           for (int g = 0; g < GROUPS; g++) hits_current[s][g] = '0;
         end
         decoder_state = 1;
@@ -1023,6 +1043,13 @@
       if (!frame_complete[decoder_serial])
         fail($sformatf("frame %0d trailer before its last matrix request", header_number));
       if (frame_plan[decoder_serial].source == SOURCE_CASE) compare_case(int'(frame_plan[decoder_serial].case_frame));
+      frame_trailer_cycle[decoder_serial] = cycle;
+      frame_words_taken[decoder_serial] = words_taken;
+      for (int s = 0; s < STRIPS; s++) begin
+        frame_strip_payload[decoder_serial][s] = payload[s].size();
+        frame_strip_bursts[decoder_serial][s] = strip_bursts[s];
+        frame_record_cycles[decoder_serial][s] = record_cycles[s];
+      end
     end
     for (int s = 0; s < STRIPS; s++)
       for (int g = 0; g < GROUPS; g++) hits_previous[s][g] = hits_current[s][g];
@@ -1088,6 +1115,7 @@
 
   function automatic bit parse_record(int strip);
     int available;
+    int start;
     int position;
     int distance;
     int group;
@@ -1101,6 +1129,7 @@
     if (strip_done[strip]) return 1'b0;
     available = payload[strip].size() * 64;
     position = bit_position[strip];
+    start = position;
 
     if (position + 1 > available) return 1'b0;
     if (stream_bit(strip, position) == 1'b0) begin
@@ -1125,6 +1154,7 @@
           break;
         end
       bit_position[strip] = position;
+      record_cycles[strip] += (position - start + 63) / 64;
       strip_done[strip] = 1'b1;
       return 1'b0;
     end
@@ -1169,6 +1199,7 @@
     compare_group(strip, group, hits, counts);
     group_previous[strip] = group;
     bit_position[strip] = position;
+    record_cycles[strip] += (position - start + 63) / 64;
     return 1'b1;
   endfunction
 
@@ -1594,6 +1625,7 @@
       strip_done[s] = 1'b0;
       bit_position[s] = 0;
       group_previous[s] = -1;
+      record_cycles[s] = 0;
       for (int g = 0; g < GROUPS; g++) begin
         hits_previous[s][g] = '0;
         hits_current[s][g] = '0;
@@ -1618,6 +1650,13 @@
       frame_first_request[f] = 0;
       frame_last_request[f] = 0;
       frame_trailers_before[f] = 0;
+      frame_trailer_cycle[f] = -1;
+      frame_words_taken[f] = 0;
+      for (int s = 0; s < STRIPS; s++) begin
+        frame_strip_payload[f][s] = 0;
+        frame_strip_bursts[f][s] = 0;
+        frame_record_cycles[f][s] = 0;
+      end
     end
 
     ctrl_model = CTRL_RESET;
@@ -3283,6 +3322,243 @@
     finish_checks();
   endtask
 
+  // PACKER RATE TASKS
+  // The packer spends ceil(L/64) cycles on a record of L bits and one on each
+  // burst header, with one burst for every BURST_WORDS payload words. The end
+  // code is counted as a record. The strip's words on the link are timed from
+  // the trailer of the frame before the first measured frame to the trailer of
+  // the last, so every measured frame is whole.
+  task automatic check_packer_rate(string what, bit full_map);
+    int last;
+    int cycles;
+    int bursts;
+    longint strip_words;
+    longint link_words;
+    longint packer_cycles;
+    real strip_rate;
+    real link_rate;
+    real packer_rate;
+    real required;
+    last = serial_count - 1;
+    if (burst_words == 0 || last < DENSE_FRAMES - 1) begin
+      fail($sformatf("%s: %0d frames, too few to measure the packer rate", what, serial_count));
+      return;
+    end
+    strip_words = 0;
+    packer_cycles = 0;
+    for (int f = 0; f <= last; f++)
+      if (frame_trailer_cycle[f] < 0) begin
+        fail($sformatf("%s: frame %0d has no trailer to time", what, frame_number[f]));
+        return;
+      end
+    for (int f = 1; f <= last; f++) begin
+      bursts = (frame_strip_payload[f][DENSE_STRIP] + burst_words - 1) / burst_words;
+      if (frame_strip_bursts[f][DENSE_STRIP] != bursts)
+        fail($sformatf("%s: frame %0d strip %0d sent %0d bursts for %0d payload words", what, frame_number[f],
+                       DENSE_STRIP, frame_strip_bursts[f][DENSE_STRIP], frame_strip_payload[f][DENSE_STRIP]));
+      if (full_map && frame_record_cycles[f][DENSE_STRIP] != FULL_RECORD_CYCLES * GROUPS + 1)
+        fail($sformatf("%s: frame %0d strip %0d records take %0d packer cycles, a full map without changes takes %0d",
+                       what, frame_number[f], DENSE_STRIP, frame_record_cycles[f][DENSE_STRIP],
+                       FULL_RECORD_CYCLES * GROUPS + 1));
+      strip_words += frame_strip_payload[f][DENSE_STRIP] + frame_strip_bursts[f][DENSE_STRIP];
+      packer_cycles += frame_record_cycles[f][DENSE_STRIP] + bursts;
+    end
+    cycles = frame_trailer_cycle[last] - frame_trailer_cycle[0];
+    link_words = frame_words_taken[last] - frame_words_taken[0];
+    strip_rate = real'(strip_words) / real'(cycles);
+    link_rate = real'(link_words) / real'(cycles);
+    packer_rate = real'(strip_words) / real'(packer_cycles);
+    required = packer_rate * real'(DENSE_SHARE_PERCENT) / 100.0;
+    note($sformatf("%s: frames %0d to %0d, strip %0d: %0d words (burst headers included) in %0d packer cycles",
+                   what, frame_number[1], frame_number[last], DENSE_STRIP, strip_words, packer_cycles));
+    note($sformatf("%s: the link took %0d words, %0d of them from strip %0d, in %0d cycles", what, link_words,
+                   strip_words, DENSE_STRIP, cycles));
+    $display("FIGURE %s_packer_words_per_cycle %0.3f", what, packer_rate);
+    $display("FIGURE %s_required_words_per_cycle %0.3f", what, required);
+    $display("FIGURE %s_strip_words_per_cycle %0.3f", what, strip_rate);
+    $display("FIGURE %s_link_words_per_cycle %0.3f", what, link_rate);
+    if (strip_rate < required)
+      fail($sformatf("%s: strip %0d words reach the link at %0.3f a cycle, below %0d%% of the packer's %0.3f (%0.3f)",
+                     what, DENSE_STRIP, strip_rate, DENSE_SHARE_PERCENT, packer_rate, required));
+  endtask
+
+  // RUN: ONE DENSE STRIP AT ITS PACKER'S RATE
+  // Strip 0 is hit in every pixel of every frame (or in each pixel with
+  // probability one half, drawn anew for each frame), the other strips never.
+  // With the other strips empty the merger has one strip's bursts to grant.
+  task automatic test_dense_strip(bit random_map);
+    string what;
+    int rate;
+    what = random_map ? "dense_random" : "dense_strip";
+    rate = random_map ? 5000 : 10000;
+    run_limit = 200000;
+    default_plan = strip_plan(uniform_plan(0), DENSE_STRIP, rate, rate, 0, GROUPS);
+    start_up();
+    reg_write(REG_CTRL, CTRL_CONTINUOUS);
+    reg_write(REG_COMMAND, COMMAND_TRIGGER);
+    wait_started(DENSE_FRAMES, DENSE_FRAMES * 12000, what);
+    reg_write(REG_CTRL, CTRL_RESET);
+    wait_sent(20000, what);
+    wait_gates_closed(200, what);
+    check_counters(what);
+    finish_checks();
+    check_packer_rate(what, !random_map);
+  endtask
+
+  // CORE RESET TASKS
+  task automatic core_reset_pulse(int low_cycles, output int rise_cycle);
+    rst_n = 1'b0;
+    wait_cycles(low_cycles);
+    rst_n = 1'b1;
+    rise_cycle = cycle;
+  endtask
+
+  // A frame that starts is let run to its trailer, so that the next case again begins idle
+  task automatic expect_frames_after_reset(int expected, string what);
+    bit [31:0] status;
+    wait_cycles(START_WINDOW);
+    wait_sent(6000, what);
+    wait_cycles(100);
+    note($sformatf("%s: %0d frames started, expected %0d", what, started_since_reset, expected));
+    if (started_since_reset != expected)
+      fail($sformatf("%s: %0d frames started after the core reset, expected %0d", what, started_since_reset,
+                     expected));
+    read_status(status);
+    if (status[4:0] != (started_since_reset == 0 ? 5'b10000 : 5'b00000))
+      fail($sformatf("%s: STATUS %h, a trigger or frame is left over", what, status));
+    check_counters(what);
+    wait_gates_closed(200, what);
+  endtask
+
+  // RUN: TRIGGERS AT THE END OF A CORE RESET
+  // Edge k is the k-th rising edge of clk after rst_n rises. The internal reset
+  // ends after edge 10, so a pin rise that edge 10 or an earlier one samples, or
+  // a COMMAND write accepted at edge 10 or earlier, must start nothing.
+  task automatic test_reset_edges();
+    string what;
+    int rise;
+    int latency;
+    int presented;
+    int accepted;
+    garbage = 1'b1;
+    default_plan = uniform_plan(200);
+    run_limit = 100000;
+    start_up();
+
+    // Pin rising between edges k-1 and k, then held high
+    for (int k = PIN_EDGE_FIRST; k <= PIN_EDGE_LAST; k++) begin
+      what = $sformatf("reset_edges, frame_trigger first sampled high at edge %0d", k);
+      wait_gates_closed(200, what);
+      core_reset_pulse(3, rise);
+      while (edges_since_rise < k - 1) @(cycle_done);
+      frame_trigger = 1'b1;
+      note($sformatf("%s (rst_n rose after edge %0d of the bench)", what, rise));
+      expect_frames_after_reset(k > CORE_RESET_HOLD ? 1 : 0, what);
+      frame_trigger = 1'b0;
+      wait_cycles(2);
+    end
+
+    // Write latency of the port, from an AXI edge that presents the write to the edge that accepts it
+    wait_gates_closed(200, "reset_edges, write latency");
+    @(axi_edge_done);
+    presented = cycle;
+    reg_write(REG_COMMAND, 32'h0, 4'hF, 1'b1);
+    latency = command_cycle - presented;
+    note($sformatf("reset_edges: a write presented after an AXI edge is accepted %0d clk edges later", latency));
+
+    // COMMAND.TRIGGER accepted at edge a
+    // The AXI edges fall on every second clk edge, so the reset is released
+    // in the phase that puts an AXI edge at a less the write latency. A case
+    // whose write cannot be presented there is reported as unreachable and
+    // fails the run.
+    for (int a = PIN_EDGE_FIRST; a <= PIN_EDGE_LAST; a++) begin
+      what = $sformatf("reset_edges, COMMAND.TRIGGER accepted at edge %0d", a);
+      wait_gates_closed(200, what);
+      if (a - latency < 1) begin
+        fail($sformatf("%s: unreachable, the write latency of %0d edges reaches back before the reset ends", what,
+                       latency));
+        continue;
+      end
+      @(axi_edge_done);
+      if ((a - latency) % 2 != 0) wait_cycles(1);
+      core_reset_pulse(2, rise);
+      while (edges_since_rise < a - latency) @(axi_edge_done);
+      if (edges_since_rise != a - latency)
+        fail($sformatf("%s: unreachable, edge %0d after the reset is not an AXI edge", what, a - latency));
+      reg_write(REG_COMMAND, COMMAND_TRIGGER, 4'hF, 1'b1);
+      accepted = command_cycle - rise;
+      note($sformatf("reset_edges: COMMAND.TRIGGER accepted at edge %0d after rst_n rose, planned for edge %0d",
+                     accepted, a));
+      if (accepted != a) fail($sformatf("%s: the write was accepted at edge %0d instead", what, accepted));
+      expect_frames_after_reset(accepted > CORE_RESET_HOLD ? 1 : 0,
+                                $sformatf("reset_edges, COMMAND.TRIGGER accepted at edge %0d", accepted));
+    end
+    finish_checks();
+  endtask
+
+  // RUN: HELD FIRST FRAME AFTER A CORE RESET
+  // The frames before the reset enable every strip, and STRIP_EN is changed
+  // while idle, so the first frame after the reset has new enables and must
+  // wait until the block is empty. A failed RTL assertion is reported by the
+  // simulator, which fails the run, and the case notes below place it.
+  // The trigger acts at edge e, the edge after the pin's first high sample, so
+  // the earliest pin rise that may start a frame (sampled at edge 11) acts at
+  // edge 12. The sweep goes on to edge 31 so that the first high samples also
+  // cover edges 12 to 30 in full.
+  task automatic test_reset_first_frame();
+    string what;
+    bit [31:0] status;
+    int rise;
+    int trigger_cycle;
+    int first;
+    garbage = 1'b1;
+    default_plan = uniform_plan(200);
+    completion_limit = COMPLETION_LIMIT;
+    run_limit = 200000;
+    start_up();
+
+    for (int e = HELD_EDGE_FIRST; e <= HELD_EDGE_LAST; e++) begin
+      what = $sformatf("reset_first_frame, trigger at edge %0d", e);
+
+      // Frames with every strip
+      set_enables(ALL_STRIPS);
+      run_continuous(2, 6000, what);
+      wait_sent(6000, what);
+      wait_gates_closed(200, what);
+      reg_write(REG_STRIP_EN, 32'(HELD_ENABLES));
+      check_status({ALL_STRIPS, 5'b00000}, {4'hF, 5'b11111}, {what, ", STRIP_EN written while idle"});
+
+      // Core reset, then the pin first sampled high at edge e-1
+      core_reset_pulse(2, rise);
+      while (edges_since_rise < e - 2) @(cycle_done);
+      frame_trigger = 1'b1;
+      trigger_cycle = cycle;
+      note($sformatf("%s: rst_n rose after edge %0d of the bench, frame_trigger first sampled high at edge %0d", what,
+                     rise, e - 1));
+      wait_cycles(2);
+      frame_trigger = 1'b0;
+      first = started_total;
+      wait_started(first + 1, HELD_START_LIMIT, what);
+      if (started_total > first) begin
+        note($sformatf("%s: first request at edge %0d", what, frame_start_cycle - rise));
+        if (frame_start_cycle < trigger_cycle + 2)
+          fail($sformatf("%s: first request %0d cycles after the pin rose", what, frame_start_cycle - trigger_cycle));
+        if (!frame_first[first] || frame_enable[first] != HELD_ENABLES)
+          fail($sformatf("%s: the bench expects first flag %0d and enables %h", what, frame_first[first],
+                         frame_enable[first]));
+        check_status({HELD_ENABLES, 5'b00000}, {4'hF, 5'b10000}, what);
+      end
+      wait_sent(6000, what);
+      wait_cycles(START_WINDOW);
+      if (started_since_reset != 1)
+        fail($sformatf("%s: %0d frames started after the core reset, expected 1", what, started_since_reset));
+      check_status({HELD_ENABLES, 5'b00000}, {4'hF, 5'b11111}, {what, ", after the frame"});
+      check_counters(what);
+      wait_gates_closed(200, what);
+    end
+    finish_checks();
+  endtask
+
   // MAIN
   initial begin
     init_bench();
@@ -3315,6 +3591,10 @@
       "enable_timing": test_enable_timing();
       "enable_resets": test_enable_resets();
       "clear_dropped": test_clear_dropped();
+      "dense_strip": test_dense_strip(1'b0);
+      "dense_random": test_dense_strip(1'b1);
+      "reset_edges": test_reset_edges();
+      "reset_first_frame": test_reset_first_frame();
       default: fail($sformatf("unknown run %s", test_name));
     endcase
     end_run();
