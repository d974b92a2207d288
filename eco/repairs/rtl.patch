diff -ruN a/rtl/strip/zse_strip.v b/rtl/strip/zse_strip.v
--- a/rtl/strip/zse_strip.v
+++ b/rtl/strip/zse_strip.v
@@ -27,6 +27,7 @@
   input  wire         out_grant,
   output wire         out_burst_done,
   output wire [4:0]   out_burst_len,
+  output wire         out_burst_last,
   output reg          busy,
   input  wire         scan_en,
   input  wire [7:0]   scan_in,
@@ -336,6 +337,7 @@
     .out_last           (out_last),
     .out_burst_done     (out_burst_done),
     .out_burst_len      (out_burst_len),
+    .out_burst_last     (out_burst_last),
     .active             (fifo_active)
   );
 
diff -ruN a/rtl/strip/zse_strip_out_fifo.v b/rtl/strip/zse_strip_out_fifo.v
--- a/rtl/strip/zse_strip_out_fifo.v
+++ b/rtl/strip/zse_strip_out_fifo.v
@@ -18,6 +18,7 @@
   output reg         out_last,
   output reg         out_burst_done,
   output reg  [4:0]  out_burst_len,
+  output reg         out_burst_last,
   output wire        active
 );
 
@@ -110,7 +111,8 @@
 
   always @(posedge clk) begin
     if (write && write_burst_end) begin
-      out_burst_len <= write_burst_length;
+      out_burst_len  <= write_burst_length;
+      out_burst_last <= write_last;
     end
   end
 
diff -ruN a/rtl/top/zse_axi_regs.v b/rtl/top/zse_axi_regs.v
--- a/rtl/top/zse_axi_regs.v
+++ b/rtl/top/zse_axi_regs.v
@@ -69,7 +69,12 @@
     axi_release <= axi_sync_n;
   end
 
-  assign regs_reset_n = scan_mode ? s_axi_aresetn : axi_release;
+  zse_scan_mux u_regs_bypass (
+    .scan_mode  (scan_mode),
+    .functional (axi_release),
+    .bypass     (s_axi_aresetn),
+    .selected   (regs_reset_n)
+  );
 
   reg [31:0] scratch;
 
diff -ruN a/rtl/top/zse_merger.v b/rtl/top/zse_merger.v
--- a/rtl/top/zse_merger.v
+++ b/rtl/top/zse_merger.v
@@ -10,6 +10,7 @@
   input  wire [3:0]   strip_last,
   input  wire [3:0]   strip_burst_done,
   input  wire [19:0]  strip_burst_len,
+  input  wire [3:0]   strip_burst_last,
   output reg  [3:0]   strip_grant,
 
   // Frame enables
@@ -38,11 +39,13 @@
   reg [3:0]   last_q;
   reg [3:0]   done_q;
   reg [19:0]  length_q;
+  reg [3:0]   closing_q;
 
   always @(posedge clk) begin
-    data_q   <= strip_data;
-    last_q   <= strip_last;
-    length_q <= strip_burst_len;
+    data_q    <= strip_data;
+    last_q    <= strip_last;
+    length_q  <= strip_burst_len;
+    closing_q <= strip_burst_last;
   end
 
   always @(posedge clk) begin
@@ -105,6 +108,7 @@
   reg       pick_valid;
   reg [1:0] pick_strip;
   reg [4:0] pick_length;
+  reg       pick_closing;
   reg       pick_enabled;
   reg [1:0] round_robin;
   reg [4:0] slot_wait;
