diff -ru a/rtl/cfg_unit.v b/rtl/cfg_unit.v
--- a/rtl/cfg_unit.v
+++ b/rtl/cfg_unit.v
@@ -12,6 +12,7 @@
     input  wire [63:0]             cfg_in_data,
     input  wire                    cfg_in_sof,
     input  wire                    cfg_in_eof,
+    input  wire                    cfg_in_cut,          // open request cut, beat carries no data
 
     // ANSWER FRAMES
     output wire                    rsp_valid,
@@ -110,6 +111,7 @@
     localparam [3:0] S_WAIT_BUS     = 4'd11;
     localparam [3:0] S_BRIDGE       = 4'd12;
     localparam [3:0] S_ANSWER       = 4'd13;
+    localparam [3:0] S_PAD          = 4'd14;
 
     // COMMAND ROUTES
     localparam [1:0] ROUTE_LOCAL  = 2'd0;
@@ -185,7 +187,7 @@
                 stop_ack_q <= 1'b1;
 
             if (!stop_seen_q)
-                request_waiting_q <= cfg_in_valid && cfg_in_sof;
+                request_waiting_q <= cfg_in_valid && cfg_in_sof && !cfg_in_cut;
 
             if (stop_seen_q && !stop_ack_q) begin
                 lost_count_q <= {6'd0, {1'b0, bm_frames_held} + {1'b0, ing_frames_held}
@@ -211,12 +213,14 @@
     reg        last_q;
     reg        cut_q;
     reg        issued_q;
+    reg [9:0]  owed_q;                              // answer beats after the prefix not yet sent
     reg        rsp_valid_q;
     reg [63:0] rsp_data_q;
     reg        rsp_sof_q;
     reg        rsp_eof_q;
 
-    wire take = cfg_in_valid & ready_q;
+    wire take = cfg_in_valid & ready_q & ~cfg_in_cut;
+    wire take_cut = cfg_in_valid & ready_q & cfg_in_cut;
     wire send = rsp_valid_q & rsp_ready;
 
     // COMMAND FIELDS
@@ -451,6 +455,15 @@
         end
     end
 
+    // CUT ANSWERS
+    // A cut marker or a new prefix inside an answer cuts the request. Part of the answer has
+    // left, so it is closed with error beats up to the beat count of the request's LENGTH, or
+    // with one if it has reached that count. A new prefix is kept for the next request.
+    wire        answer_started = (state_q == S_HEADER3) || (state_q == S_COMMAND);
+    wire        cut_beat = take && cfg_in_sof && answer_started;
+    wire        cut_answer = cut_beat || (take_cut && answer_started);
+    wire [9:0]  length_beats = {1'b0, length_q[11:3]} + {9'd0, length_q[2:0] != 3'd0};
+
     // FRAME SEQUENCE
     reg [3:0] state_next;
 
@@ -463,13 +476,15 @@
                         state_next = S_HEADER1;
                 end
                 S_HEADER1: begin
-                    if (take && !cfg_in_sof && cfg_in_eof)
+                    if (take_cut || (take && !cfg_in_sof && cfg_in_eof))
                         state_next = S_PREFIX;
                     else if (take && !cfg_in_sof)
                         state_next = S_HEADER2;
                 end
                 S_HEADER2: begin
-                    if (take && cfg_in_sof)
+                    if (take_cut)
+                        state_next = S_PREFIX;
+                    else if (take && cfg_in_sof)
                         state_next = S_HEADER1;
                     else if (take && cfg_in_eof)
                         state_next = S_PREFIX;
@@ -479,7 +494,9 @@
                         state_next = S_DRAIN;
                 end
                 S_DRAIN: begin
-                    if (take && cfg_in_sof)
+                    if (take_cut)
+                        state_next = S_PREFIX;
+                    else if (take && cfg_in_sof)
                         state_next = S_HEADER1;
                     else if (take && cfg_in_eof)
                         state_next = S_PREFIX;
@@ -497,8 +514,8 @@
                         state_next = S_HEADER3;
                 end
                 S_HEADER3: begin
-                    if (take && cfg_in_sof)
-                        state_next = S_ANSWER;
+                    if (cut_answer)
+                        state_next = S_PAD;
                     else if (take)
                         state_next = S_SEND_HEADER3;
                 end
@@ -507,8 +524,8 @@
                         state_next = last_q ? S_PREFIX : S_COMMAND;
                 end
                 S_COMMAND: begin
-                    if (take && cfg_in_sof)
-                        state_next = S_ANSWER;
+                    if (cut_answer)
+                        state_next = S_PAD;
                     else if (take)
                         state_next = S_EXECUTE;
                 end
@@ -530,10 +547,14 @@
                 end
                 S_ANSWER: begin
                     if (send && last_q)
-                        state_next = cut_q ? S_HEADER1 : S_PREFIX;
+                        state_next = S_PREFIX;
                     else if (send)
                         state_next = S_COMMAND;
                 end
+                S_PAD: begin
+                    if (send && rsp_eof_q)
+                        state_next = cut_q ? S_HEADER1 : S_PREFIX;
+                end
                 default: state_next = S_PREFIX;
             endcase
         end
@@ -541,18 +562,15 @@
 
     // ANSWERS LOST AT A STOP
     // A request counts from its prefix until the last beat of its answer is sent. A cut keeps
-    // the next request's prefix while the closing beat of the cut answer waits.
+    // the next request's prefix while the closing beats of the cut answer wait.
     assign answer_open = (state_q != S_PREFIX) && (state_q != S_DRAIN);
-    assign answer_cut = (state_q == S_ANSWER) && cut_q;
+    assign answer_cut = (state_q == S_PAD) && cut_q;
 
     wire accept_next = (state_next == S_PREFIX) || (state_next == S_HEADER1) || (state_next == S_HEADER2) ||
                        (state_next == S_DRAIN) || (state_next == S_HEADER3) || (state_next == S_COMMAND);
     wire send_next = (state_next == S_SEND_PREFIX) || (state_next == S_SEND_HEADER1) || (state_next == S_SEND_HEADER2) ||
-                     (state_next == S_SEND_HEADER3) || (state_next == S_ANSWER);
+                     (state_next == S_SEND_HEADER3) || (state_next == S_ANSWER) || (state_next == S_PAD);
 
-    // A new frame that starts inside an answer cuts the request. The answer is closed with one
-    // error beat, and the new prefix is kept for the next answer.
-    wire cut_beat = take && cfg_in_sof && (state_q == S_HEADER3 || state_q == S_COMMAND);
     wire [63:0] prefix_beat = {16'd0, tick_q, 6'd0, 2'b01, 4'd0, length_q};
     wire [63:0] header1_swapped = {header1_q[63:56], header1_q[23:0], header1_q[31:24], header1_q[55:32]};
 
@@ -570,6 +588,7 @@
             last_q <= 1'b0;
             cut_q <= 1'b0;
             issued_q <= 1'b0;
+            owed_q <= 10'd0;
             rsp_valid_q <= 1'b0;
             rsp_data_q <= 64'd0;
             rsp_sof_q <= 1'b0;
@@ -600,8 +619,12 @@
                     rsp_data_q <= prefix_beat;
                     rsp_sof_q <= 1'b1;
                     rsp_eof_q <= 1'b0;
+                    owed_q <= length_beats;
                 end
 
+                if (send && state_q != S_SEND_PREFIX && owed_q != 10'd0)
+                    owed_q <= owed_q - 10'd1;
+
                 if (state_q == S_SEND_PREFIX && send) begin
                     rsp_data_q <= header1_swapped;
                     rsp_sof_q <= 1'b0;
@@ -624,13 +647,17 @@
                     last_q <= cfg_in_eof;
                 end
 
-                if (cut_beat) begin
+                if (cut_answer) begin
                     rsp_data_q <= {1'b0, 1'b1, 62'd0};
-                    rsp_eof_q <= 1'b1;
-                    last_q <= 1'b1;
-                    cut_q <= 1'b1;
+                    rsp_eof_q <= (owed_q <= 10'd1);
                 end
 
+                if (cut_beat)
+                    cut_q <= 1'b1;
+
+                if (state_q == S_PAD && send)
+                    rsp_eof_q <= (owed_q <= 10'd2);
+
                 if (state_q == S_EXECUTE && route == ROUTE_LOCAL) begin
                     rsp_data_q <= {command_write, local_error, 14'd0, command_address_q, local_rdata};
                     rsp_eof_q <= last_q;
diff -ru a/rtl/fabric_in.v b/rtl/fabric_in.v
--- a/rtl/fabric_in.v
+++ b/rtl/fabric_in.v
@@ -23,6 +23,7 @@
     output wire [63:0] cfg_in_data,
     output wire        cfg_in_sof,
     output wire        cfg_in_eof,
+    output wire        cfg_in_cut,              // open request cut, beat carries no data
 
     // FRAME BUFFER
     input  wire        bm_page_free,
@@ -178,6 +179,7 @@
     reg [63:0] cfg_data_q;
     reg        cfg_sof_q;
     reg        cfg_eof_q;
+    reg        cfg_cut_q;
 
     // FRAME STATE
     reg [1:0]  mode_q;
@@ -198,6 +200,7 @@
     reg       load_eof;
     reg       load_abort;
     reg       load_cfg;
+    reg       load_cut;
     reg [1:0] mode_next;
     reg       event_frame;
     reg       event_cut;
@@ -210,6 +213,7 @@
         load_eof      = 1'b0;
         load_abort    = 1'b0;
         load_cfg      = 1'b0;
+        load_cut      = 1'b0;
         mode_next     = mode_q;
         event_frame   = 1'b0;
         event_cut     = 1'b0;
@@ -226,10 +230,15 @@
                 mode_next     = MODE_DROP;
             end
         end else if (head_valid && head_sof && (mode_q == MODE_DATA || mode_q == MODE_CONFIG)) begin
-            // Cut the open frame first, the new SOF is taken in a later cycle.
+            // Cut the open frame first, the new SOF is taken in a later cycle. A configuration
+            // frame is cut with a marker beat behind its last one, so the unit can close its answer.
             if (mode_q == MODE_CONFIG) begin
-                event_cut = 1'b1;
-                mode_next = MODE_NONE;
+                if (cfg_free) begin
+                    load_cfg  = 1'b1;
+                    load_cut  = 1'b1;
+                    event_cut = 1'b1;
+                    mode_next = MODE_NONE;
+                end
             end else if (out_free) begin
                 load_wr    = 1'b1;
                 load_abort = 1'b1;
@@ -363,6 +372,7 @@
             cfg_data_q  <= 64'd0;
             cfg_sof_q   <= 1'b0;
             cfg_eof_q   <= 1'b0;
+            cfg_cut_q   <= 1'b0;
         end else if (core_stop) begin
             cfg_valid_q <= 1'b0;
         end else begin
@@ -370,6 +380,7 @@
                 cfg_data_q <= head_data;
                 cfg_sof_q  <= head_sof;
                 cfg_eof_q  <= head_eof;
+                cfg_cut_q  <= load_cut;
             end
             if (load_cfg)
                 cfg_valid_q <= 1'b1;
@@ -423,6 +434,7 @@
     assign cfg_in_data       = cfg_data_q;
     assign cfg_in_sof        = cfg_sof_q;
     assign cfg_in_eof        = cfg_eof_q;
+    assign cfg_in_cut        = cfg_cut_q;
     assign wr_valid          = wr_valid_q;
     assign wr_sof            = wr_sof_q;
     assign wr_eof            = wr_eof_q;
diff -ru a/rtl/fc_port.v b/rtl/fc_port.v
--- a/rtl/fc_port.v
+++ b/rtl/fc_port.v
@@ -339,6 +339,7 @@
     wire [63:0] cfg_in_data;
     wire        cfg_in_sof;
     wire        cfg_in_eof;
+    wire        cfg_in_cut;
     wire        rsp_valid;
     wire        rsp_ready;
     wire [63:0] rsp_data;
@@ -621,6 +622,7 @@
         .cfg_in_data       (cfg_in_data),
         .cfg_in_sof        (cfg_in_sof),
         .cfg_in_eof        (cfg_in_eof),
+        .cfg_in_cut        (cfg_in_cut),
         .rsp_valid         (rsp_valid),
         .rsp_ready         (rsp_ready),
         .rsp_data          (rsp_data),
@@ -766,6 +768,7 @@
         .cfg_in_data       (cfg_in_data),
         .cfg_in_sof        (cfg_in_sof),
         .cfg_in_eof        (cfg_in_eof),
+        .cfg_in_cut        (cfg_in_cut),
         .bm_page_free      (bm_page_free),
         .wr_valid          (wr_valid),
         .wr_ready          (wr_ready),
diff -ru a/rtl/ingress_buf.v b/rtl/ingress_buf.v
--- a/rtl/ingress_buf.v
+++ b/rtl/ingress_buf.v
@@ -210,8 +210,6 @@
             overflow_q <= 1'b0;
             commit_pending_q <= 1'b0;
             commit_lines_q <= 8'd0;
-            stored_q <= 1'b0;
-            overflow_event_q <= 1'b0;
             end_delay_q <= 1'b0;
             end_event_q <= 1'b0;
             write_enable_q <= 4'd0;
@@ -221,8 +219,6 @@
         end else begin
             write_enable_q <= 4'd0;
             commit_pending_q <= commit_start && !core_freeze;
-            stored_q <= commit_pending_q;
-            overflow_event_q <= active && frame_end && writing_q && frame_good && overflow_q;
 
             // One R_RDY is owed per received frame, counted once the commit shows in the free space.
             end_delay_q <= active && frame_end && writing_q;
@@ -258,6 +254,18 @@
         end
     end
 
+    // The pulses that rx_frame counts are on the keep-alive reset with the counts and the commit
+    // count, so a frame stored or dropped just before rx_clk stops is counted when it runs again.
+    always @(posedge rx_clk or negedge rx_keep_rst_n) begin
+        if (!rx_keep_rst_n) begin
+            stored_q <= 1'b0;
+            overflow_event_q <= 1'b0;
+        end else begin
+            stored_q <= commit_pending_q;
+            overflow_event_q <= active && frame_end && writing_q && frame_good && overflow_q;
+        end
+    end
+
     assign ing_stored = stored_q;
     assign ing_overflow = overflow_event_q;
 
@@ -265,8 +273,8 @@
 
     reg        open_q;                              // frame started and not yet committed or dropped
     reg        lost_q;
-    reg        cut_held_q;                          // rx stop cut in the last three edges
-    reg [1:0]  cut_age_q;
+    reg        cut_held_q;                          // rx stop cut not yet readable in RX_LOST
+    reg [2:0]  cut_age_q;
     reg [9:0]  commit_count_q;
     reg [9:0]  commit_gray_q;
     reg [9:0]  freed_q;
@@ -320,22 +328,24 @@
 
     assign ing_lost = lost_q;
 
-    // RX STOP CUT AT THE FREEZE
+    // RX STOP CUT HELD FOR THE CORE
 
-    // A cut at one of the three edges up to the freeze reaches RX_LOST only after the core has
-    // stopped answering, and the core reset then clears RX_LOST, so the core counts that frame
-    // as well. The flag lasts three edges, and a freeze holds it.
+    // Reads of the rx registers end in an error from before the cut until the rx restart, and a
+    // core stop in that time clears RX_LOST unread, so the core counts the cut frame as well.
+    // After the restart the rx side answers a read from the third edge after its working half
+    // leaves reset, and an answer leaves the core ahead of the stop only if it was read four or
+    // more edges before the freeze, so the flag is held until the seventh edge. A freeze holds it.
     always @(posedge rx_clk or negedge rx_keep_rst_n) begin
         if (!rx_keep_rst_n) begin
             cut_held_q <= 1'b0;
-            cut_age_q <= 2'd0;
+            cut_age_q <= 3'd0;
         end else if (stop_cut) begin
             cut_held_q <= 1'b1;
-            cut_age_q <= 2'd0;
-        end else if (cut_held_q && !core_freeze) begin
-            if (cut_age_q == 2'd2)
+            cut_age_q <= 3'd0;
+        end else if (cut_held_q && active && !core_freeze) begin
+            if (cut_age_q == 3'd5)
                 cut_held_q <= 1'b0;
-            cut_age_q <= cut_age_q + 2'd1;
+            cut_age_q <= cut_age_q + 3'd1;
         end
     end
     assign rx_room_ok = room_ok_q;
@@ -711,7 +721,9 @@
                 freed_gray_q <= freed_line_next ^ (freed_line_next >> 1);
             end
 
-            held_q <= committed_q[8:0] - done_count_q[8:0];
+            // A held cut counts with the frames held, since a frame opened after the rx restart
+            // can be open at the freeze as well.
+            held_q <= committed_q[8:0] - done_count_q[8:0] + {8'd0, cut_sync};
         end
     end
 
@@ -733,7 +745,7 @@
     assign line_tail = fifo_tail_q[fifo_read_q];
     assign line_qid = fifo_qid_q[fifo_read_q];
     assign ing_frames_held = held_q;
-    assign ing_frame_open = open_sync | cut_sync;
+    assign ing_frame_open = open_sync;
     assign ing_held_final = freeze_settle_q[2];
     assign ing_core_freeze = core_freeze;
 
diff -ru a/rtl/policer.v b/rtl/policer.v
--- a/rtl/policer.v
+++ b/rtl/policer.v
@@ -223,7 +223,8 @@
 
     // A frame reads its parameters in slot 0 and its state in slot 1, and writes the new state
     // in slot 3 of the next grid cycle, so the next frame on the same VL takes the state from
-    // the write register instead of the macro.
+    // the write register instead of the macro. A configuration write to the entry in a slot 2
+    // between the read and the write stands, and the frame's write is dropped.
     reg        lookup_valid_q;
     reg [8:0]  lookup_vl_q;
     reg [9:0]  lookup_words_q;
@@ -248,6 +249,8 @@
     reg [21:0] product_high_q;
     reg [32:0] sum_q;
     reg        bypass_q;                            // state taken from the write in this slot
+    reg        lookup_stale_q;                      // entry written by configuration after the read
+    reg        bucket_stale_q;
     reg        decision_valid_q;
     reg        decision_pass_q;
     reg [4:0]  decision_qid_q;
@@ -284,7 +287,15 @@
     wire [23:0] tokens_next = over_cap ? (pass ? cap_left : cap[23:0]) :
                                          (pass ? sum_left : sum_q[23:0]);
     wire [15:0] drops_next = (pass || (drops_q == 16'hFFFF)) ? drops_q : drops_q + 16'd1;
-    wire        write_state = bucket_valid_q && (slot_q == SLOT_CONFIG);
+
+    // STATE WRITE
+    // The state port holds only configuration accesses in slot 2. A write dropped for one in
+    // the same slot still loads the write register, because the next frame has read the entry
+    // before it and takes the bypass.
+    wire        config_write_lookup = state_write_q && (state_addr_q == lookup_vl_q);
+    wire        config_write_bucket = state_write_q && (state_addr_q == bucket_vl_q);
+    wire        update_state = bucket_valid_q && !bucket_stale_q && (slot_q == SLOT_CONFIG);
+    wire        write_state = update_state && !config_write_bucket;
 
     always @(posedge clk or negedge rst_n) begin
         if (!rst_n) begin
@@ -312,6 +323,8 @@
             product_high_q <= 22'd0;
             sum_q <= 33'd0;
             bypass_q <= 1'b0;
+            lookup_stale_q <= 1'b0;
+            bucket_stale_q <= 1'b0;
             decision_valid_q <= 1'b0;
             decision_pass_q <= 1'b0;
             decision_qid_q <= 5'd0;
@@ -337,7 +350,8 @@
                     rule_qid_q <= param_qid;
                     rule_rate_q <= param_rate;
                     rule_depth_q <= param_depth;
-                    bypass_q <= write_state && (bucket_vl_q == lookup_vl_q);
+                    bypass_q <= update_state && (bucket_vl_q == lookup_vl_q);
+                    lookup_stale_q <= config_write_lookup;
                     decision_valid_q <= bucket_valid_q;
                     decision_pass_q <= pass;
                     decision_qid_q <= rule_qid_q;
@@ -351,6 +365,7 @@
                     bucket_vl_q <= lookup_vl_q;
                     bucket_words_q <= lookup_words_q;
                     bucket_tick_q <= lookup_tick_q;
+                    bucket_stale_q <= lookup_stale_q;
                     elapsed_q <= elapsed_limited;
                     tokens_q <= state_entry[23:0];
                     drops_q <= state_entry[63:48];
@@ -420,10 +435,10 @@
                     end
                 end
 
-                // state write for slot 3
-                if (write_state) begin
-                    state_enable_q <= 1'b1;
-                    state_write_q <= 1'b1;
+                // state write for slot 3, also the bypass for the next frame
+                if (update_state) begin
+                    state_enable_q <= write_state;
+                    state_write_q <= write_state;
                     state_addr_q <= bucket_vl_q;
                     state_wdata_q <= {drops_next, bucket_tick_q, tokens_next};
                 end
diff -ru a/rtl/rx_frame.v b/rtl/rx_frame.v
--- a/rtl/rx_frame.v
+++ b/rtl/rx_frame.v
@@ -171,6 +171,9 @@
     end
 
     // TICK SYNCHRONIZER
+    // The synchronizers and tick_q have no reset, so a SOF taken in the first edges after an rx
+    // reset ends still gets the current tick. They hold a known tick from the third rx_clk edge
+    // on, before the decode can pass a SOF on after a release.
 
     wire [23:0] tick_sync;
 
@@ -179,7 +182,7 @@
         for (bit_index = 0; bit_index < 24; bit_index = bit_index + 1) begin : g_tick
             sync_cell u_sync_tick (
                 .clk   (clk),
-                .rst_n (rx_rst_n),
+                .rst_n (1'b1),
                 .d     (tick_gray[bit_index]),
                 .q     (tick_sync[bit_index])
             );
@@ -188,11 +191,8 @@
 
     reg [23:0] tick_q;
 
-    always @(posedge clk or negedge rx_rst_n) begin
-        if (!rx_rst_n)
-            tick_q <= 24'd0;
-        else
-            tick_q <= gray_to_binary(tick_sync);
+    always @(posedge clk) begin
+        tick_q <= gray_to_binary(tick_sync);
     end
 
     // FRAME DELINEATION
diff -ru a/rtl/tx_frame.v b/rtl/tx_frame.v
--- a/rtl/tx_frame.v
+++ b/rtl/tx_frame.v
@@ -260,8 +260,9 @@
 
     wire gap_done = (gap_words_q >= 3'd6) & (idle_run_q == 2'd2);
     wire frame_waiting = start_ok & ~block_frames;
-    wire frame_go = frame_waiting & gap_done & (~sync_frame_q | (ox_id_valid_q & ts_req_q & ts_ack_sync));
+    wire frame_go = (frame_waiting & gap_done & ~sync_frame_q) | (ts_req_q & ts_ack_sync);
     wire ts_ask = frame_waiting & gap_done & sync_frame_q & ox_id_valid_q & ~ts_req_q & ~ts_ack_sync;
+    wire link_words_held = tx_stop | ts_req_q;
     wire rrdy_pending = (rrdy_released_q != rrdy_sent_q);
     wire rrdy_go = rrdy_pending & ~block_rrdy & (~gap_idle_q | ~frame_waiting) & ~ts_req_q;
 
@@ -321,9 +322,9 @@
             if (frame_go) begin
                 kind = KIND_SOF;
                 code = sof_code_q;
-            end else if (tx_send_lr & ~tx_stop) begin
+            end else if (tx_send_lr & ~link_words_held) begin
                 kind = KIND_LR;
-            end else if (tx_send_lrr & ~tx_stop) begin
+            end else if (tx_send_lrr & ~link_words_held) begin
                 kind = KIND_LRR;
             end else if (rrdy_go) begin
                 kind = KIND_RRDY;
@@ -401,7 +402,7 @@
             sync_frame_q   <= 1'b0;
             ox_id_valid_q  <= 1'b0;
             ox_id_q        <= 16'd0;
-        end else if (eb_rd_flush & ~in_frame_q) begin
+        end else if (eb_rd_flush & ~in_frame_q & ~ts_req_q) begin
             head_q         <= 10'd0;
             status_valid_q <= 1'b0;
             ox_id_valid_q  <= 1'b0;
@@ -426,7 +427,10 @@
 
     // Four-phase handshake with the time base. The request rises once the frame could start,
     // and the SOF follows in the cycle that sees the acknowledge, so the delay from the time
-    // taken to the SOF on the wire is fixed apart from the synchronizers.
+    // taken to the SOF on the wire is fixed apart from the synchronizers. The time base makes
+    // the record as it takes the request, so the SOF then goes whatever stop, flush or link
+    // hold has come since, and these act on the frame once it is on the wire. Until the SOF
+    // the head frame is kept, and the stop acknowledge and any LR or LRR wait.
     always @(posedge clk or negedge rst_n) begin
         if (!rst_n) begin
             ts_req_q  <= 1'b0;
@@ -585,7 +589,7 @@
         end else begin
             if (in_frame_q)
                 cut_q <= 1'b1;
-            if (!in_frame_q & !pipeline_framed)
+            if (!in_frame_q & !pipeline_framed & !ts_req_q)
                 stop_ack_q <= 1'b1;
         end
     end
