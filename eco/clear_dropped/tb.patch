diff -ruN a/tb/zse_tb.sv b/tb/zse_tb.sv
--- a/tb/zse_tb.sv
+++ b/tb/zse_tb.sv
@@ -43,6 +43,10 @@
   localparam int OFF_STALL_CYCLES = 20000;   // link_ready low with every strip left out
   localparam int HOLD_CYCLES = 1500;         // link_ready low with a first frame held behind older frames
   localparam int HOLD_MIN_GAP = 8;           // cycles from an older frame's last beat to a held frame's first request
+  localparam int DROPPED_LIMIT = 65535;
+  localparam int WINDOW_GROUPS = 300;        // groups left in a frame when a timed access begins
+  localparam int TRAFFIC_STEPS = 150;
+  localparam int AXI_RESET_EDGES = 6;        // AXI edges with s_axi_aresetn low
 
   // REGISTER MAP
   localparam bit [11:0] REG_ID = 12'h000;
@@ -56,11 +60,12 @@
   localparam bit [11:0] REG_SCRATCH = 12'h020;
   localparam bit [11:0] REG_STRIP_EN = 12'h024;
   localparam bit [11:0] REG_UNMAPPED = 12'h028;
-  localparam bit [31:0] ID_VALUE = 32'h5A5E0002;
+  localparam bit [31:0] ID_VALUE = 32'h5A5E0003;
   localparam bit [31:0] CTRL_RESET = 32'h00000001;
   localparam bit [31:0] CTRL_CONTINUOUS = 32'h00000003;
   localparam bit [31:0] COMMAND_TRIGGER = 32'h00000001;
   localparam bit [31:0] COMMAND_CLEAR = 32'h00000002;
+  localparam bit [31:0] COMMAND_CLEAR_DROPPED = 32'h00000004;
   localparam int STATUS_RUNNING = 0;
   localparam int STATUS_BUSY = 1;
   localparam int STATUS_GATES = 2;
@@ -236,6 +241,10 @@
   bit first_model;
   bit [3:0] strip_enable_model;
   bit [3:0] enable_model;                    // enables of the frame that started last
+  int clear_dropped_writes;                  // accepted since the last AXI reset
+  int command_cycle;                         // clk edge that accepted the last COMMAND write
+  int pin_offset;
+  int pin_rise_cycle;
 
   // SERIALIZER MODEL
   int ready_mode;
@@ -521,6 +530,7 @@
       tag_model = '0;
       scratch_model = '0;
       strip_enable_model = ALL_STRIPS;
+      clear_dropped_writes = 0;
     end
   end
 
@@ -1220,7 +1230,11 @@
       REG_TAG: tag_model = merge_bytes(tag_model, data, strobe) & 32'hFFFF;
       REG_SCRATCH: scratch_model = merge_bytes(scratch_model, data, strobe);
       REG_STRIP_EN: if (strobe[0]) strip_enable_model = data[3:0];
-      REG_COMMAND: if (strobe[0] && data[1] && !core_held()) first_model = 1'b1;
+      REG_COMMAND: begin
+        if (strobe[0] && data[1] && !core_held()) first_model = 1'b1;
+        if (strobe[0] && data[2]) clear_dropped_writes++;
+        command_cycle = cycle;
+      end
       default: ;
     endcase
   endfunction
@@ -1612,6 +1626,10 @@
     first_model = 1'b1;
     strip_enable_model = ALL_STRIPS;
     enable_model = ALL_STRIPS;
+    clear_dropped_writes = 0;
+    command_cycle = 0;
+    pin_offset = 0;
+    pin_rise_cycle = 0;
 
     ready_mode = READY_HIGH;
     ready_percent = 100;
