diff -ruN a/rtl/top/zse_axi_regs.v b/rtl/top/zse_axi_regs.v
--- a/rtl/top/zse_axi_regs.v
+++ b/rtl/top/zse_axi_regs.v
@@ -34,7 +34,8 @@
   output reg  [15:0] tag,
   output reg  [3:0]  strip_enable,
   output reg         trigger_toggle,
-  output reg         clear_toggle
+  output reg         clear_toggle,
+  output reg         clear_dropped_toggle
 );
 
   localparam ADDR_ID        = 12'h000;
@@ -47,7 +48,7 @@
   localparam ADDR_DROPPED   = 12'h01C;
   localparam ADDR_SCRATCH   = 12'h020;
   localparam ADDR_STRIP_EN  = 12'h024;
-  localparam BLOCK_ID       = 32'h5A5E0002;
+  localparam BLOCK_ID       = 32'h5A5E0003;
   localparam RESP_OKAY      = 2'b00;
   localparam RESP_SLVERR    = 2'b10;
 
@@ -183,6 +184,7 @@
       scratch        <= 32'd0;
       trigger_toggle <= 1'b0;
       clear_toggle   <= 1'b0;
+      clear_dropped_toggle <= 1'b0;
     end else begin
       if (write_ctrl && s_axi_wstrb[0]) begin
         trigger_enable <= s_axi_wdata[0];
@@ -192,6 +194,7 @@
       if (write_command && s_axi_wstrb[0]) begin
         trigger_toggle <= trigger_toggle ^ s_axi_wdata[0];
         clear_toggle   <= clear_toggle ^ s_axi_wdata[1];
+        clear_dropped_toggle <= clear_dropped_toggle ^ s_axi_wdata[2];
       end
 
       if (write_tag && s_axi_wstrb[0])
diff -ruN a/rtl/top/zse_sequencer.v b/rtl/top/zse_sequencer.v
--- a/rtl/top/zse_sequencer.v
+++ b/rtl/top/zse_sequencer.v
@@ -15,6 +15,7 @@
   input  wire [3:0]  strip_enable,
   input  wire        trigger_toggle,
   input  wire        clear_toggle,
+  input  wire        clear_dropped_toggle,
 
   // Matrix requests
   output wire        mtx_read,
@@ -63,15 +64,18 @@
   // written during a core reset and the toggle clear of an AXI reset.
   reg trigger_seen;
   reg clear_seen;
+  reg clear_dropped_seen;
 
   always @(posedge clk) begin
     trigger_seen <= trigger_toggle;
     clear_seen   <= clear_toggle;
+    clear_dropped_seen <= clear_dropped_toggle;
   end
 
   wire command_valid   = core_reset_n && axi_regs_reset_n;
   wire command_trigger = command_valid && (trigger_toggle != trigger_seen);
   wire command_clear   = command_valid && (clear_toggle != clear_seen);
+  wire command_clear_dropped = command_valid && (clear_dropped_toggle != clear_dropped_seen);
   wire trigger         = pin_trigger || command_trigger;
 
   // CREDITS
@@ -113,7 +117,6 @@
       read_request     <= 1'b0;
       frame_start      <= 1'b0;
       frames_started   <= 16'd0;
-      triggers_dropped <= 16'd0;
     end else begin
       read_request <= issue;
       frame_start  <= start;
@@ -135,9 +138,6 @@
       else if (trigger || start_wanted)
         trigger_pending <= 1'b1;
 
-      if (trigger && trigger_pending && (triggers_dropped != 16'hFFFF))
-        triggers_dropped <= triggers_dropped + 16'd1;
-
       // A clear in the cycle of a start acts first
       if (start)
         first_pending <= 1'b0;
@@ -149,6 +149,17 @@
     end
   end
 
+  // DROPPED TRIGGERS
+  // A clear meeting a dropped trigger wins, so that trigger is not counted.
+  wire dropped_clear = !core_reset_n || command_clear_dropped;
+
+  always @(posedge clk) begin
+    if (dropped_clear)
+      triggers_dropped <= 16'd0;
+    else if (trigger && trigger_pending && (triggers_dropped != 16'hFFFF))
+      triggers_dropped <= triggers_dropped + 16'd1;
+  end
+
   // FRAME INFORMATION
   always @(posedge clk) begin
     if (start) begin
diff -ruN a/rtl/top/zse_top.v b/rtl/top/zse_top.v
--- a/rtl/top/zse_top.v
+++ b/rtl/top/zse_top.v
@@ -115,6 +115,7 @@
   wire [3:0]  frame_enable;
   wire        trigger_toggle;
   wire        clear_toggle;
+  wire        clear_dropped_toggle;
   wire        frame_running;
   wire        busy;
   wire        trigger_pending;
@@ -154,7 +155,8 @@
     .tag              (tag),
     .strip_enable     (strip_enable),
     .trigger_toggle   (trigger_toggle),
-    .clear_toggle     (clear_toggle)
+    .clear_toggle     (clear_toggle),
+    .clear_dropped_toggle (clear_dropped_toggle)
   );
 
   // SEQUENCER
@@ -180,6 +182,7 @@
     .strip_enable     (strip_enable),
     .trigger_toggle   (trigger_toggle),
     .clear_toggle     (clear_toggle),
+    .clear_dropped_toggle (clear_dropped_toggle),
     .mtx_read         (mtx_read),
     .mtx_row          (mtx_row),
     .mtx_group        (mtx_group),
