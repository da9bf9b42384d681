diff -ru a/tb/README.rst b/tb/README.rst
--- a/tb/README.rst	2026-12-25 23:45:59.102653479 +0000
+++ b/tb/README.rst	2026-12-25 23:45:59.105485103 +0000
@@ -23,7 +23,7 @@
 
 Each run prints ``BENCH PASS`` as its last line, or ``BENCH FAIL`` with the first failing
 check and its time. A watchdog ends every run after 300 us of simulated time (500 us for
-the random runs, 2000 us for ``stop_restart``).
+the random runs and ``far_count``, 2000 us for ``stop_restart``).
 
 How the model judges
 --------------------
@@ -142,8 +142,10 @@
                                    the end of a received one, a core stop with a
                                    configuration frame and a frame to queue 31
                                    waiting in the beat buffer behind a request
-                                   being answered, core stops with a receive SOF,
-                                   a bad frame's EOF and a sync frame's EOF at
+                                   being answered, the far end sending within its
+                                   credit in every port disable, core stops with a
+                                   receive SOF at each edge from R-5 to R+2, a bad
+                                   frame's EOF and a sync frame's EOF at
                                    each edge from R-5 to R+1, a SOF that cuts an
                                    open frame from R-4 to R, a frame that policing
                                    drops ending 40, 30 or 16 cycles before F-1 or
@@ -153,7 +155,13 @@
                                    ``port_en`` falls or at the first edge after
                                    F-1), seven with an rx
                                    stop cutting at R-5 to R+1, eleven across a
-                                   configuration request and its answer, then each
+                                   configuration request and its answer, far end
+                                   SOF words with the link held down after the
+                                   restart (a bad frame and a lone SOF in the stop
+                                   and a frame taken during the link reset, three
+                                   while ``port_en`` stays low 2 us, one in each of
+                                   two stops before the link came up, 17 past the
+                                   credit), then each
                                    reset at its minimum length swept across a
                                    handshake: ``port_en`` across a time register
                                    read, ``rx_los`` across an rx register read and
@@ -258,6 +266,18 @@
   or without an EOF counts when its SOF was taken by R-3 and its EOF, or the SOF that cuts
   it, came after R-3. An rx stop that meets the core stop takes the frame it cuts out of the
   count only when the cut is at R-3 or earlier.
+* Every SOF word the far end sends from the fall of ``port_en`` until it sees the link come
+  up after the restart is kept with its stop. One taken at R-2 or later counts once in the
+  far count, whatever follows it, and its frame must not be delivered. At R-3 the frame is
+  received instead, so the sum does not depend on the reading of R. The partner half of the
+  receive side leaves its reset one wake period (160 ns) after the core reset, which the ports
+  show only through the rise of ``fab_ready``. A SOF word from 40 ns before to 80 ns after
+  that time may be taken or counted, and counts exactly when its frame is not received; a
+  later one must be received as usual. The far count has 4 bits and wraps past 15.
+* In every port disable the far end keeps sending, at most the credit granted at the last
+  link reset in the whole window, and holds its frames from 40 ns before the release until
+  the VLs are open again, so the count is exact. The stops of the random phase start only
+  while it holds a credit, and each must see one of its SOF words.
 * A frame on a VL that is disabled when its SOF is sent is dropped by policing. It leaves
   the count when its EOF word came 28 core cycles or more before F-1 and no undelivered frame
   waits ahead of it, counts when its EOF came after R-3, and may count or not in between.
@@ -302,6 +322,26 @@
 edge has exactly two ``rx_clk`` edges between it and the planned cut, since the ``time_clk``
 period is the longer one and some phases leave no such edge.
 
+Release 1.3 adds the far count to ``CORE_LOST`` at the link up after the restart, not at the
+acknowledge. The far end cases leave the LR of the restart unanswered and read ``CORE_LOST``
+with the link down, where it must hold the release 1.1 count alone (0 there), and again
+after the link came up, where it must hold the far count too. Each reading is judged like a
+checkpoint and counts among the J below. ``+test=far_count`` runs these cases alone.
+
+* A bad frame at R+3 and a lone SOF word in an 80 ns port disable, then with the receive side
+  released and the VLs open a frame taken while the port still sends LR: 0, then 2, and the
+  frame of the link reset is delivered.
+* An open frame, the frame whose SOF cuts it and a minimum frame while ``port_en`` stays low
+  for 2 us: 0, then 3.
+* One frame in each of two core stops, the second begun while the link is still down after
+  the first: 0 after each restart, then 2 at the single link up.
+* 17 lone SOF words in one stop, past the credit: 0, then 1.
+
+In the ``rx_clk`` stop sweep the far end presents a SOF word while the clock is stopped, which
+no edge takes and nothing counts. A SOF taken at R-2 or R-1 just before the clock stops may
+count or not, because the clock starts again inside the stop (review case E5); those stops
+are judged with a range.
+
 ``+core_lost_skew=N`` moves the expected rise N past the top of its range and judges it as a
 single count, so the run must then fail at every core stop. For an exact check this is the
 same as adding N.
@@ -368,6 +408,11 @@
   count between 28 cycles after its EOF and edge R-3, where the ports cannot tell. The step
   at 16 cycles is such a case in every seed, so its count is checked only for its range.
 * An ``rx_clk`` that starts again before the core reset is outside the rule and is not run.
