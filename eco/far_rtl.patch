diff -ru a/rtl/cfg_unit.v b/rtl/cfg_unit.v
--- a/rtl/cfg_unit.v	2026-12-25 22:09:41.097392185 +0000
+++ b/rtl/cfg_unit.v	2026-12-25 23:26:31.670689707 +0000
@@ -54,6 +54,8 @@
     input  wire [8:0]              ing_frames_held,
     input  wire                    ing_frame_open,
     input  wire                    ing_held_final,
+    input  wire                    far_take,
+    input  wire [3:0]              far_lost,
     input  wire [3:0]              eb_frames_held,
     input  wire [4:0]              fab_frames_held,
     output wire                    core_stop_ack,
@@ -713,7 +715,10 @@
     assign core_stop_ack = stop_ack_q;
     // The frames open at the stop are added after the register of the buffered ones, which
     // keeps the release's adder and its place in the layout.
-    assign core_lost_count = lost_count_q + {13'd0, stop_count_q};
+    // The core holds no count when the far count is taken, so the two share the low bits.
+    wire [15:0] lost_operand = {lost_count_q[15:4], lost_count_q[3:0] | (far_lost & {4{far_take}})};
+
+    assign core_lost_count = lost_operand + {13'd0, stop_count_q};
 
     assign cfg_valid = bus_valid_q;
     assign cfg_write = bus_write_q;
diff -ru a/rtl/fc_port.v b/rtl/fc_port.v
--- a/rtl/fc_port.v	2026-12-25 22:09:41.094578124 +0000
+++ b/rtl/fc_port.v	2026-12-25 22:54:07.352283909 +0000
@@ -358,6 +358,10 @@
     wire [8:0]  ing_frames_held;
     wire        ing_frame_open;
     wire        ing_held_final;
+    wire        ing_core_freeze;
+    wire        far_take;
+    wire        far_clear_n;
+    wire [3:0]  far_lost;
     wire [9:0]  eb_wr_gray;
     wire [9:0]  eb_rd_gray;
     wire [3:0]  tx_eof_gray;
@@ -403,7 +407,9 @@
         .tx_in_reset_req   (tx_in_reset_req),
         .core_lost_total   (core_lost_total),
         .tx_lost_total     (tx_lost_total),
-        .stop_counts       (stop_counts)
+        .stop_counts       (stop_counts),
+        .far_take          (far_take),
+        .far_clear_n       (far_clear_n)
     );
 
     time_base u_time_base (
@@ -479,7 +485,11 @@
         .cfg_rx_req       (cfg_rx_req),
         .cfg_rx_addr      (cfg_rx_addr),
         .cfg_rx_ack       (cfg_rx_ack),
-        .cfg_rx_rdata     (cfg_rx_rdata)
+        .cfg_rx_rdata     (cfg_rx_rdata),
+        .core_freeze      (ing_core_freeze),
+        .far_clear_n      (far_clear_n),
+        .test_mode        (test_mode),
+        .far_lost         (far_lost)
     );
 
     // INGRESS BUFFER AND POLICER
@@ -538,7 +548,8 @@
         .line_pop         (line_pop),
         .ing_frames_held  (ing_frames_held),
         .ing_frame_open   (ing_frame_open),
-        .ing_held_final   (ing_held_final)
+        .ing_held_final   (ing_held_final),
+        .ing_core_freeze  (ing_core_freeze)
     );
 
     policer u_policer (
@@ -642,6 +653,8 @@
         .ing_frames_held   (ing_frames_held),
         .ing_frame_open    (ing_frame_open),
         .ing_held_final    (ing_held_final),
+        .far_take          (far_take),
+        .far_lost          (far_lost),
         .eb_frames_held    (eb_frames_held),
         .fab_frames_held   (fab_frames_held),
         .core_stop_ack     (core_stop_ack),
diff -ru a/rtl/ingress_buf.v b/rtl/ingress_buf.v
--- a/rtl/ingress_buf.v	2026-12-25 22:09:41.095307503 +0000
+++ b/rtl/ingress_buf.v	2026-12-25 22:09:53.253925517 +0000
@@ -46,7 +46,8 @@
     input  wire         line_pop,
     output wire [8:0]   ing_frames_held,
     output wire         ing_frame_open,
-    output wire         ing_held_final
+    output wire         ing_held_final,
+    output wire         ing_core_freeze
 );
 
     localparam [9:0] RING_LINES = 10'd512;
