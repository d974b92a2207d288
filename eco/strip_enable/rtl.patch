diff -ruN a/rtl/top/zse_axi_regs.v b/rtl/top/zse_axi_regs.v
--- a/rtl/top/zse_axi_regs.v
+++ b/rtl/top/zse_axi_regs.v
@@ -24,7 +24,7 @@
   input  wire        s_axi_rready,
 
   // Core side, clk registers read directly
-  input  wire [4:0]  status,
+  input  wire [8:0]  status,
   input  wire [15:0] frames_started,
   input  wire [15:0] frames_sent,
   input  wire [15:0] triggers_dropped,
@@ -32,6 +32,7 @@
   output reg         trigger_enable,
   output reg         continuous,
   output reg  [15:0] tag,
+  output reg  [3:0]  strip_enable,
   output reg         trigger_toggle,
   output reg         clear_toggle
 );
@@ -45,7 +46,8 @@
   localparam ADDR_SENT      = 12'h018;
   localparam ADDR_DROPPED   = 12'h01C;
   localparam ADDR_SCRATCH   = 12'h020;
-  localparam BLOCK_ID       = 32'h5A5E0001;
+  localparam ADDR_STRIP_EN  = 12'h024;
+  localparam BLOCK_ID       = 32'h5A5E0002;
   localparam RESP_OKAY      = 2'b00;
   localparam RESP_SLVERR    = 2'b10;
 
@@ -76,7 +78,7 @@
     begin
       case (address)
         ADDR_ID, ADDR_CTRL, ADDR_COMMAND, ADDR_TAG, ADDR_STATUS,
-        ADDR_STARTED, ADDR_SENT, ADDR_DROPPED, ADDR_SCRATCH:
+        ADDR_STARTED, ADDR_SENT, ADDR_DROPPED, ADDR_SCRATCH, ADDR_STRIP_EN:
           mapped = 1'b1;
         default:
           mapped = 1'b0;