+* The release of the partner half is seen only through ``fab_ready``, so a SOF word within
+  the 120 ns band around it is judged by whether its frame is received. The far end of the
+  random phase sends nothing in the band, and no directed case aims at its edges.
+* A SOF word during an rx stop that meets the far count window (after the core restart, with
+  ``rx_los`` high) is not run; the rx stops that meet a core stop cut before the restart.
 * Started from random register values (``+verilator+rand+reset+1``), the RTL assertion at
   ``time_base.v`` line 92 fires at 3 ns, before the power-on reset has acted. The bench runs
   are not made from that start; the gate-level runs of the sign-off are, but netlists carry
diff -ru a/tb/fc_port_tb.sv b/tb/fc_port_tb.sv
--- a/tb/fc_port_tb.sv	2026-12-25 23:45:59.102936931 +0000
+++ b/tb/fc_port_tb.sv	2026-12-25 23:45:59.105640354 +0000
@@ -285,6 +285,8 @@
   int          rrdy_prompt_base = 0;
   bit [31:0]   port_last_word = 0;
   int          lrr_from_port = 0;
+  int          far_stops = 0;           // port disables by stop_core, and those with far end SOF words
+  int          far_stops_sent = 0;
 
   // the port's transmit side as the far end sees it
   int          seen_lr = 0;
@@ -341,6 +343,51 @@
   fc_frame     rx_faulty[$];        // the latest frames sent with a fault
   bit          rx_vl_disabled[int unsigned];   // frames sent on a disabled VL, by serial
 
+  // FRAMES SENT DURING A CORE STOP
+  // A window opens when port_en falls and closes when the far end sees the link come up after
+  // the restart. Every SOF word sent in it is kept with the stop it falls in. The partner half
+  // of the receive side leaves its reset one wake period after the core reset, which the ports
+  // show only through the rise of fab_ready, so a band around that time accepts either outcome.
+  localparam real FAR_WAKE_NS = 160.0;   // one wake period, 16 time_clk cycles
+  localparam real FAR_BAND_EARLY = 40.0;
+  localparam real FAR_BAND_LATE = 80.0;
+  bit          far_window = 0;
+  int          far_window_credit = 0;   // credit granted at the last link reset before the window
+  int          far_window_sofs = 0;     // SOF words sent in the window
+  bit          far_send_late = 0;       // the far end may send past the start of the release band
+  bit          far_deaf = 0;            // the far end leaves LR unanswered, holding the link down
+  bit          far_rest = 0;            // after the window the far end waits for the bench to reopen the VLs
+  bit          far_clock_choice = 0;    // rx_clk restarts inside the stop, so a late SOF may count or not
+  realtime     far_stop_fall[$];        // port_en fall of each stop in the window
+  realtime     far_band_start[$];       // release band of each stop, 0 until fab_ready rises
+  realtime     far_band_end[$];
+  fc_frame     far_frames[$];           // frame of each SOF word, null for a lone SOF
+  realtime     far_edges[$];            // rx_clk edge that takes the SOF word
+  bit          far_judged[$];
+  int          far_stop_of[$];          // index of the stop in far_stop_fall
+
+  // A member read through a null handle stops a run built with Verilator even behind ||, so a
+  // handle is tested alone.
+  function automatic void far_sof_sent(fc_frame f, realtime edge_at, bit beyond_credit = 0);
+    if (!far_window) return;
+    if (f != null) beyond_credit |= f.ignore_credit;
+    far_frames.push_back(f);
+    far_edges.push_back(edge_at);
+    far_judged.push_back(0);
+    far_stop_of.push_back(far_stop_fall.size() - 1);
+    far_window_sofs++;
+    if (far_window_sofs > far_window_credit && !beyond_credit)
+      fail($sformatf("far end sent %0d SOF words in a core stop window with a credit of %0d", far_window_sofs,
+                     far_window_credit));
+  endfunction
+
+  // the far end holds new frames from the start of the release band until the link is up
+  function automatic bit far_band_hold(realtime edge_at);
+    int k = far_band_start.size() - 1;
+    if (!far_window || far_send_late || k < 0) return 0;
+    return far_band_start[k] > 0 && edge_at > far_band_start[k];
+  endfunction
+
   function automatic void build_wire(fc_frame f);
     int count = f.words.size();
     bit [31:0] crc;
@@ -373,8 +420,11 @@
   endfunction
 
   function automatic bit far_may_start(fc_frame f);
+    realtime edge_at = $realtime + rx_period - rx_high;
     if (far_state != FAR_UP || far_pause) return 0;
     if (far_credit <= 0 && !f.ignore_credit) return 0;
+    if (far_window && far_window_sofs >= far_window_credit && !f.ignore_credit) return 0;
+    if (far_band_hold(edge_at) || (far_rest && !far_window)) return 0;
     if (gap_words < 6 + f.extra_gap || gap_idles < 2) return 0;
     if (f.start_tick >= 0 && tick_at($realtime + rx_period - rx_high) < f.start_tick) return 0;
     if (rx_sof_edge_due > 0 && $realtime + rx_period - rx_high < rx_sof_edge_due - 0.002) return 0;
@@ -446,6 +496,7 @@
         if (!next.ignore_credit) far_credit--;
         frames_to_port++;
         next.sof_time = $realtime + rx_period - rx_high;