@@ -734,6 +735,7 @@
     assign ing_frames_held = held_q;
     assign ing_frame_open = open_sync | cut_sync;
     assign ing_held_final = freeze_settle_q[2];
+    assign ing_core_freeze = core_freeze;
 
     // A stop ends every write to the ring in the next cycle, before the rx reset can arrive.
     assert property (@(posedge rx_clk) disable iff (rx_rst_n !== 1'b1) rx_stop |=> (write_enable_q == 4'd0));
diff -ru a/rtl/rst_ctrl.v b/rtl/rst_ctrl.v
--- a/rtl/rst_ctrl.v	2026-12-25 22:09:41.095993961 +0000
+++ b/rtl/rst_ctrl.v	2026-12-25 22:54:07.351641533 +0000
@@ -46,7 +46,11 @@
     output wire        tx_in_reset_req,
     output wire [31:0] core_lost_total,
     output wire [31:0] tx_lost_total,
-    output wire [23:0] stop_counts
+    output wire [23:0] stop_counts,
+
+    // FRAMES SENT DURING A CORE STOP
+    output wire        far_take,
+    output wire        far_clear_n
 );
 
     // DOMAIN STATES
@@ -428,6 +432,8 @@
     end
 
     // LOSS AND STOP COUNTS
+    wire       take_far;
+    reg        far_take_q;
     reg [31:0] core_lost_total_q;
     reg [31:0] tx_lost_total_q;
     reg [7:0]  rx_stops_q;
@@ -444,7 +450,9 @@
         end else begin
             // The count is held data of the core stop ack and is taken before the core reset
             // asserts in the same edge.
-            if (core_state_q == DOMAIN_STOP && core_ack_taken)
+            // In the cycle after the link comes up after a restart the core holds no count, and
+            // the frames that the far end sent during the stop take the low bits of the operand.
+            if ((core_state_q == DOMAIN_STOP && core_ack_taken) || far_take_q)
                 core_lost_total_q <= core_lost_total_q + {16'd0, core_lost_count};
 
             if (tx_state_q == DOMAIN_STOP && tx_ack_taken && tx_cut_sync)
@@ -532,6 +540,23 @@
     reg tx_link_hold_q;
     reg rx_link_hold_q;
     reg link_up_q;
+    reg far_clear_n_q;
+
+    wire link_up_next = (link_state_next == LINK_UP) && domains_running;
+    assign take_far = link_up_next && !link_up_q;
+
+    // FAR COUNT TAKE AND CLEAR
+    // The count is added in the cycle after the link comes up and cleared asynchronously in the
+    // cycle after that. Its inputs are quiet then, since the receive side takes every frame.
+    always @(posedge clk or negedge rst_n) begin
+        if (!rst_n) begin
+            far_take_q <= 1'b0;
+            far_clear_n_q <= 1'b0;
+        end else begin
+            far_take_q <= take_far;
+            far_clear_n_q <= !far_take_q;
+        end
+    end
 
     always @(posedge clk or negedge rst_n) begin
         if (!rst_n) begin
@@ -559,7 +584,7 @@
             rx_link_hold_q <= (link_state_next == LINK_DOWN) || (link_state_next == LINK_INIT_LR) ||
                               (link_state_next == LINK_RESP_ARM) || (link_state_next == LINK_RESP_LRR);
 
-            link_up_q <= (link_state_next == LINK_UP) && domains_running;
+            link_up_q <= link_up_next;
         end
     end
 
@@ -589,6 +614,8 @@
     assign core_lost_total = core_lost_total_q;
     assign tx_lost_total = tx_lost_total_q;
     assign stop_counts = {core_stops_q, tx_stops_q, rx_stops_q};
+    assign far_take = far_take_q;
+    assign far_clear_n = far_clear_n_q;
 
     // ASSERTIONS
     wire [2:0] tx_levels = {tx_send_lr_q, tx_send_lrr_q, tx_link_hold_q};
diff -ru a/rtl/rx_frame.v b/rtl/rx_frame.v
--- a/rtl/rx_frame.v	2026-12-25 22:09:41.096148822 +0000
+++ b/rtl/rx_frame.v	2026-12-25 22:54:07.350990963 +0000
@@ -38,7 +38,13 @@
     input  wire        cfg_rx_req,
     input  wire [3:0]  cfg_rx_addr,
     output wire        cfg_rx_ack,
-    output wire [31:0] cfg_rx_rdata
+    output wire [31:0] cfg_rx_rdata,
+
+    // FRAMES SENT DURING A CORE STOP
+    input  wire        core_freeze,
+    input  wire        far_clear_n,
+    input  wire        test_mode,
+    output wire [3:0]  far_lost
 );
 
     localparam [31:0] CRC_RESIDUE = 32'hDEBB20E3;
