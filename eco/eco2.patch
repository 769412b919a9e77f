diff -ru a/rtl/avs_core.sv b/rtl/avs_core.sv
--- a/rtl/avs_core.sv
+++ b/rtl/avs_core.sv
@@ -35,6 +35,7 @@
   logic       clk_outbuf;
   logic       clk_tickseq;
   logic       link_clk_free;
+  logic       link_first_edge;
   logic       link_clk_gated;
   logic       clk_link_sync;
   logic       spi_clk;
@@ -90,7 +91,7 @@
   logic [15:0] lane1_rd_data;
 
   // tick sequencer
-  logic                         tick_boundary;
+  logic                         settings_apply;
   logic [N_LANES-1:0]           lane_start;
   logic [N_LANES-1:0]           lane_done;
   logic [N_LANES-1:0]           lane_idle;
@@ -314,6 +315,7 @@
     .outbuf_clk_on    (outbuf_clk_on),
     .tickseq_clk_on   (tickseq_clk_on),
     .link_clk_free    (link_clk_free),
+    .link_first_edge  (link_first_edge),
     .link_clk_gated   (link_clk_gated),
     .clk_link_sync    (clk_link_sync),
     .spi_sclk         (spi_clk)
@@ -388,7 +390,7 @@
     .copy_rd_addr       (copy_rd_addr),
     .copy_rd_data       (copy_rd_data),
     .axis_enable        (axis_enable),
-    .tick_boundary      (tick_boundary),
+    .settings_apply     (settings_apply),
     .lane_start         (lane_start),
     .lane_done          (lane_done),
     .lane_idle          (lane_idle),