+        far_sof_sent(next, next.sof_time);
         if (verbose) note($sformatf("far end: SOF of frame %0d, %0d words after the last gap start", next.serial, gap_words));
         next.sof_tick = tick_at(next.sof_time);
         rx_frame_started(next);
@@ -490,6 +541,7 @@
     end
     far_state = FAR_UP;
     far_credit = BB_CREDIT;
+    if (far_window && far_band_start.size() > 0 && far_band_start[far_band_start.size() - 1] > 0) far_window = 0;
     far_owed = 0;
     port_credit = bb_credit_setting;
     rrdy_from_port = 0;
@@ -586,7 +638,7 @@
           && (far_state == FAR_UP || far_state == FAR_START_IDLE))
         port_quiet = 0;
       case (far_state)
-        FAR_DOWN, FAR_UP: if (seen_lr >= 3) enter_link_reset(FAR_ANSWER);
+        FAR_DOWN, FAR_UP: if (seen_lr >= 3 && !far_deaf) enter_link_reset(FAR_ANSWER);
         FAR_ANSWER:       if (seen_idle >= 3) enter_link_up();
         FAR_START:        if (seen_lrr >= 3) begin
                             far_state = FAR_START_IDLE;
@@ -3065,6 +3117,14 @@
     #(0.1);
     if (armed && fab_ready === 1'b1) begin
       if (!held_ready) begin
+        // release band of the latest stop in an open window
+        if (far_window && far_band_start.size() > 0 && far_band_start[far_band_start.size() - 1] == 0) begin
+          realtime rise;
+          rise = $realtime - 0.1 - core_high;
+          far_band_start[far_band_start.size() - 1] = rise + FAR_WAKE_NS - FAR_BAND_EARLY;
+          far_band_end[far_band_end.size() - 1] = rise + FAR_WAKE_NS + FAR_BAND_LATE;
+          fork far_judge_band(); join_none
+        end
         held_head.delete();
         held_kind.delete();
         held_whole.delete();
@@ -3133,6 +3193,7 @@
       judge_previous.push_back(core_edge_prev);
       judge_fall.push_back(held_fall_edge);
       judge_first.push_back(held_rx.size());
+      judge_stop.push_back(far_window ? far_stop_fall.size() - 1 : -1);
       fork judge_receive_stop(); join_none
       foreach (rx_expect[i]) begin
         held_rx.push_back(rx_expect[i]);
@@ -3151,6 +3212,11 @@
   int          stop_receive_low = 0;   // receive frames counted at the core stops of the epoch
   int          stop_receive_high = 0;
   int          stop_receive_judged = 0;
+  int          stop_far_low = 0;       // of those, far end SOF words taken at R-2 or later
+  int          stop_far_high = 0;
+  int          far_late_low = 0;       // far end SOF words after the judging, counted at link up
+  int          far_late_high = 0;
+  fc_frame     far_band_frames[$];     // frames whose SOF came in a release band
   int          core_falls = 0;
   realtime     stop_r_edge = 0;        // edges R and R-3 of the latest core stop
   realtime     stop_r3_edge = 0;
@@ -3232,14 +3298,25 @@
   realtime     judge_previous[$];
   realtime     judge_fall[$];
   int          judge_first[$];
+  int          judge_stop[$];
+
+  // SOF words of the stop's window up to now, taken at edge R-2 or later
+  function automatic int far_counted(int stop, int r);
+    int n = 0;
+    if (stop < 0) return 0;
+    foreach (far_edges[i])
+      if (!far_judged[i] && far_stop_of[i] == stop && far_edges[i] > rx_edge_times[r - 2] - EDGE_SLACK) n++;
+    return n;
+  endfunction
 
   task automatic judge_receive_stop();
     realtime previous = judge_previous.pop_front();
     realtime fall_edge = judge_fall.pop_front();
     int first_held = judge_first.pop_front();
+    int stop = judge_stop.pop_front();
     fc_frame frames[$];
     bit dropped[$];
-    int r_late, r_early, cut, cut_last, low, high, n;
+    int r_late, r_early, cut, cut_last, low, high, n, far, far_low, far_high;
     bit meets = 0;
     #(40 * core_period);
 
@@ -3262,18 +3339,29 @@
     r_early = meets ? stop_r_index(previous, 1) : r_late;
     cut = stop_cut_edge > 0 ? rx_edge_index(stop_cut_edge) : -1;
     cut_last = (stop_cut_unsure && cut >= 0) ? cut + 1 : cut;
+    // A SOF taken at R-3 is a received frame and one at R-2 joins the far count, so the sum
+    // does not depend on the reading of R. The far part still shows in the verdict.
     low = 1 << 30;
     high = -1;
-    for (int r = r_early; r <= r_late; r++)
+    far_low = 1 << 30;
+    far_high = -1;
+    for (int r = r_early; r <= r_late; r++) begin
+      far = far_counted(stop, r);
+      if (far < far_low) far_low = far;
+      if (far > far_high) far_high = far;
       for (int c = cut; c <= cut_last; c++)
         for (int restart = 0; restart < 2; restart++)
           for (int drop = 0; drop < 2; drop++) begin
             n = receive_counted(frames, dropped, previous, r, c, restart, drop);
-            if (n < low) low = n;
-            if (n > high) high = n;
+            if (n + (far_clock_choice ? 0 : far) < low) low = n + (far_clock_choice ? 0 : far);
+            if (n + far > high) high = n + far;
           end
+    end
     stop_receive_low += low;
     stop_receive_high += high;
+    stop_far_low += far_clock_choice ? 0 : far_low;
+    stop_far_high += far_high;
+    foreach (far_edges[i]) if (far_stop_of[i] == stop && stop >= 0) far_judged[i] = 1;
     stop_r_edge = rx_edge_times[r_late];
     stop_r3_edge = rx_edge_times[r_late - 3];
 
@@ -3296,6 +3384,84 @@
     stop_receive_judged++;
   endtask
 
+  // At the start of the release band every SOF word of the stop sent since its judging counts,
+  // and its frame is lost. They are resolved at once, before the time-out of the receive
+  // scoreboard could take them as dropped.
+  task automatic far_judge_band();
+    int k = far_band_start.size() - 1;
+    realtime start = far_band_start[k];
+    wait_until_time(start);
+    foreach (far_edges[i])
+      if (!far_judged[i] && far_stop_of[i] == k && far_edges[i] < start) begin
+        far_judged[i] = 1;
+        far_late_low++;
+        far_late_high++;
+        far_lost_frame(far_frames[i], start + FAR_BAND_EARLY - far_edges[i]);
+        if (verbose) note($sformatf("far end: SOF %0.1f ns before the release band counted", start - far_edges[i]));
+      end
+  endtask
+
+  function automatic void far_lost_frame(fc_frame f, real lead);
+    if (f == null) return;
+    if (f.fault != FAULT_NONE) return;
+    if (f.deliver_time > 0)
+      fail($sformatf("frame %0d delivered, its SOF came %0.1f ns before the receive side left its reset", f.serial, lead));
+    for (int j = 0; j < rx_expect.size(); j++)
+      if (rx_expect[j] == f) begin
+        rx_expect.delete(j);
+        rx_frames_lost++;
+        held_rx.push_back(f);
+        held_rx_dropped.push_back(0);
+        break;
+      end
+  endfunction
+
+  // SOF words of a closed window that came after their stop was judged. Before the release band
+  // they count and their frames are lost, after it they are received as usual. A frame in the
+  // band counts exactly when it is not received, which shows only on an open VL.
+  function automatic void judge_far_window();
+    foreach (far_edges[i]) begin
+      int k = far_stop_of[i];
+      fc_frame f = far_frames[i];
+      if (far_judged[i]) continue;
+      far_judged[i] = 1;
+      if (far_band_start[k] == 0 || far_edges[i] < far_band_start[k]) begin
+        far_late_low++;
+        far_late_high++;
+        far_lost_frame(f, far_band_start[k] + FAR_BAND_EARLY - far_edges[i]);
+      end else if (far_edges[i] <= far_band_end[k]) begin
+        far_late_high++;
+        if (f != null) begin
+          if (f.fault == FAULT_NONE) begin
+            f.optional = 1;
+            far_band_frames.push_back(f);
+          end
+        end
+      end
+      if (verbose) note($sformatf("far end: SOF %0.1f ns from the release band start", far_edges[i] - far_band_start[k]));
+    end
+    far_edges.delete();
+    far_frames.delete();
+    far_judged.delete();
+    far_stop_of.delete();
+    if (!far_window) begin
+      far_stop_fall.delete();
+      far_band_start.delete();
+      far_band_end.delete();
+    end
+  endfunction
+
+  function automatic void far_open_stop();
+    if (!far_window) begin
+      far_window = 1;
+      far_window_sofs = 0;
+      far_window_credit = bb_credit_setting;
+    end
+    far_stop_fall.push_back($realtime);
+    far_band_start.push_back(0);
+    far_band_end.push_back(0);
+  endfunction
+
   // port_en low for length_ns; mid_access lets a configuration frame be in flight, and with
   // far_runs the caller holds the far end itself
   task automatic stop_core(input real length_ns, input bit mid_access = 0, input bit far_runs = 0);
@@ -3303,10 +3469,12 @@
     if (!mid_access) while (cfg_busy) @(negedge core_clk);
     stop_kind = 3;
     epoch_stops[3]++;
-    if (!far_runs) far_pause = 1;
     xbar_garbage = 1;
     mark_all_optional();
     port_en = 0;
+    far_open_stop();
+    far_rest = 1;
+    if (!far_runs) repeat (rand_range(1, 3)) send_rx(rx_frame(rand_range(1, 8), rand_range(0, 20)));
     fork
       begin
         repeat (3) @(posedge time_clk);
@@ -3329,6 +3497,9 @@
     set_vls(1, 8, open_param());
     wait_link();
     far_pause = 0;
+    far_rest = 0;
+    if (far_window_sofs > 0) far_stops_sent++;
+    far_stops++;
     stop_kind = 0;
   endtask
 
@@ -3377,9 +3548,20 @@
     bit [31:0] values[6];
     int rx_lost, tx_lost, eofa_rx, eofa_tx, eofa_core, delta[6];
     bit core_epoch = epoch_stops[3] > 0;
-    int expect_low, expect_high;
-    quiesce();
+    int expect_low, expect_high, far_low, far_high;
     while (stop_receive_judged < core_falls) @(negedge core_clk);
+    judge_far_window();
+    quiesce();
+    foreach (far_band_frames[i]) begin
+      fc_frame f = far_band_frames[i];
+      if (f.deliver_time > 0) far_late_high--;
+      else begin
+        held_rx.push_back(f);
+        held_rx_dropped.push_back(1);
+        if (!rx_vl_disabled.exists(f.serial)) far_late_low++;
+      end
+    end
+    far_band_frames.delete();
     read_loss_counters(values);
     foreach (delta[i]) delta[i] = (core_epoch && i < 3) ? values[i] : values[i] - epoch_counters[i];
     rx_lost = rx_frames_lost - epoch_rx_lost;
@@ -3388,15 +3570,23 @@
     eofa_tx = eofa_at_stop[2] - epoch_eofa[2];
     eofa_core = eofa_at_stop[3] - epoch_eofa[3];
     if (!first) begin
-      expect_low = stop_receive_low + tx_lost + held_partial + held_config + held_config_open + held_discard;
-      expect_high = expect_low + stop_receive_high - stop_receive_low;
+      far_low = stop_far_low + far_late_low;
+      far_high = stop_far_high + far_late_high;
+      expect_low = stop_receive_low + far_late_low + tx_lost + held_partial + held_config + held_config_open + held_discard;
+      expect_high = expect_low + stop_receive_high - stop_receive_low + far_late_high - far_late_low;
+      // The far count has 4 bits, so a far end past its credit wraps it.
+      if (far_low == far_high && far_low >= 16) begin
+        expect_low -= far_low / 16 * 16;
+        expect_high -= far_low / 16 * 16;
+      end
       core_lost_exact = expect_high == expect_low;
       if (core_lost_skew != 0) begin
         expect_high += core_lost_skew;
         expect_low = expect_high;
       end
-      note($sformatf("checkpoint: %0d rx, %0d tx, %0d core stops; lost %0d receive (%0d counted), %0d transmit frames; held %0d/%0d/%0d/%0d partial, waiting configuration, configuration being answered, discarded; EOFa %0d/%0d/%0d; counters %0d %0d %0d %0d %0d",
-                     epoch_stops[1], epoch_stops[2], epoch_stops[3], rx_lost, stop_receive_low, tx_lost,
+      note($sformatf("checkpoint: %0d rx, %0d tx, %0d core stops; lost %0d receive (%0d counted), %0d transmit frames; far end SOF words %0d%s; held %0d/%0d/%0d/%0d partial, waiting configuration, configuration being answered, discarded; EOFa %0d/%0d/%0d; counters %0d %0d %0d %0d %0d",
+                     epoch_stops[1], epoch_stops[2], epoch_stops[3], rx_lost, stop_receive_low - stop_far_low, tx_lost,
+                     far_low, far_high > far_low ? $sformatf(" to %0d", far_high) : "",
                      held_partial, held_config, held_config_open, held_discard, eofa_rx, eofa_tx, eofa_core,
                      delta[0], delta[1], delta[2], delta[3], delta[4]));
       if (delta[1] != 0) fail($sformatf("FAB_IN_CUT rose by %0d, the crossbar cut no frame", delta[1]));
@@ -3410,9 +3600,11 @@
         if (!core_lost_exact) core_lost_ranged++;
         if (delta[3] < expect_low || delta[3] > expect_high) begin
           core_lost_missed++;
-          fail($sformatf("CORE_LOST rose by %0d, expected %0d%s: %0d%s receive frames (%0d lost), %0d transmit frames, %0d partial, %0d waiting and %0d unanswered configuration and %0d discarded crossbar frames",
+          fail($sformatf("CORE_LOST rose by %0d, expected %0d%s: %0d%s receive frames and far end SOF words, of them %0d%s far end SOF words (%0d frames lost), %0d transmit frames, %0d partial, %0d waiting and %0d unanswered configuration and %0d discarded crossbar frames",
                          delta[3], expect_low, expect_high > expect_low ? $sformatf(" to %0d", expect_high) : "",
-                         stop_receive_low, stop_receive_high > stop_receive_low ? $sformatf(" to %0d", stop_receive_high) : "",
+                         stop_receive_low + far_late_low, stop_receive_high + far_late_high > stop_receive_low + far_late_low ?
+                           $sformatf(" to %0d", stop_receive_high + far_late_high) : "",
+                         far_low, far_high > far_low ? $sformatf(" to %0d", far_high) : "",
                          rx_lost, tx_lost, held_partial, held_config, held_config_open, held_discard));
         end
         if (delta[4] > eofa_core) fail($sformatf("TX_LOST rose by %0d at a core stop with %0d EOFa", delta[4], eofa_core));
@@ -3450,6 +3642,10 @@
     held_discard = 0;
     stop_receive_low = 0;
     stop_receive_high = 0;
+    stop_far_low = 0;
+    stop_far_high = 0;
+    far_late_low = 0;
+    far_late_high = 0;
     if (resume) begin
       traffic_on = 1;
       fork background_traffic(); join_none
@@ -3496,7 +3692,13 @@
       case (kinds[i])
         0: stop_rx(length, 0);
         1: stop_rx(length, rand_range(100, 2000) * 1.0);
-        2: stop_core(length);
+        2: begin
+          // The far end sends in every port disable, so it holds a credit when the stop starts.
+          due = $realtime + 20000.0;
+          while (far_credit < 1 && $realtime < due) @(negedge rx_clk);
+          stop_core(length);
+          if (far_window_sofs == 0) fail($sformatf("far end sent no SOF word in port disable %0d", i));
+        end
         3: stop_tx(0);
         default: stop_tx(1);
       endcase
@@ -3520,10 +3722,22 @@
     core_stop_receive_loss();
     note("stops: core stops across a configuration answer");
     core_stop_config_answer();
+    core_stop_far_end();
     reset_sweeps();
     note($sformatf("stop_restart: %0d stops in %0.0f core cycles, %0d receive and %0d transmit frames lost, %0d EOFa",
                    kinds.size(), ($realtime - begin_time) / core_period, rx_frames_lost, tx_frames_lost,
                    eofa_at_stop[1] + eofa_at_stop[2] + eofa_at_stop[3]));
+    note($sformatf("stop_restart: far end SOF words in %0d of %0d port disables", far_stops_sent, far_stops));
+  endtask
+
+  task automatic test_far_count();
+    rx_timeout = 4000.0;
+    void'($value$plusargs("core_lost_skew=%d", core_lost_skew));
+    bring_up();
+    calibrate();
+    reset_activity = 1;
+    checkpoint(1, 0);
+    core_stop_far_end();
   endtask
 
   // CORE STOPS AT SET PHASES
@@ -3702,12 +3916,14 @@
   endtask
 
   // CORE STOPS ACROSS THE RECEIVE STOP
-  // Each step puts one receive event at edge R+j of a core stop: the SOF of a long frame, the
-  // EOF of a frame with a bad CRC or of a sync frame (j from -5 to 1), and a SOF that cuts an
-  // open frame (j from -4 to 0). A SOF counts at R-3 or earlier and a bad frame only after
-  // R-3. The sync frame always counts and makes its receive record only when its EOF is taken
-  // by R-3. A cut by R-3 drops the open frame and starts the new one, a later SOF leaves the
-  // open frame counted and starts nothing, so one frame counts either way. Last, a frame on a
+  // Each step puts one receive event at edge R+j of a core stop: the SOF of a long frame (j
+  // from -5 to 2), the EOF of a frame with a bad CRC or of a sync frame (j from -5 to 1), and a
+  // SOF that cuts an open frame (j from -4 to 0). A SOF at R-3 or earlier starts a frame that
+  // counts at the acknowledge, a later one counts alone at the link up, so one counts either
+  // way. A bad frame counts only when its EOF comes after R-3. The sync frame always counts and
+  // makes its receive record only when its EOF is taken by R-3. A cut by R-3 drops the open
+  // frame and starts the new one, a later SOF leaves the open frame counted and counts itself
+  // at the link up, so two count either way. Last, a frame on a
   // disabled VL ends 40, 30 or 16 cycles before F-1, or at R-2: policing has passed over it
   // at the first two, and at R-2 it is not committed and counts. Two more such frames follow
   // a frame of an open VL that leaves whole before F-1: one ending 28 cycles before F-1, which
@@ -3716,7 +3932,7 @@
     string names[5] = '{"SOF", "EOF of a frame with a bad CRC", "EOF of a sync frame", "SOF that cuts an open frame",
                         "EOF of a frame policing drops"};
     int first[5] = '{-5, -5, -5, -4, 0};
-    int last[5] = '{1, 1, 1, 0, 5};
+    int last[5] = '{2, 1, 1, 0, 5};
     int lead[5] = '{40, 30, 16, 0, 28};
     int seen[5][4];
     checkpoint(0, 0);
@@ -3833,7 +4049,10 @@
   // F+52 and F+80, when the core reset has been taken, and the far end drops the rest of the
   // frame then. R is the last edge before the stop, so the frame counts for j of 3 or more. In
   // the first four steps the clock stops before port_en falls, in the last four at the first
-  // edge after F-1.
+  // edge after F-1. While the clock is stopped the far end presents a SOF word, which no edge
+  // takes and nothing counts. The SOF at R-2 or R-1 of j of 1 or 2 is taken, but the clock
+  // starts again inside the stop, where the rule leaves the far count open, so it may count
+  // or not.
   task automatic core_stop_receive_clock();
     int seen[2][2];
     int plan[$];
@@ -3877,13 +4096,24 @@
       end
       fork
         begin
+          wait (rx_clock_stopped);
+          rx_word_held = 1;
+          rx_data = sof_word(rand_range(0, 4));
+          rx_k = K_ORDERED;
+          rx_cv = 0;
+        end
+        begin
           wait (fab_ready === 1'b0);
           #((52 + rand_range(0, 28)) * core_period);
+          rx_data = IDLE_WORD;
+          rx_k = K_ORDERED;
+          rx_word_held = 0;
           rx_abandon = 1;
           rx_clock_stopped = 0;
         end
       join_none
       wait_until_time(stop_at);
+      far_clock_choice = 1;
       stop_core(80.0, 0, 1);
       check_started(f, "an rx_clk stop");
       while (stop_receive_judged < core_falls) @(negedge core_clk);
@@ -3893,6 +4123,7 @@
       if (verbose) note($sformatf("rx_clk stop step: SOF %0d edges before R, the last edge, %0.1f ns from fab_ready falling",
                                   at, stop_r_edge - held_fall_edge));
       checkpoint(0, 0);
+      far_clock_choice = 0;
       // retry a missed edge, at most four times
       if (plan.size() == 0 && retries < 4) begin
         for (int i = 0; i < 2 && plan.size() == 0; i++)
@@ -3980,6 +4211,217 @@
       fail($sformatf("rx stop sweep cut at edge R-3 %0d times and at R-2 %0d times", at_r, after_r));
   endtask
 
+  // FRAMES FROM THE FAR END DURING A CORE STOP
+  // The far end leaves the LR of each restart unanswered, so the link stays down while
+  // CORE_LOST is read. The far count must not show then, and must show whole at the first
+  // reading after the link comes up. Each reading is judged like a checkpoint.
+  task automatic expect_core_lost(input int low, input int high, input string what);
+    bit [31:0] data;
+    int rise;
+    reg_read_ok(6, 4, data, "CORE_LOST");
+    rise = data - epoch_counters[3];
+    core_lost_judged++;
+    if (high > low) core_lost_ranged++;
+    if (core_lost_skew != 0) begin
+      high += core_lost_skew;
+      low = high;
+    end
+    if (rise < low || rise > high) begin
+      core_lost_missed++;
+      fail($sformatf("CORE_LOST rose by %0d %s, expected %0d%s", rise, what, low,
+                     high > low ? $sformatf(" to %0d", high) : ""));
+    end
+  endtask
+
+  // port_en low for length_ns with the far end deaf to LR, until fab_ready is up again
+  task automatic far_port_disable(input real length_ns);
+    realtime start;
+    while (cfg_busy) @(negedge core_clk);
+    stop_kind = 3;
+    epoch_stops[3]++;
+    xbar_garbage = 1;
+    far_deaf = 1;
+    mark_all_optional();
+    port_en = 0;
+    far_open_stop();
+    fork
+      begin
+        repeat (3) @(posedge time_clk);
+        repeat (3) @(posedge core_clk);
+        fall_due.push_back($realtime);
+      end
+      begin
+        #(length_ns);
+        port_en = 1;
+      end
+    join_none
+    start = $realtime;
+    while (fab_ready === 1'b1 && $realtime - start < 2000.0) @(negedge core_clk);
+    if (fab_ready === 1'b1) fail("fab_ready stayed high through a port disable");
+    mark_all_optional();
+    model_core_reset();
+    wait (port_en === 1'b1);
+    while (fab_ready !== 1'b1 && $realtime - start < 20000.0) @(negedge core_clk);
+    xbar_garbage = 0;
+    stop_kind = 0;
+  endtask
+
+  task automatic far_link_release();
+    far_deaf = 0;
+    wait_link();
+    far_pause = 0;
+  endtask
+
+  task automatic far_wait_released();
+    wait_until_time(far_band_end[far_band_end.size() - 1] + 20.0);
+  endtask
+
+  // edge R+j of a core stop that port_en starts at stop_at
+  function automatic realtime far_edge_of(realtime stop_at, int j);
+    realtime fall = core_edge_time(fall_cycle_for(stop_at));
+    return rx_edge_after(fall - core_period_ps() / 1000.0) + (1 + j) * rx_step();
+  endfunction
+
+  // a SOF word alone between Idles, driven in place of the far end while it has nothing to send
+  task automatic far_lone_sof(input bit beyond_credit = 0);
+    @(negedge rx_clk);
+    while (rx_in_frame) @(negedge rx_clk);
+    rx_word_held = 1;
+    @(negedge rx_clk);
+    rx_data = sof_word(rand_range(0, 4));
+    rx_k = K_ORDERED;
+    rx_cv = 0;
+    far_sof_sent(null, $realtime + rx_period - rx_high, beyond_credit);
+    @(negedge rx_clk);
+    rx_data = IDLE_WORD;
+    repeat (2) @(negedge rx_clk);
+    rx_word_held = 0;
+  endtask
+
+  task automatic wait_delivered(fc_frame f, string what);
+    realtime start = $realtime;
+    while (f.deliver_time == 0 && $realtime - start < 10000.0) @(negedge core_clk);
+    if (f.deliver_time == 0) fail($sformatf("frame %0d %s not delivered", f.serial, what));
+  endtask
+
+  task automatic core_stop_far_end();
+    fc_frame bad, late, open, cut, tail, first, second;
+    realtime stop_at;
+    checkpoint(0, 0);
+
+    // bad frame and lone SOF in the stop, a frame taken during the link reset
+    note("stops: far end frames during the link reset after a restart");
+    wait_far_credit();
+    far_pause = 1;
+    stop_at = stop_time_after($realtime + 800.0);
+    bad = rx_frame(rand_range(1, 8), 4);
+    bad.fault = FAULT_CRC;
+    rx_sof_edge_due = far_edge_of(stop_at, 3);
+    send_rx(bad);
+    far_pause = 0;
+    hold_far_end_after(bad);
+    fork
+      begin
+        while (bad.eof_time == 0) @(negedge rx_clk);
+        #(100.0);
+        far_lone_sof();
+      end
+    join_none
+    wait_until_time(stop_at);
+    far_port_disable(80.0);
+    check_started(bad, "a bad frame in a core stop");
+    far_wait_released();
+    set_vls(1, 8, open_param());
+    while (cfg_busy) @(negedge core_clk);
+    late = rx_frame(rand_range(1, 8), 4);
+    far_send_late = 1;
+    send_rx(late);
+    far_pause = 0;
+    wait_delivered(late, "sent during the link reset after a restart");
+    expect_core_lost(0, 0, "with the link down after a restart, a bad frame and a lone SOF in the stop");
+    far_link_release();
+    far_send_late = 0;
+    expect_core_lost(2, 2, "at the link up after a restart, a bad frame and a lone SOF in the stop");
+    checkpoint(0, 0);
+
+    // a frame cut by the next and one more, all while port_en stays low
+    note("stops: far end frames while the port stays disabled");
+    wait_far_credit();
+    far_pause = 1;
+    stop_at = stop_time_after($realtime + 800.0);
+    open = rx_frame(rand_range(1, 8), 10);
+    open.fault = FAULT_NO_EOF;
+    cut = rx_frame(rand_range(1, 8), 4);
+    tail = rx_frame(rand_range(1, 8), 0);
+    rx_sof_edge_due = far_edge_of(stop_at, 6);
+    send_rx(open);
+    send_rx(cut);
+    send_rx(tail);
+    far_pause = 0;
+    hold_far_end_after(tail);
+    wait_until_time(stop_at);
+    far_port_disable(2000.0);
+    check_started(tail, "the third frame while the port is disabled");
+    far_wait_released();
+    expect_core_lost(0, 0, "with the link down after a 2 us port disable, three SOF words in it");
+    far_link_release();
+    expect_core_lost(3, 3, "at the link up after a 2 us port disable, three SOF words in it");
+    set_vls(1, 8, open_param());
+    checkpoint(0, 0);
+
+    // a second core stop before the link came up: one far count for both
+    note("stops: far end frames in a second core stop before the link came up");
+    wait_far_credit();
+    far_pause = 1;
+    stop_at = stop_time_after($realtime + 800.0);
+    first = rx_frame(rand_range(1, 8), 4);
+    rx_sof_edge_due = far_edge_of(stop_at, 3);
+    send_rx(first);
+    far_pause = 0;
+    hold_far_end_after(first);
+    wait_until_time(stop_at);
+    far_port_disable(80.0);
+    check_started(first, "the first core stop");
+    far_wait_released();
+    expect_core_lost(0, 0, "with the link down after the first of two core stops");
+    stop_at = stop_time_after($realtime + 800.0);
+    second = rx_frame(rand_range(1, 8), 4);
+    rx_sof_edge_due = far_edge_of(stop_at, 3);
+    send_rx(second);
+    far_pause = 0;
+    hold_far_end_after(second);
+    wait_until_time(stop_at);
+    far_port_disable(80.0);
+    check_started(second, "the second core stop");
+    far_wait_released();
+    expect_core_lost(0, 0, "with the link down after the second of two core stops");
+    far_link_release();
+    expect_core_lost(2, 2, "at the link up after two core stops with a frame in each");
+    set_vls(1, 8, open_param());
+    checkpoint(0, 0);
+
+    // a far end past its credit: 17 SOF words, and the 4-bit count wraps to 1
+    note("stops: 17 lone SOF words past the far end's credit in one core stop");
+    wait_far_credit();
+    far_pause = 1;
+    stop_at = stop_time_after($realtime + 800.0);
+    fork
+      begin
+        wait_until_time(far_edge_of(stop_at, 3) - rx_step());
+        repeat (17) far_lone_sof(1);
+      end
+    join_none
+    wait_until_time(stop_at);
+    far_port_disable(2000.0);
+    far_wait_released();
+    expect_core_lost(0, 0, "with the link down after 17 lone SOF words in a core stop");
+    far_link_release();
+    expect_core_lost(1, 1, "at the link up after 17 lone SOF words in a core stop, a count of 4 bits");
+    set_vls(1, 8, open_param());
+    far_pause = 0;
+    checkpoint(0, 0);
+  endtask
+
   // CORE STOPS ACROSS A CONFIGURATION ANSWER
   // A request of 20 reads is timed once without a stop. Each step then puts edge F-1 at a set
   // distance from one of its events: the credit of its first beat, the first and the last beat
@@ -4676,6 +5118,7 @@
   initial begin wait (test_started); if (test_name == "random") begin test_random(); test_done = 1; end end
   initial begin wait (test_started); if (test_name == "buffers") begin test_buffers(); test_done = 1; end end
   initial begin wait (test_started); if (test_name == "stop_restart") begin test_stop_restart(); test_done = 1; end end
+  initial begin wait (test_started); if (test_name == "far_count") begin test_far_count(); test_done = 1; end end
 
   initial begin
     real phase[4];
@@ -4721,6 +5164,7 @@
 
     if (test_name == "random") watchdog_us = 500.0;
     if (test_name == "stop_restart") watchdog_us = 2000.0;
+    if (test_name == "far_count") watchdog_us = 500.0;
     fork
       begin
         #(watchdog_us * 1000.0);
@@ -4733,7 +5177,7 @@
 
     case (test_name)
       "workload", "policing", "schedule", "delimiters", "config", "resets", "errors", "sync", "random", "buffers",
-      "stop_restart":
+      "stop_restart", "far_count":
         test_started = 1;
       default: begin
         fail($sformatf("unknown test %s", test_name));