@@ -400,6 +406,50 @@
     assign rx_seen_lrr = seen_lrr_q;
     assign rx_seen_idle = seen_idle_q;
 
+    // FRAMES SENT DURING A CORE STOP
+    // The delay line has no reset and follows the decode through its two stages, so every SOF
+    // word is seen here while the working half or the partner half is in reset. The window opens
+    // at the freeze and stays open until the reset controller clears it, once the count has been
+    // added to CORE_LOST. The clear is released on this clock.
+    reg [1:0] far_sof_q;
+    reg       far_armed_q;
+    reg       far_freeze_q;
+    reg [3:0] far_lost_q;
+    wire      far_rst_n;
+
+    reset_sync u_far_rst_sync (
+        .clk       (clk),
+        .arst_n    (far_clear_n),
+        .release_n (1'b1),
+        .test_mode (test_mode),
+        .rst_n     (far_rst_n)
+    );
+
+    // The delayed freeze covers the cycle in which the partner reset clears the freeze and the
+    // decode through different trees, so a SOF in the last stage then counts once.
+    wire far_window = far_armed_q | core_freeze;
+    wire far_taken = ~(core_freeze | far_freeze_q) & sof_out_q;
+    wire far_missed = far_sof_q[1] & far_window & ~far_taken;
+
+    always @(posedge clk) begin
+        far_sof_q <= {far_sof_q[0], sof_word};
+    end
+
+    always @(posedge clk or negedge far_rst_n) begin
+        if (!far_rst_n) begin
+            far_armed_q <= 1'b0;
+            far_freeze_q <= 1'b0;
+            far_lost_q <= 4'd0;
+        end else begin
+            far_armed_q <= far_window;
+            far_freeze_q <= core_freeze;
+            if (far_missed)
+                far_lost_q <= far_lost_q + 4'd1;
+        end
+    end
+
+    assign far_lost = far_lost_q;
+
     // SOF CUT BEFORE THE INGRESS BUFFER
     // The flag follows a SOF through the two decode stages on the keep-alive reset, and a SOF
     // that a reset of the working half finds there is counted once the clock runs.
@@ -414,7 +464,8 @@
             running_q <= 1'b1;
     end
 
-    wire sof_cut = ~running_q & (sof_flight_q | (sof_word & input_loaded_q));
+    // Inside a core stop's window the far count takes the SOF instead.
+    wire sof_cut = ~(running_q | far_window) & (sof_flight_q | (sof_word & input_loaded_q));
 
     always @(posedge clk or negedge rx_keep_rst_n) begin
         if (!rx_keep_rst_n) begin
@@ -439,6 +490,7 @@
 
     assign rx_alive = alive_q[3];
 
+
     // RECEIVE COUNTERS
 
     reg [31:0] frames_q;
