diff -ru a/rtl/cfg_unit.v b/rtl/cfg_unit.v
--- a/rtl/cfg_unit.v	2026-12-25 03:49:38.302986343 +0000
+++ b/rtl/cfg_unit.v	2026-12-25 04:01:07.050376932 +0000
@@ -52,6 +52,8 @@
     // CORE STOP
     input  wire [8:0]              bm_frames_held,
     input  wire [8:0]              ing_frames_held,
+    input  wire                    ing_frame_open,
+    input  wire                    ing_held_final,
     input  wire [3:0]              eb_frames_held,
     input  wire [4:0]              fab_frames_held,
     output wire                    core_stop_ack,
@@ -148,31 +150,47 @@
 
     // CORE STOP
     reg        stop_seen_q;
-    reg [2:0]  stop_wait_q;
+    reg [4:0]  stop_wait_q;
     reg        stop_ack_q;
-    reg [15:0] lost_count_q;
+    reg [15:0] lost_count_q;                        // frames held in the buffers
+    reg [2:0]  stop_count_q;                        // frames open on receive or in configuration
+    reg        request_waiting_q;                   // request SOF handed over and not taken
+    wire       answer_open;
+    wire       answer_cut;
 
     // The ack waits 8 cycles, so that a frame that ends whole on the wire as the stop begins has