@@ -2330,6 +2348,8 @@
     reg_check(REG_TAG, 32'h0000_FFFF, "commands, TAG width");
     reg_write(REG_TAG, 32'h0000_1200, 4'h2);
     reg_check(REG_TAG, 32'h0000_12FF, "commands, TAG byte strobe");
+    reg_write(REG_TAG, 32'hFFFF_ABFF, 4'h1);
+    reg_check(REG_TAG, 32'h0000_12FF, "commands, TAG byte 0 alone");
     reg_write(REG_SCRATCH, 32'h0123_4567);
     reg_write(REG_SCRATCH, 32'hFFFF_FFFF, 4'h5);
     reg_check(REG_SCRATCH, 32'h01FF_45FF, "commands, SCRATCH byte strobes");
@@ -2870,6 +2890,399 @@
     finish_checks();
   endtask
 
+  // DROPPED-TRIGGER COUNT TASKS
+  task automatic check_dropped(int expected, string what);
+    reg_check(REG_TRIG_DROPPED, 32'(expected), {what, ", TRIG_DROPPED"});
+  endtask
+
+  // A timed access must end in the frame in which it began, or its outcome means nothing
+  function automatic void same_frame(int serial, string what);
+    if (!frame_active || current_serial != serial)
+      fail($sformatf("%s: the frame ended during the access, the bench's window is too short", what));
+  endfunction
+
+  // Leaves a trigger pending in a running frame with at least WINDOW_GROUPS groups still to request
+  task automatic pending_in_frame(string what);
+    bit [31:0] status;
+    int deadline;
+    deadline = cycle + 12000;
+    while (cycle < deadline) begin
+      read_status(status);
+      if (!status[STATUS_RUNNING] && !status[STATUS_PENDING]) begin
+        pulse_trigger();
+        continue;
+      end
+      while (!(frame_active && next_group >= 8 && next_group <= GROUPS - WINDOW_GROUPS) && cycle < deadline)
+        @(cycle_done);
+      read_status(status);
+      if (!(frame_active && next_group <= GROUPS - WINDOW_GROUPS + 16)) continue;
+      if (status[STATUS_PENDING]) return;
+      pulse_trigger();
+    end
+    fail($sformatf("%s: no frame with a trigger pending after 12000 cycles", what));
+  endtask
+
+  task automatic drop_triggers(int count);
+    repeat (count) pulse_trigger();
+  endtask
+
+  // Writes COMMAND with a frame_trigger rise that the core samples offset clk
+  // edges after the edge that accepts the write. The write is accepted at the
+  // AXI edge after s_axi_awready rises, two clk edges later.
+  task automatic command_with_pin(bit [31:0] command, int offset, string what);
+    pin_offset = offset;
+    pin_rise_cycle = -1;
+    fork
+      begin
+        while (s_axi_awready !== 1'b1) @(cycle_done);
+        wait_cycles(1 + pin_offset);
+        frame_trigger = 1'b1;
+        pin_rise_cycle = cycle;
+        wait_cycles(2);
+        frame_trigger = 1'b0;
+      end
+    join_none
+    reg_write(REG_COMMAND, command);
+    wait_cycles(4);
+    if (pin_rise_cycle + 1 - command_cycle != offset)
+      fail($sformatf("%s: frame_trigger sampled %0d edges after the write, not %0d", what,
+                     pin_rise_cycle + 1 - command_cycle, offset));
+  endtask
+
+  // Presents a CLEAR_DROPPED write and asserts the AXI reset delay clk edges
+  // after the AXI edge that presents it. The write is withdrawn at the first
+  // AXI edge in reset, as a master in reset does. With a delay of -1 the reset
+  // comes one AXI cycle before the write, which is then held for three AXI
+  // edges. accepted tells whether the port took the write.
+  task automatic clear_into_axi_reset(int delay, output bit accepted);
+    int edges;
+    if (axi_busy) fail("two threads share the AXI master");
+    axi_busy = 1'b1;
+    accepted = 1'b0;
+    if (delay < 0) begin
+      @(axi_edge_done);
+      s_axi_aresetn = 1'b0;
+    end
+    @(axi_edge_done);
+    s_axi_awaddr = REG_COMMAND;
+    s_axi_awprot = 3'(random32());
+    s_axi_wdata = COMMAND_CLEAR_DROPPED;
+    s_axi_wstrb = 4'hF;
+    s_axi_awvalid = 1'b1;
+    s_axi_wvalid = 1'b1;
+    s_axi_bready = 1'b1;
+    for (int k = 0; k < delay; k++) begin
+      edges = axi_edges;
+      @(cycle_done);
+      if (axi_edges != edges && edge_awready === 1'b1 && edge_wready === 1'b1) accepted = 1'b1;
+    end
+    s_axi_aresetn = 1'b0;
+    @(axi_edge_done);
+    if (delay < 0) repeat (2) @(axi_edge_done);
+    s_axi_awvalid = 1'b0;
+    s_axi_wvalid = 1'b0;
+    s_axi_bready = 1'b0;
+    axi_busy = 1'b0;
+  endtask
+
+  // RUN: CLEAR OF THE DROPPED-TRIGGER COUNT
+  task automatic test_clear_dropped();
+    bit [31:0] data;
+    bit [31:0] status;
+    bit [1:0] write_response;
+    bit [1:0] read_response;
+    bit done;
+    bit accepted;
+    int write_edge;
+    int read_edge;
+    int serial;
+    int first;
+    int expected;
+    int pending_serial;
+    int choice;
+    int dropped;
+    int clears;
+    int reads;
+    plan_t stall;
+    latency_min = 1;
+    latency_max = 4;
+    garbage = 1'b1;
+    default_plan = uniform_plan(200);
+    run_limit = 250000;
+    start_up();
+
+    // Register fields
+    reg_check(REG_ID, ID_VALUE, "clear_dropped, ID");
+    check_dropped(0, "clear_dropped, reset value");
+    reg_write(REG_COMMAND, COMMAND_CLEAR_DROPPED);
+    reg_check(REG_COMMAND, 32'h0, "clear_dropped, COMMAND read after CLEAR_DROPPED");
+    check_dropped(0, "clear_dropped, cleared at 0");
+    wait_cycles(50);
+    read_status(status);
+    if (status[4:0] != 5'b10000) fail($sformatf("clear_dropped: STATUS %h after a clear at reset", status));
+    expect_started(0, "clear_dropped, CLEAR_DROPPED alone");
+
+    // Dropped and counted, from the pin and from COMMAND
+    pending_in_frame("clear_dropped, first count");
+    serial = current_serial;
+    drop_triggers(3);
+    reg_write(REG_COMMAND, COMMAND_TRIGGER);
+    check_dropped(4, "clear_dropped, four triggers dropped");
+
+    // Only a write of bit 2 with byte 0 clears the count
+    reg_write(REG_COMMAND, COMMAND_CLEAR_DROPPED, 4'hE);
+    check_dropped(4, "clear_dropped, CLEAR_DROPPED without byte 0");
+    reg_write(REG_COMMAND, 32'hFFFF_FFF8);
+    check_dropped(4, "clear_dropped, COMMAND bits above 2");
+    reg_write(REG_COMMAND, COMMAND_CLEAR);
+    check_dropped(4, "clear_dropped, CLEAR");
+    read_status(status);
+    if (!status[STATUS_RUNNING] || !status[STATUS_PENDING] || !status[STATUS_FIRST])
+      fail($sformatf("clear_dropped: STATUS %h after CLEAR with a trigger pending", status));
+
+    // Cleared, then counted again from 0, with the frame and its pending trigger kept
+    reg_write(REG_COMMAND, COMMAND_CLEAR_DROPPED, 4'h1);
+    check_dropped(0, "clear_dropped, after the clear");
+    read_status(status);
+    if (!status[STATUS_RUNNING] || !status[STATUS_PENDING] || !status[STATUS_FIRST])
+      fail($sformatf("clear_dropped: STATUS %h after CLEAR_DROPPED, the frame or its pending trigger changed", status));
+    drop_triggers(2);
+    check_dropped(2, "clear_dropped, counted again");
+    same_frame(serial, "clear_dropped, first count");
+
+    // A clear and a dropped trigger in one cycle
+    // The pin edge is swept across the write's cycle. A TRIGGER write and a pin
+    // edge meet where they count as one trigger, and there the clear must win.
+    for (int offset = -1; offset <= 1; offset++) begin
+      pending_in_frame("clear_dropped, sweep");
+      serial = current_serial;
+      reg_read(REG_TRIG_DROPPED, data);
+      command_with_pin(COMMAND_TRIGGER, offset, "clear_dropped, TRIGGER and the pin");
+      check_dropped(int'(data) + (offset == 0 ? 1 : 2),
+                    $sformatf("clear_dropped, TRIGGER with the pin %0d edges after it", offset));
+      same_frame(serial, "clear_dropped, TRIGGER and the pin");
+
+      pending_in_frame("clear_dropped, sweep");
+      serial = current_serial;
+      drop_triggers(1);
+      command_with_pin(COMMAND_CLEAR_DROPPED, offset, "clear_dropped, CLEAR_DROPPED and the pin");
+      check_dropped(offset > 0 ? 1 : 0, $sformatf("clear_dropped, CLEAR_DROPPED with the pin %0d edges after it",
+                                                  offset));
+      same_frame(serial, "clear_dropped, CLEAR_DROPPED and the pin");
+    end
+
+    // A clear and a dropped TRIGGER in one write
+    pending_in_frame("clear_dropped, TRIGGER and CLEAR_DROPPED");
+    serial = current_serial;
+    drop_triggers(2);
+    reg_write(REG_COMMAND, COMMAND_TRIGGER | COMMAND_CLEAR_DROPPED);
+    check_dropped(0, "clear_dropped, TRIGGER and CLEAR_DROPPED in one write");
+    reg_write(REG_COMMAND, COMMAND_TRIGGER);
+    check_dropped(1, "clear_dropped, TRIGGER after TRIGGER and CLEAR_DROPPED");
+    same_frame(serial, "clear_dropped, TRIGGER and CLEAR_DROPPED");
+
+    // CLEAR_DROPPED, CLEAR and TRIGGER in one write, frame running without a pending trigger
+    first = started_total;
+    wait_started(first + 1, 4000, "clear_dropped, frame from the pending trigger");
+    while (!(frame_active && next_group >= 8) && cycle < run_limit) @(cycle_done);
+    serial = current_serial;
+    check_status(5'b00001, 5'b11001, "clear_dropped, frame without a pending trigger");
+    reg_write(REG_COMMAND, COMMAND_TRIGGER | COMMAND_CLEAR | COMMAND_CLEAR_DROPPED);
+    check_status(5'b11001, 5'b11001, "clear_dropped, three commands in a running frame");
+    check_dropped(0, "clear_dropped, three commands in a running frame");
+
+    // and with a trigger pending, which is dropped without being counted
+    drop_triggers(1);
+    check_dropped(1, "clear_dropped, trigger dropped before the three commands");
+    reg_write(REG_COMMAND, COMMAND_TRIGGER | COMMAND_CLEAR | COMMAND_CLEAR_DROPPED);
+    check_status(5'b11001, 5'b11001, "clear_dropped, three commands with a trigger pending");
+    check_dropped(0, "clear_dropped, three commands with a trigger pending");
+    same_frame(serial, "clear_dropped, three commands");
+    wait_sent(8000, "clear_dropped, first frame after the three commands");
+    if (started_total != first + 2) fail("clear_dropped: the three commands started more than one frame");
+
+    // and with the gates closed, which starts a first frame
+    pending_in_frame("clear_dropped, count before closed gates");
+    drop_triggers(3);
+    wait_sent(8000, "clear_dropped, count before closed gates");
+    wait_gates_closed(200, "clear_dropped, count before closed gates");
+    check_dropped(3, "clear_dropped, count with the gates closed");
+    first = started_total;
+    reg_write(REG_COMMAND, COMMAND_TRIGGER | COMMAND_CLEAR | COMMAND_CLEAR_DROPPED);
+    wait_started(first + 1, 100, "clear_dropped, three commands with the gates closed");
+    check_dropped(0, "clear_dropped, three commands with the gates closed");
+    wait_sent(4000, "clear_dropped, three commands with the gates closed");
+
+    // CLEAR_DROPPED alone with the gates closed: acts, and the gates stay closed
+    pending_in_frame("clear_dropped, count before closed gates");
+    drop_triggers(2);
+    wait_sent(8000, "clear_dropped, count before closed gates");
+    wait_gates_closed(200, "clear_dropped, count before closed gates");
+    check_dropped(2, "clear_dropped, count with the gates closed");
+    first = started_total;
+    forbid_activity = 1'b1;
+    reg_write(REG_COMMAND, COMMAND_CLEAR_DROPPED);
+    reg_read(REG_STATUS, status, 1'b1);
+    if (status[4:0] != 5'b00000)
+      fail($sformatf("clear_dropped: STATUS %h just after CLEAR_DROPPED with the gates closed", status));
+    check_dropped(0, "clear_dropped, CLEAR_DROPPED with the gates closed");
+    wait_cycles(100);
+    check_status(5'b00000, 5'b11111, "clear_dropped, 100 cycles after CLEAR_DROPPED with the gates closed");
+    forbid_activity = 1'b0;
+    expect_started(first, "clear_dropped, CLEAR_DROPPED with the gates closed");
+
+    // Clears in mid-traffic
+    // Frames run back to back with the link stalling at random. Triggers and
+    // clears come only in mid-frame, so the first trigger of each frame is held
+    // as pending and every later one is dropped, and the count is known exactly.
+    ready_mode = READY_RANDOM;
+    ready_percent = 70;
+    reg_write(REG_CTRL, CTRL_CONTINUOUS);
+    first = started_total;
+    expected = 0;
+    pending_serial = -1;
+    dropped = 0;
+    clears = 0;
+    reads = 0;
+    pulse_trigger();
+    for (int step = 0; step < TRAFFIC_STEPS; step++) begin
+      while (!(frame_active && next_group >= 8 && next_group <= GROUPS - WINDOW_GROUPS) && cycle < run_limit)
+        @(cycle_done);
+      serial = current_serial;
+      choice = random_range(0, 9);
+      if (choice <= 5) begin
+        if (choice <= 3) pulse_trigger();
+        else reg_write(REG_COMMAND, COMMAND_TRIGGER);
+        if (pending_serial != serial) begin
+          pending_serial = serial;
+        end else begin
+          expected++;
+          dropped++;
+        end
+      end else if (choice <= 7) begin
+        if (choice == 6) reg_write(REG_COMMAND, COMMAND_CLEAR_DROPPED);
+        else reg_write(REG_COMMAND, COMMAND_TRIGGER | COMMAND_CLEAR_DROPPED);
+        if (choice == 7) pending_serial = serial;
+        expected = 0;
+        clears++;
+      end else begin
+        check_dropped(expected, $sformatf("clear_dropped, step %0d of the traffic", step));
+        reads++;
+      end
+      same_frame(serial, "clear_dropped, traffic");
+    end
+    reg_write(REG_CTRL, CTRL_RESET);
+    ready_mode = READY_HIGH;
+    wait_sent(12000, "clear_dropped, traffic");
+    wait_gates_closed(200, "clear_dropped, traffic");
+    check_dropped(expected, "clear_dropped, after the traffic");
+    note($sformatf("traffic: %0d triggers dropped, %0d clears and %0d reads in %0d frames", dropped, clears, reads,
+                   started_total - first));
+
+    // CLEAR_DROPPED written during a core reset in mid-frame
+    pending_in_frame("clear_dropped, core reset");
+    drop_triggers(2);
+    check_dropped(expected + 2, "clear_dropped, before the core reset");
+    wait_cycles(1);
+    rst_n = 1'b0;
+    reg_write(REG_COMMAND, COMMAND_CLEAR_DROPPED);
+    check_dropped(0, "clear_dropped, in the core reset");
+    reg_write(REG_COMMAND, COMMAND_CLEAR_DROPPED);
+    wait_cycles(10);
+    rst_n = 1'b1;
+
+    // Read TRIG_DROPPED and write TRIGGER and CLEAR_DROPPED in the first cycle after the core reset ends
+    while (edges_since_rise < CORE_RESET_HOLD) @(cycle_done);
+    axi_access(1'b1, 1'b1, 1'b1, REG_COMMAND, COMMAND_TRIGGER | COMMAND_CLEAR_DROPPED, 4'hF, REG_TRIG_DROPPED,
+               write_response, data, read_response, done, write_edge, read_edge);
+    if (!done || write_response !== RESP_OKAY || read_response !== RESP_OKAY)
+      fail($sformatf("clear_dropped: access after the core reset gave %b/%b", write_response, read_response));
+    else if (data != 32'h0)
+      fail($sformatf("clear_dropped: TRIG_DROPPED %h in the first cycle after the core reset", data));
+    wait_cycles(100);
+    if (started_since_reset != 1) fail("clear_dropped: the trigger written after the core reset started no frame");
+    pending_in_frame("clear_dropped, after the core reset");
+    drop_triggers(2);
+    check_dropped(2, "clear_dropped, counted after the core reset");
+
+    // CLEAR_DROPPED meeting an AXI reset
+    // The reset comes before the write is presented, with it presented, with
+    // s_axi_awready up and just after the port takes it. The toggle of the
+    // crossing is at 0 or 1 when the reset returns it to 0, after an even or an
+    // odd number of clears.
+    for (int delay = -1; delay <= 4; delay++) begin
+      pending_in_frame("clear_dropped, AXI reset");
+      reg_write(REG_COMMAND, COMMAND_CLEAR_DROPPED);
+      if (clear_dropped_writes % 2 != (delay + 2) % 2) reg_write(REG_COMMAND, COMMAND_CLEAR_DROPPED);
+      drop_triggers(2);
+      check_dropped(2, "clear_dropped, before the AXI reset");
+      serial = current_serial;
+      clear_into_axi_reset(delay, accepted);
+      repeat (AXI_RESET_EDGES) @(axi_edge_done);
+      s_axi_aresetn = 1'b1;
+
+      // Read TRIG_DROPPED and write CLEAR_DROPPED in the first AXI cycle after the reset
+      axi_access(1'b1, 1'b1, 1'b1, REG_COMMAND, COMMAND_CLEAR_DROPPED, 4'hF, REG_TRIG_DROPPED, write_response, data,
+                 read_response, done, write_edge, read_edge);
+      if (!done || write_response !== RESP_OKAY || read_response !== RESP_OKAY)
+        fail($sformatf("clear_dropped: access after the AXI reset gave %b/%b", write_response, read_response));
+      else if (accepted && data != 32'h2 && data != 32'h0)
+        fail($sformatf("clear_dropped: TRIG_DROPPED %h after an AXI reset, expected 2 or 0", data));
+      else if (!accepted && data != 32'h2)
+        fail($sformatf("clear_dropped: TRIG_DROPPED %h after an AXI reset %0d edges after CLEAR_DROPPED was presented",
+                       data, delay));
+      if (accepted)
+        note($sformatf("CLEAR_DROPPED taken just before an AXI reset: TRIG_DROPPED %0d, %s", data,
+                       data == 0 ? "the clear acted" : "the clear was lost"));
+      check_dropped(0, "clear_dropped, CLEAR_DROPPED written after the AXI reset");
+      same_frame(serial, "clear_dropped, AXI reset");
+      if (accepted != (delay == 4)) note($sformatf("CLEAR_DROPPED %s by the port with the AXI reset %0d edges after it",
+                                                  accepted ? "taken" : "not taken", delay));
+    end
+    wait_sent(8000, "clear_dropped, AXI resets");
+    wait_gates_closed(200, "clear_dropped, AXI resets");
+
+    // CLEAR_DROPPED with the count at 65,535
+    // Behind a stalled link a dense frame runs out of credits, so it stays
+    // running with its trigger pending while the pin rises every second cycle.
+    stall = strip_plan(uniform_plan(0), 0, 10000, 0, 0, 256);
+    queue_plan(stall);
+    ready_mode = READY_LOW;
+    reg_write(REG_COMMAND, COMMAND_CLEAR_DROPPED);
+    pulse_trigger();
+    while (cycle - last_progress_cycle < QUIET_CYCLES && cycle < run_limit) @(cycle_done);
+    serial = current_serial;
+    if (!frame_active || next_group >= GROUPS - 1) fail("clear_dropped: the dense frame did not stall");
+    pulse_trigger();
+    check_status(5'b01001, 5'b11001, "clear_dropped, stalled frame with a trigger pending");
+    check_dropped(0, "clear_dropped, stalled frame");
+    repeat (DROPPED_LIMIT - 1) begin
+      frame_trigger = 1'b1;
+      @(cycle_done);
+      frame_trigger = 1'b0;
+      @(cycle_done);
+    end
+    wait_cycles(2);
+    check_dropped(DROPPED_LIMIT - 1, "clear_dropped, one below the limit");
+    drop_triggers(1);
+    check_dropped(DROPPED_LIMIT, "clear_dropped, at the limit");
+    drop_triggers(3);
+    reg_write(REG_COMMAND, COMMAND_TRIGGER);
+    check_dropped(DROPPED_LIMIT, "clear_dropped, held at the limit");
+    command_with_pin(COMMAND_CLEAR_DROPPED, 0, "clear_dropped, CLEAR_DROPPED at the limit with the pin");
+    check_dropped(0, "clear_dropped, cleared at the limit");
+    drop_triggers(1);
+    check_dropped(1, "clear_dropped, counted again after the limit");
+    same_frame(serial, "clear_dropped, count at the limit");
+    ready_mode = READY_HIGH;
+    last_progress_cycle = cycle;
+    wait_sent(12000, "clear_dropped, stalled frame");
+    wait_gates_closed(200, "clear_dropped, at the end");
+    check_dropped(1, "clear_dropped, at the end");
+    check_counters("clear_dropped");
+    finish_checks();
+  endtask
+
   // MAIN
   initial begin
     init_bench();
@@ -2901,6 +3314,7 @@
       "strip_rate": test_strip_rate();
       "enable_timing": test_enable_timing();
       "enable_resets": test_enable_resets();
+      "clear_dropped": test_clear_dropped();
       default: fail($sformatf("unknown run %s", test_name));
     endcase
     end_run();
