diff -ru a/rtl/cfg_unit.v b/rtl/cfg_unit.v
--- a/rtl/cfg_unit.v
+++ b/rtl/cfg_unit.v
@@ -59,6 +59,7 @@
     input  wire [3:0]              far_lost,
     input  wire [3:0]              eb_frames_held,
     input  wire [4:0]              fab_frames_held,
+    input  wire [7:0]              rx_cut_gray,
     output wire                    core_stop_ack,
     output wire [15:0]             core_lost_count,
 
@@ -80,6 +81,7 @@
     output wire [3:0]              cfg_rx_addr,
     input  wire                    cfg_rx_ack,
     input  wire [31:0]             cfg_rx_rdata,
+    input  wire [7:0]              cfg_rx_cuts,
 
     // TX BRIDGE
     output wire                    cfg_tx_req,
@@ -161,6 +163,7 @@
     reg        request_waiting_q;                   // request SOF handed over and not taken
     wire       answer_open;
     wire       answer_cut;
+    wire [7:0] unshown_cuts;
 
     // The ack waits 8 cycles, so that a frame that ends whole on the wire as the stop begins has
     // left the count before it is taken. It also waits for the frozen ingress count, and gives
@@ -190,8 +193,9 @@
                 request_waiting_q <= cfg_in_valid && cfg_in_sof && !cfg_in_cut;
 
             if (stop_seen_q && !stop_ack_q) begin