@@ -527,6 +529,7 @@
 
   link_tx u_link_tx (
     .link_clk_free  (link_clk_free),
+    .link_first_edge (link_first_edge),
     .link_clk       (link_clk_gated),
     .clk            (clk),
     .clk_link_sync  (clk_link_sync),
@@ -550,8 +553,8 @@
 
   // spectral chain
   // The capture chooses its axis from AXIS_ENABLE as written, the value that
-  // the next tick boundary brings into effect, so that its frame can start
-  // before that tick opens.
+  // takes effect at the next tick's opening at the latest, so that its frame
+  // can start before that tick opens.
   spec_capture u_capture (
     .clk           (clk_capture),
     .rst_n         (rst_core_n),
@@ -735,7 +738,7 @@
     .link_reset_req    (link_reset_req),
     .spec_run          (spec_run),
     .track_seed_enable (track_seed_enable),
-    .tick_boundary     (tick_boundary),
+    .settings_apply    (settings_apply),
     .axis_enable_staged (axis_enable_staged),
     .axis_enable       (axis_enable),
     .adapt_enable      (adapt_enable),
diff -ru a/rtl/clock_ctrl.sv b/rtl/clock_ctrl.sv
--- a/rtl/clock_ctrl.sv
+++ b/rtl/clock_ctrl.sv
@@ -40,6 +40,7 @@
     output logic       tickseq_clk_on,
     output logic       link_clk_free,
     output logic       link_clk_gated,
+    output logic       link_first_edge,
     output logic       clk_link_sync,
     output logic       spi_sclk
 );
@@ -226,6 +227,9 @@
 
     assign link_enable = ilink_frame | frame_wake_q | reset_wake_q[1] | link_rx_wake | link_tx_wake;
 
+    // 1 from a reset of the link domain until the first free link_clk edge after its release (link_tx's sync edge)
+    assign link_first_edge = reset_wake_q[0];
+
     cg_cell u_gate_link (
         .clk_in      (link_clk_free),
         .enable      (link_enable),
diff -ru a/rtl/link_tx.sv b/rtl/link_tx.sv
--- a/rtl/link_tx.sv
+++ b/rtl/link_tx.sv
@@ -1,5 +1,6 @@
 module link_tx (
     input  logic        link_clk_free,
+    input  logic        link_first_edge,
     input  logic        link_clk,
     input  logic        clk,
     input  logic        clk_link_sync,
@@ -45,9 +46,14 @@
     logic       clk_stale_seen;
 
     // sync and publish toggle, on the free link clock
+    // The sync synchronizer has no reset: it runs through a reset of the link domain, so at the release edge its
+    // first stage takes the level of sync at that edge. sync_last_q holds 1 from the reset through the first edge after
+    // the release, whose synchronizer output was sampled before the release edge, and loads the synchronizer's output
+    // from the second edge on. The first level compared is the one at the release edge: a sync that is high there is
+    // no rising edge, and one that rises after it is.
     sync_2ff u_sync_sync (
         .clk   (link_clk_free),
-        .rst_n (rst_link_n),
+        .rst_n (1'b1),
         .d     (sync),
         .q     (sync_level)
     );
@@ -56,7 +62,7 @@
         if (!rst_link_n) begin
             sync_last_q <= 1'b1;
         end else begin
-            sync_last_q <= sync_level;
+            sync_last_q <= sync_level | link_first_edge;
         end
     end
 
diff -ru a/rtl/notch_lane.sv b/rtl/notch_lane.sv
--- a/rtl/notch_lane.sv
+++ b/rtl/notch_lane.sv
@@ -233,7 +233,8 @@
   // the dither sequence are the same; the lane's clock runs 8 cycles a section in place of 16. The partial-load
   // window of the workload power report (run power-6: 4 axes) showed the lane's gated tree taking as much power as
   // at full load (0.241 of 0.242 mW), since the full order keeps the lane's gate open for all 16 slots.
-  // The slot enables are the shadow copy taken at the tick's opening, so they hold still while the lane runs.
+  // The slot enables are the copy in effect, which the register file changes only at a tick's opening or while every
+  // lane is idle, so they hold still while the lane runs.
   always_comb begin
     enabled_count = '0;
     for (int slot = 0; slot < SLOTS; slot++) begin
@@ -857,6 +858,12 @@
   end
 
   assign lane_done = tail[7];
+
+  // The settings in effect hold still while the lane runs: the register file applies new ones only at a tick's opening
+  // or while every lane is idle.
+  settings_stable: assert property (@(posedge clk) disable iff (!rst_n)
+                                    running |-> $stable({slot_enable, adapt_enable, k1, step_shift}));
+
   // a request waiting at the port also counts as work, so the lane's root gate opens to take it
   assign lane_idle = ~running & ~clearing & ~request_held & ~seed_valid;
 
diff -ru a/rtl/reg_file.sv b/rtl/reg_file.sv
--- a/rtl/reg_file.sv
+++ b/rtl/reg_file.sv
@@ -17,7 +17,7 @@
   output logic         spec_run,
   output logic         track_seed_enable,
 
-  input  logic         tick_boundary,
+  input  logic         settings_apply,
   output logic [15:0]  axis_enable_staged,
   output logic [15:0]  axis_enable,
   output logic [15:0]  adapt_enable,
@@ -336,7 +336,8 @@
     end
   end
 
-  // lane settings take effect at the next tick boundary
+  // Lane settings are staged here and take effect when tick_seq applies them: at the opening of a tick, or within a
+  // few cycles of the write while no tick runs and every lane is idle.
   always_ff @(posedge clk or negedge rst_n) begin
     if (!rst_n) begin
       axis_enable_staged <= '0;
@@ -363,7 +364,7 @@
     always_ff @(posedge clk or negedge rst_n) begin
       if (!rst_n) begin
         axis_cfg_shadow[axis] <= '0;
-      end else if (tick_boundary & shadow_pending_q) begin
+      end else if (settings_apply & shadow_pending_q) begin
         axis_cfg_shadow[axis] <= axis_cfg_staged[axis];
       end
     end
@@ -376,7 +377,7 @@
     if (!rst_n) begin
       axis_enable <= '0;
       adapt_enable <= '0;
-    end else if (tick_boundary & shadow_pending_q) begin
+    end else if (settings_apply & shadow_pending_q) begin
       axis_enable <= axis_enable_staged;
       adapt_enable <= adapt_enable_staged;
     end
@@ -388,7 +389,7 @@
       shadow_pending_q <= 1'b0;
     end else if (write_strobe & (is_axis_cfg | (cmd_addr == ADDR_AXIS_ENABLE) | (cmd_addr == ADDR_ADAPT_ENABLE))) begin
       shadow_pending_q <= 1'b1;
-    end else if (tick_boundary) begin
+    end else if (settings_apply) begin
       shadow_pending_q <= 1'b0;
     end
   end
diff -ru a/rtl/tick_seq.sv b/rtl/tick_seq.sv
--- a/rtl/tick_seq.sv
+++ b/rtl/tick_seq.sv
@@ -17,7 +17,7 @@
     output logic [4:0]                     copy_rd_addr,
     input  logic [15:0]                    copy_rd_data,
     input  logic [15:0]                    axis_enable,
-    output logic                           tick_boundary,
+    output logic                           settings_apply,
     output logic [N_LANES-1:0]             lane_start,
     input  logic [N_LANES-1:0]             lane_done,
     input  logic [N_LANES-1:0]             lane_idle,
@@ -71,6 +71,7 @@
     logic                wake_q;
     logic                open_q;
     logic                open_now;
+    logic                tick_boundary;
     logic                close_now;
     logic                publish_q;
     logic [N_LANES-1:0]  lane_has_axis;
@@ -344,6 +345,12 @@
     // no word of a frame held and no tick waking, open or publishing: the memory test may start (review case SR-5)
     assign tick_idle = (avail_q == 6'd0) & ~wake_q & ~open_q & ~publish_q;
 
+    // The register file applies the staged lane settings (AXIS_ENABLE, ADAPT_ENABLE, AXIS_CFG) at the opening of a
+    // tick, and in any cycle in which no tick is open, waking or publishing, no word of a frame is held and every lane
+    // is idle: a setting written between ticks takes effect within a few cycles, and no slot enable changes under a
+    // lane's burst.
+    assign settings_apply = tick_boundary | (tick_idle & all_lanes_idle);
+
     assign tickseq_clk_req = (count_step != 5'd0) | (avail_q != 6'd0) | wake_q | open_q | publish_q | tick_done | cap_pending_q | clearing | (mbist_busy ^ mbist_seen_q);
 
     // every lane sample read comes after its word has crossed