@@ -127,11 +129,12 @@
       ADDR_ID:      read_value = BLOCK_ID;
       ADDR_CTRL:    read_value = {30'd0, continuous, trigger_enable};
       ADDR_TAG:     read_value = {16'd0, tag};
-      ADDR_STATUS:  read_value = {27'd0, status};
+      ADDR_STATUS:  read_value = {23'd0, status};
       ADDR_STARTED: read_value = {16'd0, frames_started};
       ADDR_SENT:    read_value = {16'd0, frames_sent};
       ADDR_DROPPED: read_value = {16'd0, triggers_dropped};
       ADDR_SCRATCH: read_value = scratch;
+      ADDR_STRIP_EN: read_value = {28'd0, strip_enable};
       default:      read_value = 32'd0;
     endcase
   end
@@ -169,12 +172,14 @@
   wire write_command = write_accept && (s_axi_awaddr == ADDR_COMMAND);
   wire write_tag     = write_accept && (s_axi_awaddr == ADDR_TAG);
   wire write_scratch = write_accept && (s_axi_awaddr == ADDR_SCRATCH);
+  wire write_enable  = write_accept && (s_axi_awaddr == ADDR_STRIP_EN);
 
   always @(posedge clk_axi) begin
     if (!regs_reset_n) begin
       trigger_enable <= 1'b1;
       continuous     <= 1'b0;
       tag            <= 16'd0;
+      strip_enable   <= 4'hF;
       scratch        <= 32'd0;
       trigger_toggle <= 1'b0;
       clear_toggle   <= 1'b0;
@@ -194,6 +199,9 @@
       if (write_tag && s_axi_wstrb[1])
         tag[15:8] <= s_axi_wdata[15:8];
 
+      if (write_enable && s_axi_wstrb[0])
+        strip_enable <= s_axi_wdata[3:0];
+
       if (write_scratch && s_axi_wstrb[0])
         scratch[7:0] <= s_axi_wdata[7:0];
       if (write_scratch && s_axi_wstrb[1])
diff -ruN a/rtl/top/zse_framer.v b/rtl/top/zse_framer.v
--- a/rtl/top/zse_framer.v
+++ b/rtl/top/zse_framer.v
@@ -6,6 +6,8 @@
   input  wire        merged_valid,
   input  wire [63:0] merged_data,
   input  wire        merged_last,
+  input  wire        frame_start,
+  input  wire [3:0]  frame_enable,
   output reg         word_valid,
   output reg  [63:0] word_data,
   output reg         word_last,
@@ -32,15 +34,30 @@
     end
   endfunction
 
+  // ENABLES
+  reg [3:0] enable;
+
+  always @(posedge clk) begin
+    if (!reset_n)
+      enable <= 4'hF;
+    else if (frame_start)
+      enable <= frame_enable;
+  end
+
+  wire alone = enable == 4'd0;
+
   // LAST WORD COUNT
+  // merged_last also marks the dropped last words of disabled strips, so the
+  // frame still ends after all four strips, and its trailer can follow a
+  // dropped word.
   reg [1:0] last_count;
 
-  wire final_word = merged_valid && merged_last && (last_count == 2'd3);
+  wire final_word = merged_last && (last_count == 2'd3);
 
   always @(posedge clk) begin
     if (!reset_n)
       last_count <= 2'd0;
-    else if (merged_valid && merged_last)
+    else if (merged_last)
       last_count <= last_count + 2'd1;
   end
 
@@ -56,12 +73,14 @@
     hold_data <= merged_data;
   end
 
+  // In a frame with no enabled strip the only merged word is the burst header
+  // that the frame header is built from, and it is not sent.
   always @(posedge clk) begin
     if (!reset_n) begin
       hold_valid <= 1'b0;
       hold_final <= 1'b0;
     end else begin
-      hold_valid <= merged_valid;
+      hold_valid <= merged_valid && !alone;
       hold_final <= final_word;
     end
   end
@@ -75,7 +94,7 @@
   reg [15:0] word_count;
 
   wire        insert_header = merged_valid && !frame_open;
-  wire [63:0] header        = {SYNC_PATTERN, 7'd0, merged_data[32:0]};
+  wire [63:0] header        = {SYNC_PATTERN, 3'd0, enable, merged_data[32:0]};
   wire [63:0] trailer       = {TRAILER_MARKER, 8'd0, word_count, ~crc};
 
   always @(posedge clk) begin
@@ -105,7 +124,7 @@
       word_last    <= trailer_next && !insert_header;
       word_header  <= insert_header;
       word_final   <= hold_final && !insert_header && !trailer_next;
-      trailer_next <= word_valid && word_final;
+      trailer_next <= word_final;
     end
   end
 
@@ -128,6 +147,9 @@
       header_slot: assert (!(insert_header && (hold_valid || trailer_next)));
       trailer_slot: assert (!(trailer_next && hold_valid));
       burst_header_first: assert (!insert_header || (merged_data[63:56] == BURST_MARKER));
+      enable_steady: assert (!(frame_start && (frame_enable != enable) &&
+                               (busy || merged_valid || merged_last || hold_final || word_final || (last_count != 2'd0))));
+      alone_header_only: assert (!(alone && merged_valid && frame_open));
     end
   end
 
diff -ruN a/rtl/top/zse_merger.v b/rtl/top/zse_merger.v
--- a/rtl/top/zse_merger.v
+++ b/rtl/top/zse_merger.v
@@ -12,6 +12,10 @@
   input  wire [19:0]  strip_burst_len,
   output reg  [3:0]   strip_grant,
 
+  // Frame enables
+  input  wire         frame_start,
+  input  wire [3:0]   frame_enable,
+
   // Link FIFO and framer
   input  wire         fifo_read,
   input  wire [2:0]   trailer_count,
@@ -26,6 +30,7 @@
   localparam MAX_BURST     = 10'd31;    // largest out_burst_len
   localparam QUEUE_DEPTH   = 16;        // bursts of two words fill a 28-word strip FIFO
   localparam TRAILER_SLOTS = 3'd4;      // trailer address queue of the link FIFO
+  localparam [7:0] BURST_MARKER = 8'hB5;
 
   // INPUT REGISTERS
   reg [255:0] data_q;
@@ -50,9 +55,23 @@
     end
   end
 
+  // ENABLES
+  // The sequencer changes the enables only with the datapath empty, so one
+  // copy serves every frame in flight.
+  reg [3:0] enable;
+
+  always @(posedge clk) begin
+    if (!reset_n)
+      enable <= 4'hF;
+    else if (frame_start)
+      enable <= frame_enable;
+  end
+
+  wire alone = enable == 4'd0;
+
   // MERGE
-  // The grant schedule lets at most one strip deliver in a cycle, so an
-  // AND-OR selection is enough.
+  // The grant schedule lets at most one strip deliver in a cycle, dropped
+  // bursts included, so an AND-OR selection is enough.
   reg [63:0] select_data;
   integer s;
 
@@ -69,25 +88,37 @@
     merged_last <= |(valid_q & last_q);
   end
 
+  // Words of disabled strips stay out of merged_valid. In a frame with no
+  // enabled strip the first word, a burst header, is passed on alone, so that
+  // the framer builds the frame header from it. merged_last still shows every
+  // strip's last word, which the framer counts to find the frame's end.
+  reg open_pending;
+
   always @(posedge clk) begin
     if (!reset_n)
       merged_valid <= 1'b0;
     else
-      merged_valid <= |valid_q;
+      merged_valid <= (|(valid_q & enable)) || (open_pending && (|valid_q));
   end
 
   // PICK AND GRANT STATE
   reg       pick_valid;
   reg [1:0] pick_strip;
   reg [4:0] pick_length;
+  reg       pick_enabled;
   reg [1:0] round_robin;
   reg [4:0] slot_wait;
   reg       frame_open;
   reg [9:0] reserved;
 
-  wire room_ok    = reserved <= (LINK_WORDS - MAX_BURST - 10'd2);
-  wire trailer_ok = frame_open || (trailer_count < (TRAILER_SLOTS - 3'd1));
-  wire grant_now  = pick_valid && (slot_wait == 5'd0) && room_ok && trailer_ok;
+  // A burst of a disabled strip reserves no link FIFO room, but it waits
+  // for room and a trailer entry as any grant does, which only a stalled
+  // link withholds. The first grant of a frame with no enabled strip
+  // reserves that frame's header and trailer.
+  wire pick_frame   = pick_enabled || alone;
+  wire room_ok      = reserved <= (LINK_WORDS - MAX_BURST - 10'd2);
+  wire trailer_ok   = frame_open || (trailer_count < (TRAILER_SLOTS - 3'd1));
+  wire grant_now    = pick_valid && (slot_wait == 5'd0) && room_ok && trailer_ok;
 
   // STRIP QUEUES
   // A strip is picked only when its previous burst has arrived whole, since
@@ -95,6 +126,8 @@
   wire [3:0]  candidate;
   wire [19:0] head_length;
   wire [3:0]  in_flight;
+  wire [3:0]  masked_any;
+  wire [3:0]  announced_any;
 
   genvar g;
   generate
@@ -142,6 +175,8 @@
 
       assign head_length[5*g +: 5] = queue[read_index];
       assign in_flight[g] = remaining != 5'd0;
+      assign masked_any[g] = masked;
+      assign announced_any[g] = announced != 5'd0;
       assign candidate[g] = (announced != 5'd0) && !masked && !in_flight[g] &&
                             !(pick_valid && (pick_strip == g));
 
@@ -184,10 +219,14 @@
     end
   end
 
+  // The picked strip's enable is taken with the pick, which keeps its lookup
+  // out of the reservation's adder path. The enables cannot change while a
+  // pick waits, since the strip's burst keeps the datapath busy.
   always @(posedge clk) begin
     if ((!pick_valid || grant_now) && choice_valid) begin
-      pick_strip  <= choice;
-      pick_length <= head_length[5*choice +: 5];
+      pick_strip   <= choice;
+      pick_length  <= head_length[5*choice +: 5];
+      pick_enabled <= enable[choice];
     end
   end
 
@@ -195,7 +234,9 @@
   // The next grant leaves exactly when the previous burst's slots are used,
   // so bursts reach the merge register back to back. A frame's first grant
   // reserves its header and trailer as well.
-  wire [9:0] grant_words = grant_now ? ({5'd0, pick_length} + (frame_open ? 10'd0 : 10'd2)) : 10'd0;
+  wire       grant_open  = grant_now && pick_frame && !frame_open;
+  wire [4:0] kept_length = pick_enabled ? pick_length : 5'd0;
+  wire [9:0] grant_words = grant_now ? ({5'd0, kept_length} + (grant_open ? 10'd2 : 10'd0)) : 10'd0;
 
   always @(posedge clk) begin
     if (!reset_n) begin
@@ -213,13 +254,22 @@
 
       if (trailer_sent)
         frame_open <= 1'b0;
-      else if (grant_now)
+      else if (grant_now && pick_frame)
         frame_open <= 1'b1;
 
       reserved <= reserved + grant_words - {9'd0, fifo_read};
     end
   end
 
+  always @(posedge clk) begin
+    if (!reset_n)
+      open_pending <= 1'b0;
+    else if (grant_open && alone)
+      open_pending <= 1'b1;
+    else if (|valid_q)
+      open_pending <= 1'b0;
+  end
+
   assign busy = (|valid_q) || (|done_q) || merged_valid || (|strip_grant) || (|in_flight) || frame_open;
 
   // ASSERTIONS
@@ -228,6 +278,11 @@
       single_source: assert ((valid_q & (valid_q - 4'd1)) == 4'd0);
       reserve_range: assert (reserved <= LINK_WORDS);
       trailer_alone: assert (!(trailer_sent && grant_now));
+      // One set of enables serves every frame in flight
+      enable_steady: assert (!(frame_start && (frame_enable != enable) &&
+                               (busy || pick_valid || open_pending || (|masked_any) || (|announced_any))));
+      // Only the header of a frame with no enabled strip leaves a dropped word in the merge
+      drop_carrier: assert (!open_pending || (alone && (!(|valid_q) || (select_data[63:56] == BURST_MARKER))));
     end
   end
 
diff -ruN a/rtl/top/zse_sequencer.v b/rtl/top/zse_sequencer.v
--- a/rtl/top/zse_sequencer.v
+++ b/rtl/top/zse_sequencer.v
@@ -12,6 +12,7 @@
   input  wire        trigger_enable,
   input  wire        continuous,
   input  wire [15:0] tag,
+  input  wire [3:0]  strip_enable,
   input  wire        trigger_toggle,
   input  wire        clear_toggle,
 
@@ -27,6 +28,7 @@
   output reg  [15:0] frame_number,
   output reg  [15:0] frame_tag,
   output reg         frame_first,
+  output reg  [3:0]  frame_enable,
 
   // Clock gates
   input  wire        datapath_busy,
@@ -89,9 +91,19 @@
   wire issue      = frame_running && credit_ok;
   wire last_issue = issue && (group_index == 10'd1023);
   wire can_start  = !frame_running || last_issue;
-  wire start      = can_start && (trigger_pending || trigger || (continuous && last_issue));
   wire first_now  = first_pending || command_clear;
 
+  // A first frame that changes the enables waits until the older frames have
+  // left the datapath, because the hit gates, the merger and the framer hold
+  // one set of enables for every frame in flight. Every credit back, no frame
+  // running and the busy register low mean that the strips were empty two
+  // cycles ago and the top datapath one cycle ago, and nothing can have
+  // entered either since.
+  wire drained      = credit_full && !frame_running && !busy;
+  wire enable_hold  = first_now && (strip_enable != frame_enable) && !drained;
+  wire start_wanted = can_start && (trigger_pending || trigger || (continuous && last_issue));
+  wire start        = start_wanted && !enable_hold;
+
   always @(posedge clk) begin
     if (!core_reset_n) begin
       frame_running    <= 1'b0;
@@ -116,10 +128,11 @@
       else if (issue)
         group_index <= group_index + 10'd1;
 
-      // A trigger counts against the pending state at the start of its cycle
+      // A trigger counts against the pending state at the start of its cycle.
+      // A held start stays pending, also one that CONTINUOUS gave.
       if (start)
         trigger_pending <= 1'b0;
-      else if (trigger)
+      else if (trigger || start_wanted)
         trigger_pending <= 1'b1;
 
       if (trigger && trigger_pending && (triggers_dropped != 16'hFFFF))
@@ -145,6 +158,13 @@
     end
   end
 
+  always @(posedge clk) begin
+    if (!core_reset_n)
+      frame_enable <= 4'hF;
+    else if (start && first_now)
+      frame_enable <= strip_enable;
+  end
+
   // REQUEST REGISTERS
   always @(posedge clk) begin
     if (!core_reset_n) begin
@@ -185,7 +205,7 @@
   // input buffer, which the strips' busy flags do not cover.
   reg [3:0] idle_count;
 
-  wire idle = !frame_running && !trigger_pending && !busy && credit_full && !start;
+  wire idle = !frame_running && !trigger_pending && !busy && credit_full && !start_wanted;
 
   always @(posedge clk) begin
     if (!core_reset_n)
@@ -216,6 +236,10 @@
       credit2_range: assert (credit2_next <= {1'b0, CREDITS});
       credit3_range: assert (credit3_next <= {1'b0, CREDITS});
       gate_idle: assert (gate_open || !((|strip_busy) || datapath_busy));
+      // The strips' and datapath flags of this cycle, one and two cycles
+      // younger than the busy register, must be low as well.
+      enable_drained: assert (!(start && first_now && (strip_enable != frame_enable)) ||
+                              (credit_full && !frame_running && !(|strip_busy) && !datapath_busy));
     end
   end
 
diff -ruN a/rtl/top/zse_top.v b/rtl/top/zse_top.v
--- a/rtl/top/zse_top.v
+++ b/rtl/top/zse_top.v
@@ -111,6 +111,8 @@
   wire        trigger_enable;
   wire        continuous;
   wire [15:0] tag;
+  wire [3:0]  strip_enable;
+  wire [3:0]  frame_enable;
   wire        trigger_toggle;
   wire        clear_toggle;
   wire        frame_running;
@@ -142,7 +144,7 @@
     .s_axi_rresp      (s_axi_rresp),
     .s_axi_rvalid     (s_axi_rvalid),
     .s_axi_rready     (s_axi_rready),
-    .status           ({first_pending, trigger_pending, gate_open, busy, frame_running}),
+    .status           ({frame_enable, first_pending, trigger_pending, gate_open, busy, frame_running}),
     .frames_started   (frames_started),
     .frames_sent      (frames_sent),
     .triggers_dropped (triggers_dropped),
@@ -150,6 +152,7 @@
     .trigger_enable   (trigger_enable),
     .continuous       (continuous),
     .tag              (tag),
+    .strip_enable     (strip_enable),
     .trigger_toggle   (trigger_toggle),
     .clear_toggle     (clear_toggle)
   );
@@ -174,6 +177,7 @@
     .trigger_enable   (trigger_enable),
     .continuous       (continuous),
     .tag              (tag),
+    .strip_enable     (strip_enable),
     .trigger_toggle   (trigger_toggle),
     .clear_toggle     (clear_toggle),
     .mtx_read         (mtx_read),
@@ -185,6 +189,7 @@
     .frame_number     (frame_number),
     .frame_tag        (frame_tag),
     .frame_first      (frame_first),
+    .frame_enable     (frame_enable),
     .datapath_busy    (datapath_busy),
     .gate_open        (gate_open),
     .frame_running    (frame_running),
@@ -212,6 +217,15 @@
 
   assign scan_out = scan_chain[39:32];
 
+  // HIT GATES
+  // A disabled strip sees no hits, so its partition codes empty frames.
+  wire [63:0] strip_hit;
+
+  assign strip_hit[15:0]  = mtx_hit[15:0] & {16{frame_enable[0]}};
+  assign strip_hit[31:16] = mtx_hit[31:16] & {16{frame_enable[1]}};
+  assign strip_hit[47:32] = mtx_hit[47:32] & {16{frame_enable[2]}};
+  assign strip_hit[63:48] = mtx_hit[63:48] & {16{frame_enable[3]}};
+
   // PARTITIONS
   wire [3:0]   fb_busy;
   wire [35:0]  fb_rd_addr;
@@ -232,7 +246,7 @@
     .clk            (partition_clk),
     .rst_n          (strip_reset_n),
     .strip_id       (2'd0),
-    .mtx_hit        (mtx_hit[15:0]),
+    .mtx_hit        (strip_hit[15:0]),
     .mtx_count      (mtx_count[191:0]),
     .mtx_valid      (mtx_valid[0]),
     .frame_start    (frame_start),
@@ -263,7 +277,7 @@
     .clk            (partition_clk),
     .rst_n          (strip_reset_n),
     .strip_id       (2'd1),
-    .mtx_hit        (mtx_hit[31:16]),
+    .mtx_hit        (strip_hit[31:16]),
     .mtx_count      (mtx_count[383:192]),
     .mtx_valid      (mtx_valid[1]),
     .frame_start    (frame_start),
@@ -294,7 +308,7 @@
     .clk            (partition_clk),
     .rst_n          (strip_reset_n),
     .strip_id       (2'd2),
-    .mtx_hit        (mtx_hit[47:32]),
+    .mtx_hit        (strip_hit[47:32]),
     .mtx_count      (mtx_count[575:384]),
     .mtx_valid      (mtx_valid[2]),
     .frame_start    (frame_start),
@@ -325,7 +339,7 @@
     .clk            (partition_clk),
     .rst_n          (strip_reset_n),
     .strip_id       (2'd3),
-    .mtx_hit        (mtx_hit[63:48]),
+    .mtx_hit        (strip_hit[63:48]),
     .mtx_count      (mtx_count[767:576]),
     .mtx_valid      (mtx_valid[3]),
     .frame_start    (frame_start),
@@ -428,6 +442,8 @@
     .strip_burst_done (out_burst_done),
     .strip_burst_len  (out_burst_len),
     .strip_grant      (out_grant),
+    .frame_start      (frame_start),
+    .frame_enable     (frame_enable),
     .fifo_read        (fifo_read),
     .trailer_count    (trailer_count),
     .trailer_sent     (trailer_sent),
@@ -450,6 +466,8 @@
     .merged_valid (merged_valid),
     .merged_data  (merged_data),
     .merged_last  (merged_last),
+    .frame_start  (frame_start),
+    .frame_enable (frame_enable),
     .word_valid   (word_valid),
     .word_data    (word_data),
     .word_last    (word_last),