-    // left the count before it is taken.
+    // left the count before it is taken. It also waits for the frozen ingress count, and gives
+    // up after 32 cycles, because a stopped rx_clk never answers and then holds its count still.
+    wire stop_waited = (stop_wait_q >= 5'd7) && ing_held_final;
+    wire stop_timeout = stop_wait_q == 5'd31;
+
     always @(posedge clk or negedge rst_n) begin
         if (!rst_n) begin
             stop_seen_q <= 1'b0;
-            stop_wait_q <= 3'd0;
+            stop_wait_q <= 5'd0;
             stop_ack_q <= 1'b0;
             lost_count_q <= 16'd0;
+            stop_count_q <= 3'd0;
+            request_waiting_q <= 1'b0;
         end else begin
             if (core_stop)
                 stop_seen_q <= 1'b1;
 
-            if (stop_seen_q && stop_wait_q != 3'd7)
-                stop_wait_q <= stop_wait_q + 3'd1;
+            if (stop_seen_q && stop_wait_q != 5'd31)
+                stop_wait_q <= stop_wait_q + 5'd1;
 
-            if (stop_wait_q == 3'd7)
+            if (stop_waited || stop_timeout)
                 stop_ack_q <= 1'b1;
 
-            if (stop_seen_q && !stop_ack_q)
+            if (!stop_seen_q)
+                request_waiting_q <= cfg_in_valid && cfg_in_sof;
+
+            if (stop_seen_q && !stop_ack_q) begin
                 lost_count_q <= {6'd0, {1'b0, bm_frames_held} + {1'b0, ing_frames_held}
                                        + {6'd0, eb_frames_held} + {5'd0, fab_frames_held}};
+                stop_count_q <= {2'd0, ing_frame_open} + {2'd0, answer_open}
+                                + {2'd0, answer_cut} + {2'd0, request_waiting_q};
+            end
         end
     end
 
@@ -519,6 +537,12 @@
         end
     end
 
+    // ANSWERS LOST AT A STOP
+    // A request counts from its prefix until the last beat of its answer is sent. A cut keeps
+    // the next request's prefix while the closing beat of the cut answer waits.
+    assign answer_open = (state_q != S_PREFIX) && (state_q != S_DRAIN);
+    assign answer_cut = (state_q == S_ANSWER) && cut_q;
+
     wire accept_next = (state_next == S_PREFIX) || (state_next == S_HEADER1) || (state_next == S_HEADER2) ||
                        (state_next == S_DRAIN) || (state_next == S_HEADER3) || (state_next == S_COMMAND);
     wire send_next = (state_next == S_SEND_PREFIX) || (state_next == S_SEND_HEADER1) || (state_next == S_SEND_HEADER2) ||
@@ -687,7 +711,9 @@
     assign cfg_link_reset = link_reset_q;
 
     assign core_stop_ack = stop_ack_q;
-    assign core_lost_count = lost_count_q;
+    // The frames open at the stop are added after the register of the buffered ones, which
+    // keeps the release's adder and its place in the layout.
+    assign core_lost_count = lost_count_q + {13'd0, stop_count_q};
 
     assign cfg_valid = bus_valid_q;
     assign cfg_write = bus_write_q;
diff -ru a/rtl/fc_port.v b/rtl/fc_port.v
--- a/rtl/fc_port.v	2026-12-25 03:49:38.303456385 +0000
+++ b/rtl/fc_port.v	2026-12-25 05:29:07.860348304 +0000
@@ -200,6 +200,7 @@
     wire eb_flush_req;
     wire link_up_req;
     wire rx_in_reset_req;
+    wire rx_record_hold;
     wire tx_in_reset_req;
     wire rx_stop_req;
     wire rx_link_hold_req;
@@ -234,6 +235,10 @@
     sync_cell u_sync_tx_send_lr   (.clk(tx_clk_gated),   .rst_n(tx_rst_n),        .d(tx_send_lr_req),  .q(tx_send_lr));
     sync_cell u_sync_tx_send_lrr  (.clk(tx_clk_gated),   .rst_n(tx_rst_n),        .d(tx_send_lrr_req), .q(tx_send_lrr));
 
+    // A core stop resets the rx working half with the partner half, and the receive record
+    // request falls with it, so the time base takes no record while either is in reset.
+    assign rx_record_hold = rx_in_reset_req | ~rx_keep_rst_req_n;
+
     // The hold levels cross inverted, so that they read as held while their synchronizer is in reset.
     sync_cell u_sync_rx_link_hold (.clk(rx_clk_root),    .rst_n(rx_keep_rst_n),   .d(~rx_link_hold_req), .q(rx_link_release));
     sync_cell u_sync_tx_link_hold (.clk(tx_clk_gated),   .rst_n(tx_rst_n),        .d(~tx_link_hold_req), .q(tx_link_release));
@@ -351,6 +356,8 @@
     wire        ev_pol_drop;
     wire [8:0]  bm_frames_held;
     wire [8:0]  ing_frames_held;
+    wire        ing_frame_open;
+    wire        ing_held_final;
     wire [9:0]  eb_wr_gray;
     wire [9:0]  eb_rd_gray;
     wire [3:0]  tx_eof_gray;
@@ -412,7 +419,7 @@
         .tick_gray        (tick_gray),
         .cyc_toggle       (cyc_toggle),
         .cyc_tick         (cyc_tick),
-        .rx_in_reset      (rx_in_reset_req),
+        .rx_in_reset      (rx_record_hold),
         .rx_ts_req        (rx_ts_req),
         .rx_ts_tick       (rx_ts_tick),
         .rx_ts_id         (rx_ts_id),
@@ -529,7 +536,9 @@
         .line_tail        (line_tail),
         .line_qid         (line_qid),
         .line_pop         (line_pop),
-        .ing_frames_held  (ing_frames_held)
+        .ing_frames_held  (ing_frames_held),
+        .ing_frame_open   (ing_frame_open),
+        .ing_held_final   (ing_held_final)
     );
 
     policer u_policer (
@@ -631,6 +640,8 @@
         .ev_tx_abandoned   (ev_tx_abandoned),
         .bm_frames_held    (bm_frames_held),
         .ing_frames_held   (ing_frames_held),
+        .ing_frame_open    (ing_frame_open),
+        .ing_held_final    (ing_held_final),
         .eb_frames_held    (eb_frames_held),
         .fab_frames_held   (fab_frames_held),
         .core_stop_ack     (core_stop_ack),
diff -ru a/rtl/ingress_buf.v b/rtl/ingress_buf.v
--- a/rtl/ingress_buf.v	2026-12-25 03:49:38.303561702 +0000
+++ b/rtl/ingress_buf.v	2026-12-25 03:50:12.629196709 +0000
@@ -44,7 +44,9 @@
     output wire [1:0]   line_tail,                  // words in the last line, 0 for four
     output wire [4:0]   line_qid,
     input  wire         line_pop,
-    output wire [8:0]   ing_frames_held
+    output wire [8:0]   ing_frames_held,
+    output wire         ing_frame_open,
+    output wire         ing_held_final
 );
 
     localparam [9:0] RING_LINES = 10'd512;
@@ -157,6 +159,28 @@
 
     assign rx_stop_ack = stop_ack_q;
 
+    // CORE FREEZE
+
+    // A core stop freezes the commit count and the open flag, so that the count taken in the
+    // core covers every frame that the writer has started. The writer itself runs on, because
+    // the ring is lost with the core. The ack rises with the last step of the commit count.
+    wire core_freeze;
+    reg  freeze_ack_q;
+
+    sync_cell u_sync_core_freeze (
+        .clk   (rx_clk),
+        .rst_n (rx_keep_rst_n),
+        .d     (core_stop),
+        .q     (core_freeze)
+    );
+
+    always @(posedge rx_clk or negedge rx_keep_rst_n) begin
+        if (!rx_keep_rst_n)
+            freeze_ack_q <= 1'b0;
+        else
+            freeze_ack_q <= core_freeze;
+    end
+
     // FRAME WRITER
 
     reg        writing_q;
@@ -195,7 +219,7 @@
             write_data_odd_q <= 32'd0;
         end else begin
             write_enable_q <= 4'd0;
-            commit_pending_q <= commit_start;
+            commit_pending_q <= commit_start && !core_freeze;
             stored_q <= commit_pending_q;
             overflow_event_q <= active && frame_end && writing_q && frame_good && overflow_q;
 
@@ -240,12 +264,15 @@
 
     reg        open_q;                              // frame started and not yet committed or dropped
     reg        lost_q;
+    reg        cut_held_q;                          // rx stop cut in the last three edges
+    reg [1:0]  cut_age_q;
     reg [9:0]  commit_count_q;
     reg [9:0]  commit_gray_q;
     reg [9:0]  freed_q;
     reg        room_ok_q;
 
     wire [9:0] commit_count_next = commit_count_q + 10'd1;
+    wire       stop_cut = !active && !core_freeze && open_q && !commit_pending_q;
 
     always @(posedge rx_clk or negedge rx_keep_rst_n) begin
         if (!rx_keep_rst_n) begin
@@ -269,15 +296,16 @@
                 commit_gray_q <= commit_count_next ^ (commit_count_next >> 1);
             end
 
-            // A frame cut by a stop or by a reset of the working half is counted once here.
-            if (!active && open_q && !commit_pending_q) begin
+            // A frame cut by a stop or by a reset of the working half is counted once here. A
+            // frame still open at a core freeze stays open, and the core counts it.
+            if (stop_cut) begin
                 open_q <= 1'b0;
                 lost_q <= 1'b1;
-            end else if (frame_sof) begin
+            end else if (frame_sof && !core_freeze) begin
                 open_q <= 1'b1;
-            end else if (commit_pending_q || (active && frame_end && !frame_good)) begin
+            end else if (commit_pending_q || (active && !core_freeze && frame_end && !frame_good)) begin
                 open_q <= 1'b0;
-            end else if (active && frame_end && overflow_q) begin
+            end else if (active && !core_freeze && frame_end && overflow_q) begin
                 open_q <= 1'b0;
             end
         end
@@ -290,6 +318,25 @@
     // verilator lint_on SYNCASYNCNET
 
     assign ing_lost = lost_q;
+
+    // RX STOP CUT AT THE FREEZE
+
+    // A cut at one of the three edges up to the freeze reaches RX_LOST only after the core has
+    // stopped answering, and the core reset then clears RX_LOST, so the core counts that frame
+    // as well. The flag lasts three edges, and a freeze holds it.
+    always @(posedge rx_clk or negedge rx_keep_rst_n) begin
+        if (!rx_keep_rst_n) begin
+            cut_held_q <= 1'b0;
+            cut_age_q <= 2'd0;
+        end else if (stop_cut) begin
+            cut_held_q <= 1'b1;
+            cut_age_q <= 2'd0;
+        end else if (cut_held_q && !core_freeze) begin
+            if (cut_age_q == 2'd2)
+                cut_held_q <= 1'b0;
+            cut_age_q <= cut_age_q + 2'd1;
+        end
+    end
     assign rx_room_ok = room_ok_q;
 
     // R_RDY RELEASE
@@ -365,6 +412,43 @@
             committed_q <= gray_to_binary(commit_sync);
     end
 
+    // FROZEN COUNT
+
+    // The held count is final three cycles after the ack is seen, one cycle more than the
+    // commit count needs, so a commit bit that resolves a cycle late is still in it.
+    wire      open_sync;
+    wire      cut_sync;
+    wire      freeze_ack_sync;
+    reg [2:0] freeze_settle_q;
+
+    sync_cell u_sync_open (
+        .clk   (core_clk),
+        .rst_n (core_rst_n),
+        .d     (open_q),
+        .q     (open_sync)
+    );
+
+    sync_cell u_sync_cut (
+        .clk   (core_clk),
+        .rst_n (core_rst_n),
+        .d     (cut_held_q),
+        .q     (cut_sync)
+    );
+
+    sync_cell u_sync_freeze_ack (
+        .clk   (core_clk),
+        .rst_n (core_rst_n),
+        .d     (freeze_ack_q),
+        .q     (freeze_ack_sync)
+    );
+
+    always @(posedge core_clk or negedge core_rst_n) begin
+        if (!core_rst_n)
+            freeze_settle_q <= 3'd0;
+        else
+            freeze_settle_q <= {freeze_settle_q[1:0], freeze_ack_sync};
+    end
+
     // READ PIPELINE
 
     reg         issue_valid_q;
@@ -648,6 +732,8 @@
     assign line_tail = fifo_tail_q[fifo_read_q];
     assign line_qid = fifo_qid_q[fifo_read_q];
     assign ing_frames_held = held_q;
+    assign ing_frame_open = open_sync | cut_sync;
+    assign ing_held_final = freeze_settle_q[2];
 
     // A stop ends every write to the ring in the next cycle, before the rx reset can arrive.
     assert property (@(posedge rx_clk) disable iff (rx_rst_n !== 1'b1) rx_stop |=> (write_enable_q == 4'd0));