@@ -121,10 +125,12 @@
   wire grant_now    = pick_valid && (slot_wait == 5'd0) && room_ok && trailer_ok;
 
   // STRIP QUEUES
-  // A strip is picked only when its previous burst has arrived whole, since
-  // only then is it known whether that burst held the strip's last word.
+  // Each announcement says whether its burst holds the strip's last word of
+  // the frame. Granting such a burst masks the strip until the trailer, so
+  // a strip's next burst can be granted while the one before is in flight.
   wire [3:0]  candidate;
   wire [19:0] head_length;
+  wire [3:0]  head_closing;
   wire [3:0]  in_flight;
   wire [3:0]  masked_any;
   wire [3:0]  announced_any;
@@ -132,18 +138,18 @@
   genvar g;
   generate
     for (g = 0; g < 4; g = g + 1) begin : g_strip
-      reg [4:0] queue [0:QUEUE_DEPTH-1];
+      reg [5:0] queue [0:QUEUE_DEPTH-1];  // {closing, length}
       reg [3:0] write_index;
       reg [3:0] read_index;
       reg [4:0] announced;
-      reg [4:0] remaining;
+      reg [5:0] remaining;                // words granted and not yet arrived
       reg       masked;
 
       wire granted = grant_now && (pick_strip == g);
 
       always @(posedge clk) begin
         if (done_q[g])
-          queue[write_index] <= length_q[5*g +: 5];
+          queue[write_index] <= {closing_q[g], length_q[5*g +: 5]};
       end
 
       always @(posedge clk) begin
@@ -161,30 +167,30 @@
 
           announced <= announced + {4'd0, done_q[g]} - {4'd0, granted};
 
-          if (granted)
-            remaining <= pick_length;
-          else if (valid_q[g])
-            remaining <= remaining - 5'd1;
+          remaining <= remaining + (granted ? {1'b0, pick_length} : 6'd0) - {5'd0, valid_q[g]};
 
           if (trailer_sent)
             masked <= 1'b0;
-          else if (valid_q[g] && last_q[g])
+          else if (granted && pick_closing)
             masked <= 1'b1;
         end
       end
 
-      assign head_length[5*g +: 5] = queue[read_index];
-      assign in_flight[g] = remaining != 5'd0;
+      assign head_length[5*g +: 5] = queue[read_index][4:0];
+      assign head_closing[g] = queue[read_index][5];
+      assign in_flight[g] = remaining != 6'd0;
       assign masked_any[g] = masked;
       assign announced_any[g] = announced != 5'd0;
-      assign candidate[g] = (announced != 5'd0) && !masked && !in_flight[g] &&
+      assign candidate[g] = (announced != 5'd0) && !masked &&
                             !(pick_valid && (pick_strip == g));
 
-      // Queue overflow and words without a grant
+      // Queue overflow, words without a grant, and a last word that its
+      // announcement did not flag
       always @(posedge clk) begin
         if (reset_n && check_enable) begin
           assert (!(done_q[g] && (announced == QUEUE_DEPTH)));
           assert (!(valid_q[g] && !in_flight[g]));
+          assert (!(valid_q[g] && last_q[g] && !masked));
         end
       end
     end
@@ -226,6 +232,7 @@
     if ((!pick_valid || grant_now) && choice_valid) begin
       pick_strip   <= choice;
       pick_length  <= head_length[5*choice +: 5];
+      pick_closing <= head_closing[choice];
       pick_enabled <= enable[choice];
     end
   end
diff -ruN a/rtl/top/zse_reset_control.v b/rtl/top/zse_reset_control.v
--- a/rtl/top/zse_reset_control.v
+++ b/rtl/top/zse_reset_control.v
@@ -45,7 +45,12 @@
       stretch <= {stretch[STRETCH-2:0], 1'b1};
   end
 
-  assign core_reset_n = scan_mode ? rst_n : stretch[STRETCH-1];
+  zse_scan_mux u_core_bypass (
+    .scan_mode  (scan_mode),
+    .functional (stretch[STRETCH-1]),
+    .bypass     (rst_n),
+    .selected   (core_reset_n)
+  );
 
   // HALF-RATE ENABLE
   // The enable is held only while both resets are asserted, so clk_axi and
diff -ruN a/rtl/top/zse_reset_sync.v b/rtl/top/zse_reset_sync.v
--- a/rtl/top/zse_reset_sync.v
+++ b/rtl/top/zse_reset_sync.v
@@ -20,6 +20,11 @@
     end
   end
 
-  assign sync_reset_n = scan_mode ? reset_n : stage2;
+  zse_scan_mux u_bypass (
+    .scan_mode  (scan_mode),
+    .functional (stage2),
+    .bypass     (reset_n),
+    .selected   (sync_reset_n)
+  );
 
 endmodule
diff -ruN a/rtl/top/zse_scan_mux.v b/rtl/top/zse_scan_mux.v
--- a/rtl/top/zse_scan_mux.v
+++ b/rtl/top/zse_scan_mux.v
@@ -0,0 +1,18 @@
+// Scan bypass multiplexer of a reset, as one kit cell.
+module zse_scan_mux (
+  input  wire scan_mode,
+  input  wire functional,
+  input  wire bypass,
+  output wire selected
+);
+
+  // Synthesis would merge a plain multiplexer into the logic around it and
+  // keep a path from the bypass input that scan_mode at 0 does not cut.
+  sky130_fd_sc_hd__mux2_1 u_cell (
+    .A0 (functional),
+    .A1 (bypass),
+    .S  (scan_mode),
+    .X  (selected)
+  );
+
+endmodule
diff -ruN a/rtl/top/zse_sequencer.v b/rtl/top/zse_sequencer.v
--- a/rtl/top/zse_sequencer.v
+++ b/rtl/top/zse_sequencer.v
@@ -47,6 +47,16 @@
   localparam CREDITS   = 4'd11;
   localparam IDLE_WAIT = 4'd8;
 
+  // RESET END
+  // The pin samples and the toggle copies follow their inputs through the
+  // core reset, so a change taken at the last reset edge would be compared
+  // in the first cycle after it. Both are heard only from the second cycle.
+  reg core_running;
+
+  always @(posedge clk) begin
+    core_running <= core_reset_n;
+  end
+
   // TRIGGER PIN
   reg trigger_sample;
   reg trigger_previous;
@@ -56,7 +66,7 @@
     trigger_previous <= trigger_sample;
   end
 
-  wire pin_trigger = trigger_sample && !trigger_previous && trigger_enable;
+  wire pin_trigger = core_running && trigger_sample && !trigger_previous && trigger_enable;
 
   // COMMAND CROSSING
   // The toggles are clk_axi registers, so they are read here directly. The
@@ -72,7 +82,7 @@
     clear_dropped_seen <= clear_dropped_toggle;
   end
 
-  wire command_valid   = core_reset_n && axi_regs_reset_n;
+  wire command_valid   = core_running && core_reset_n && axi_regs_reset_n;
   wire command_trigger = command_valid && (trigger_toggle != trigger_seen);
   wire command_clear   = command_valid && (clear_toggle != clear_seen);
   wire command_clear_dropped = command_valid && (clear_dropped_toggle != clear_dropped_seen);
@@ -99,11 +109,11 @@
 
   // A first frame that changes the enables waits until the older frames have
   // left the datapath, because the hit gates, the merger and the framer hold
-  // one set of enables for every frame in flight. Every credit back, no frame
-  // running and the busy register low mean that the strips were empty two
-  // cycles ago and the top datapath one cycle ago, and nothing can have
-  // entered either since.
-  wire drained      = credit_full && !frame_running && !busy;
+  // one set of enables for every frame in flight. The strips' and datapath
+  // flags of this cycle are read besides the busy register, which lags them,
+  // because after a core reset the strips start their frame-buffer read-ahead
+  // by themselves.
+  wire drained      = credit_full && !frame_running && !busy && !(|strip_busy) && !datapath_busy;
   wire enable_hold  = first_now && (strip_enable != frame_enable) && !drained;
   wire start_wanted = can_start && (trigger_pending || trigger || (continuous && last_issue));
   wire start        = start_wanted && !enable_hold;
@@ -161,8 +171,11 @@
   end
 
   // FRAME INFORMATION
+  // Loaded in every cycle that wants a start, which a held start repeats,
+  // so that the start, late behind the strips' busy flags, drives fewer
+  // loads. The strips take these only with frame_start.
   always @(posedge clk) begin
-    if (start) begin
+    if (start_wanted) begin
       frame_number <= frames_started;
       frame_tag    <= tag;
       frame_first  <= first_now;
diff -ruN a/rtl/top/zse_top.v b/rtl/top/zse_top.v
--- a/rtl/top/zse_top.v
+++ b/rtl/top/zse_top.v
@@ -244,6 +244,7 @@
   wire [3:0]   out_grant;
   wire [3:0]   out_burst_done;
   wire [19:0]  out_burst_len;
+  wire [3:0]   out_burst_last;
 
   zse_strip u_strip0 (
     .clk            (partition_clk),
@@ -270,6 +271,7 @@
     .out_grant      (out_grant[0]),
     .out_burst_done (out_burst_done[0]),
     .out_burst_len  (out_burst_len[4:0]),
+    .out_burst_last (out_burst_last[0]),
     .busy           (strip_busy[0]),
     .scan_en        (scan_en),
     .scan_in        (scan_chain[7:0]),
@@ -301,6 +303,7 @@
     .out_grant      (out_grant[1]),
     .out_burst_done (out_burst_done[1]),
     .out_burst_len  (out_burst_len[9:5]),
+    .out_burst_last (out_burst_last[1]),
     .busy           (strip_busy[1]),
     .scan_en        (scan_en),
     .scan_in        (scan_chain[15:8]),
@@ -332,6 +335,7 @@
     .out_grant      (out_grant[2]),
     .out_burst_done (out_burst_done[2]),
     .out_burst_len  (out_burst_len[14:10]),
+    .out_burst_last (out_burst_last[2]),
     .busy           (strip_busy[2]),
     .scan_en        (scan_en),
     .scan_in        (scan_chain[23:16]),
@@ -363,6 +367,7 @@
     .out_grant      (out_grant[3]),
     .out_burst_done (out_burst_done[3]),
     .out_burst_len  (out_burst_len[19:15]),
+    .out_burst_last (out_burst_last[3]),
     .busy           (strip_busy[3]),
     .scan_en        (scan_en),
     .scan_in        (scan_chain[31:24]),
@@ -444,6 +449,7 @@
     .strip_last       (out_last),
     .strip_burst_done (out_burst_done),
     .strip_burst_len  (out_burst_len),
+    .strip_burst_last (out_burst_last),
     .strip_grant      (out_grant),
     .frame_start      (frame_start),
     .frame_enable     (frame_enable),