-                lost_count_q <= {6'd0, {1'b0, bm_frames_held} + {1'b0, ing_frames_held}
-                                       + {6'd0, eb_frames_held} + {5'd0, fab_frames_held}};
+                lost_count_q <= {5'd0, {2'd0, bm_frames_held} + {2'd0, ing_frames_held}
+                                       + {7'd0, eb_frames_held} + {6'd0, fab_frames_held}
+                                       + {3'd0, unshown_cuts}};
                 stop_count_q <= {2'd0, ing_frame_open} + {2'd0, answer_open}
                                 + {2'd0, answer_cut} + {2'd0, request_waiting_q};
             end
@@ -464,6 +468,56 @@
     wire        cut_answer = cut_beat || (take_cut && answer_started);
     wire [9:0]  length_beats = {1'b0, length_q[11:3]} + {9'd0, length_q[2:0] != 3'd0};
 
+    // RX CUTS SHOWN
+    // A frame cut on the receive side counts at the stop until an answer of a read of RX_LOST
+    // taken after its cut has sent its last beat, since the core reset clears RX_LOST unread.
+    wire [7:0] cut_sync;
+    reg  [7:0] rx_cuts_q;                           // cuts counted on the receive side
+    reg  [7:0] shown_cuts_q;                        // cuts in the last RX_LOST answered
+    reg  [7:0] answer_cuts_q;                       // cuts in the RX_LOST of the open answer
+    reg        answer_shows_q;
+    integer    cut_bit;
+
+    genvar cut_index;
+    generate
+        for (cut_index = 0; cut_index < 8; cut_index = cut_index + 1) begin : g_cut
+            sync_cell u_sync_cut (
+                .clk   (clk),
+                .rst_n (rst_n),
+                .d     (rx_cut_gray[cut_index]),
+                .q     (cut_sync[cut_index])
+            );
+        end
+    endgenerate
+
+    wire read_shows_cuts = (state_q == S_BRIDGE) && bridge_done && !halt && command_space == 4'd4
+                           && command_offset == 12'h007 && !bridge_error;
+    wire answer_done = send && rsp_eof_q && !halt;
+
+    always @(posedge clk or negedge rst_n) begin
+        if (!rst_n) begin
+            rx_cuts_q <= 8'd0;
+            shown_cuts_q <= 8'd0;
+            answer_cuts_q <= 8'd0;
+            answer_shows_q <= 1'b0;
+        end else begin
+            for (cut_bit = 0; cut_bit < 8; cut_bit = cut_bit + 1)
+                rx_cuts_q[cut_bit] <= ^(cut_sync >> cut_bit);
+
+            if (read_shows_cuts) begin
+                answer_cuts_q <= cfg_rx_cuts;
+                answer_shows_q <= 1'b1;
+            end else if (answer_done) begin
+                answer_shows_q <= 1'b0;
+            end
+
+            if (answer_done && answer_shows_q)
+                shown_cuts_q <= answer_cuts_q;
+        end
+    end
+
+    assign unshown_cuts = rx_cuts_q - shown_cuts_q;
+
     // FRAME SEQUENCE
     reg [3:0] state_next;
 
diff -ru a/rtl/fc_port.v b/rtl/fc_port.v
--- a/rtl/fc_port.v
+++ b/rtl/fc_port.v
@@ -298,6 +298,7 @@
     wire [3:0]  cfg_rx_addr;
     wire        cfg_rx_ack;
     wire [31:0] cfg_rx_rdata;
+    wire [7:0]  cfg_rx_cuts;
     wire        cfg_tx_req;
     wire [3:0]  cfg_tx_addr;
     wire        cfg_tx_ack;
@@ -456,6 +457,7 @@
     wire        ing_stored;
     wire        ing_overflow;
     wire        ing_lost;
+    wire [7:0]  rx_cut_gray;
 
     rx_frame u_rx_frame (
         .clk              (rx_clk_root),
@@ -487,6 +489,8 @@
         .cfg_rx_addr      (cfg_rx_addr),
         .cfg_rx_ack       (cfg_rx_ack),
         .cfg_rx_rdata     (cfg_rx_rdata),
+        .cfg_rx_cuts      (cfg_rx_cuts),
+        .cut_gray         (rx_cut_gray),
         .core_freeze      (ing_core_freeze),
         .far_clear_n      (far_clear_n),
         .test_mode        (test_mode),
@@ -659,6 +663,7 @@
         .far_lost          (far_lost),
         .eb_frames_held    (eb_frames_held),
         .fab_frames_held   (fab_frames_held),
+        .rx_cut_gray       (rx_cut_gray),
         .core_stop_ack     (core_stop_ack),
         .core_lost_count   (core_lost_count),
         .cfg_valid         (cfg_valid),
@@ -676,6 +681,7 @@
         .cfg_rx_addr       (cfg_rx_addr),
         .cfg_rx_ack        (cfg_rx_ack),
         .cfg_rx_rdata      (cfg_rx_rdata),
+        .cfg_rx_cuts       (cfg_rx_cuts),
         .cfg_tx_req        (cfg_tx_req),
         .cfg_tx_addr       (cfg_tx_addr),
         .cfg_tx_ack        (cfg_tx_ack),
diff -ru a/rtl/ingress_buf.v b/rtl/ingress_buf.v
--- a/rtl/ingress_buf.v
+++ b/rtl/ingress_buf.v
@@ -273,8 +273,6 @@
 
     reg        open_q;                              // frame started and not yet committed or dropped
     reg        lost_q;
-    reg        cut_held_q;                          // rx stop cut not yet readable in RX_LOST
-    reg [2:0]  cut_age_q;
     reg [9:0]  commit_count_q;
     reg [9:0]  commit_gray_q;
     reg [9:0]  freed_q;
@@ -328,26 +326,6 @@
 
     assign ing_lost = lost_q;
 
-    // RX STOP CUT HELD FOR THE CORE
-
-    // Reads of the rx registers end in an error from before the cut until the rx restart, and a
-    // core stop in that time clears RX_LOST unread, so the core counts the cut frame as well.
-    // After the restart the rx side answers a read from the third edge after its working half
-    // leaves reset, and an answer leaves the core ahead of the stop only if it was read four or
-    // more edges before the freeze, so the flag is held until the seventh edge. A freeze holds it.
-    always @(posedge rx_clk or negedge rx_keep_rst_n) begin
-        if (!rx_keep_rst_n) begin
-            cut_held_q <= 1'b0;
-            cut_age_q <= 3'd0;
-        end else if (stop_cut) begin
-            cut_held_q <= 1'b1;
-            cut_age_q <= 3'd0;
-        end else if (cut_held_q && active && !core_freeze) begin
-            if (cut_age_q == 3'd5)
-                cut_held_q <= 1'b0;
-            cut_age_q <= cut_age_q + 3'd1;
-        end
-    end
     assign rx_room_ok = room_ok_q;
 
     // R_RDY RELEASE
@@ -428,7 +406,6 @@
     // The held count is final three cycles after the ack is seen, one cycle more than the
     // commit count needs, so a commit bit that resolves a cycle late is still in it.
     wire      open_sync;
-    wire      cut_sync;
     wire      freeze_ack_sync;
     reg [2:0] freeze_settle_q;
 
@@ -439,13 +416,6 @@
         .q     (open_sync)
     );
 
-    sync_cell u_sync_cut (
-        .clk   (core_clk),
-        .rst_n (core_rst_n),
-        .d     (cut_held_q),
-        .q     (cut_sync)
-    );
-
     sync_cell u_sync_freeze_ack (
         .clk   (core_clk),
         .rst_n (core_rst_n),
@@ -721,9 +691,7 @@
                 freed_gray_q <= freed_line_next ^ (freed_line_next >> 1);
             end
 
-            // A held cut counts with the frames held, since a frame opened after the rx restart
-            // can be open at the freeze as well.
-            held_q <= committed_q[8:0] - done_count_q[8:0] + {8'd0, cut_sync};
+            held_q <= committed_q[8:0] - done_count_q[8:0];
         end
     end
 
diff -ru a/rtl/rx_frame.v b/rtl/rx_frame.v
--- a/rtl/rx_frame.v
+++ b/rtl/rx_frame.v
@@ -39,6 +39,10 @@
     input  wire [3:0]  cfg_rx_addr,
     output wire        cfg_rx_ack,
     output wire [31:0] cfg_rx_rdata,
+    output wire [7:0]  cfg_rx_cuts,
+
+    // CUTS FOR THE CORE STOP
+    output wire [7:0]  cut_gray,
 
     // FRAMES SENT DURING A CORE STOP
     input  wire        core_freeze,
@@ -534,6 +538,48 @@
         end
     end
 
+    // CUTS FOR THE CORE STOP
+    // Every frame that a stop or a reset of the working half cuts is counted here too, and the
+    // core adds to its stop count those that no answer of RX_LOST has shown, because the core
+    // reset clears RX_LOST. A SOF that the first edge of a reset finds in the decode is such a
+    // frame, while SOF words taken later in the reset are not. A cut from the ingress buffer can
+    // meet one from the decode at that edge only, so the second steps the count one edge later,
+    // while the working half is still in reset and no read can take the count.
+    reg       reset_seen_q;
+    reg       cut_extra_q;
+    reg [7:0] cut_count_q;
+    reg [7:0] cut_gray_q;
+
+    wire       decode_cut = sof_cut & ~reset_seen_q;
+    wire       cut_step = ing_lost | decode_cut | cut_extra_q;
+    wire [7:0] cut_count_next = cut_count_q + 8'd1;
+
+    always @(posedge clk or negedge rx_keep_rst_n) begin
+        if (!rx_keep_rst_n) begin
+            reset_seen_q <= 1'b0;
+            cut_extra_q <= 1'b0;
+            cut_count_q <= 8'd0;
+            cut_gray_q <= 8'd0;
+        end else begin
+            reset_seen_q <= ~running_q;
+            cut_extra_q <= ing_lost & decode_cut;
+            if (cut_step) begin
+                cut_count_q <= cut_count_next;
+                cut_gray_q <= cut_count_next ^ (cut_count_next >> 1);
+            end
+        end
+    end
+
+    assign cut_gray = cut_gray_q;
+
+    // The checks sample the reset as a plain signal, which lint reports as a mixed reset.
+    // verilator lint_off SYNCASYNCNET
+    assert property (@(posedge clk) disable iff (rx_keep_rst_n !== 1'b1)
+                     cut_extra_q |-> !(ing_lost || decode_cut || rx_rst_n));
+    assert property (@(posedge clk) disable iff (rx_keep_rst_n !== 1'b1)
+                     $countones(cut_gray_q ^ $past(cut_gray_q)) <= 1);
+    // verilator lint_on SYNCASYNCNET
+
     // REGISTER READ SLAVE
 
     wire cfg_req_sync;
@@ -547,6 +593,7 @@
 
     reg        cfg_ack_q;
     reg [31:0] cfg_rdata_q;
+    reg [7:0]  cfg_cuts_q;                          // cuts in the counts taken with the read
     reg [31:0] cfg_select;
 
     always @(*) begin
@@ -567,13 +614,16 @@
         if (!rx_rst_n) begin
             cfg_ack_q <= 1'b0;
             cfg_rdata_q <= 32'd0;
+            cfg_cuts_q <= 8'd0;
         end else if (cfg_req_sync != cfg_ack_q) begin
             cfg_ack_q <= cfg_req_sync;
             cfg_rdata_q <= cfg_select;
+            cfg_cuts_q <= cut_count_q;
         end
     end
 
     assign cfg_rx_ack = cfg_ack_q;
     assign cfg_rx_rdata = cfg_rdata_q;
+    assign cfg_rx_cuts = cfg_cuts_q;
 
 endmodule
