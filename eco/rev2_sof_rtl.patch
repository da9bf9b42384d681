diff -ru a/rtl/rx_frame.v b/rtl/rx_frame.v
--- a/rtl/rx_frame.v
+++ b/rtl/rx_frame.v
@@ -455,28 +455,20 @@
     assign far_lost = far_lost_q;
 
     // SOF CUT BEFORE THE INGRESS BUFFER
-    // The flag follows a SOF through the two decode stages on the keep-alive reset, and a SOF
-    // that a reset of the working half finds there is counted once the clock runs.
-    reg running_q;
-    reg sof_flight_q;
-    reg input_loaded_q;                             // input register clocked since the keep-alive reset
+    // A SOF word that the decode did not pass on, because the working half was in reset, counts
+    // three edges after it was taken, at the edge at which the far count judges the same word.
+    // Both counts sample the window at that edge, so a word counts in one of them at most.
+    reg [1:0] sof_seen_q;
+    reg       input_loaded_q;                       // input register clocked since the keep-alive reset
 
-    always @(posedge clk or negedge rx_rst_n) begin
-        if (!rx_rst_n)
-            running_q <= 1'b0;
-        else
-            running_q <= 1'b1;
-    end
-
-    // Inside a core stop's window the far count takes the SOF instead.
-    wire sof_cut = ~(running_q | far_window) & (sof_flight_q | (sof_word & input_loaded_q));
+    wire sof_cut = sof_seen_q[1] & ~sof_out_q & ~far_window;
 
     always @(posedge clk or negedge rx_keep_rst_n) begin
         if (!rx_keep_rst_n) begin
-            sof_flight_q <= 1'b0;
+            sof_seen_q <= 2'b00;
             input_loaded_q <= 1'b0;
         end else begin
-            sof_flight_q <= running_q & (sof_word | is_sof_q);
+            sof_seen_q <= {sof_seen_q[0], sof_word & input_loaded_q};
             input_loaded_q <= 1'b1;
         end
     end
@@ -539,30 +531,25 @@
     end
 
     // CUTS FOR THE CORE STOP
-    // Every frame that a stop or a reset of the working half cuts is counted here too, and the
-    // core adds to its stop count those that no answer of RX_LOST has shown, because the core
-    // reset clears RX_LOST. A SOF that the first edge of a reset finds in the decode is such a
-    // frame, while SOF words taken later in the reset are not. A cut from the ingress buffer can
-    // meet one from the decode at that edge only, so the second steps the count one edge later,
-    // while the working half is still in reset and no read can take the count.
-    reg       reset_seen_q;
-    reg       cut_extra_q;
+    // Every frame counted in RX_LOST is counted here too, and the core adds to its stop count
+    // those that no answer of RX_LOST has shown, because the core reset clears RX_LOST. The count
+    // crosses to the core in Gray code, so it takes one step per edge: where a cut from the
+    // ingress buffer and a SOF cut meet on one edge, the second step is owed and taken at the
+    // next edge. A read takes the low byte of RX_LOST, which the count and the owed step equal.
+    reg       cut_owed_q;
     reg [7:0] cut_count_q;
     reg [7:0] cut_gray_q;
 
-    wire       decode_cut = sof_cut & ~reset_seen_q;
-    wire       cut_step = ing_lost | decode_cut | cut_extra_q;
+    wire       cut_step = ing_lost | sof_cut | cut_owed_q;
     wire [7:0] cut_count_next = cut_count_q + 8'd1;
 
     always @(posedge clk or negedge rx_keep_rst_n) begin
         if (!rx_keep_rst_n) begin
-            reset_seen_q <= 1'b0;
-            cut_extra_q <= 1'b0;
+            cut_owed_q <= 1'b0;
             cut_count_q <= 8'd0;
             cut_gray_q <= 8'd0;
         end else begin
-            reset_seen_q <= ~running_q;
-            cut_extra_q <= ing_lost & decode_cut;
+            cut_owed_q <= (ing_lost & sof_cut) | (cut_owed_q & (ing_lost | sof_cut));
             if (cut_step) begin
                 cut_count_q <= cut_count_next;
                 cut_gray_q <= cut_count_next ^ (cut_count_next >> 1);
@@ -572,10 +559,15 @@
 
     assign cut_gray = cut_gray_q;
 
-    // The checks sample the reset as a plain signal, which lint reports as a mixed reset.
+    // The checks sample the reset as a plain signal, which lint reports as a mixed reset. The
+    // first holds that no second step is ever owed.
     // verilator lint_off SYNCASYNCNET
     assert property (@(posedge clk) disable iff (rx_keep_rst_n !== 1'b1)
-                     cut_extra_q |-> !(ing_lost || decode_cut || rx_rst_n));
+                     !(cut_owed_q && ing_lost && sof_cut));
+    assert property (@(posedge clk) disable iff (rx_keep_rst_n !== 1'b1)
+                     !(sof_cut && far_missed));
+    assert property (@(posedge clk) disable iff (rx_keep_rst_n !== 1'b1)
+                     cut_count_q + {7'd0, cut_owed_q} == lost_q[7:0]);
     assert property (@(posedge clk) disable iff (rx_keep_rst_n !== 1'b1)
                      $countones(cut_gray_q ^ $past(cut_gray_q)) <= 1);
     // verilator lint_on SYNCASYNCNET
@@ -593,7 +585,7 @@
 
     reg        cfg_ack_q;
     reg [31:0] cfg_rdata_q;
-    reg [7:0]  cfg_cuts_q;                          // cuts in the counts taken with the read
+    reg [7:0]  cfg_cuts_q;                          // low byte of RX_LOST taken with the read
     reg [31:0] cfg_select;
 
     always @(*) begin
@@ -618,7 +610,7 @@
         end else if (cfg_req_sync != cfg_ack_q) begin
             cfg_ack_q <= cfg_req_sync;
             cfg_rdata_q <= cfg_select;
-            cfg_cuts_q <= cut_count_q;
+            cfg_cuts_q <= lost_q[7:0];
         end
     end
 
