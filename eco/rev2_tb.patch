--- a/tb/fc_port_tb.sv
+++ b/tb/fc_port_tb.sv
@@ -3245,14 +3245,6 @@
     return first + 1;
   endfunction
 
-  // The frame is open at the cut edge, which comes at R-3 or earlier, so it counts in RX_LOST
-  // alone. A cut at R-2 to R reaches RX_LOST after F-1 and the frame counts here too.
-  function automatic bit receive_cut(fc_frame f, int r, int cut);
-    realtime eof_edge = f.eof_time + rx_period - rx_high;
-    if (cut < 0 || cut > r - 3 || cut >= rx_edge_times.size()) return 0;
-    return f.sof_time < rx_edge_times[cut] - EDGE_SLACK && (f.eof_time == 0 || eof_edge > rx_edge_times[cut] - EDGE_SLACK);
-  endfunction
-
   // 0 SOF taken at R-3 or earlier, 1 later, 2 taken at the first edge after a stop of rx_clk
   function automatic int sof_side(fc_frame f, realtime r3);
     int at = rx_edge_index(f.sof_time);
@@ -3272,7 +3264,7 @@
     foreach (frames[i]) begin
       int side = sof_side(frames[i], r3);
       if (side == 2) n += restart_counts;
-      else if (side == 0 && !receive_cut(frames[i], r, cut)) begin
+      else if (side == 0) begin
         if (!dropped[i] || waiting || !eof_by(frames[i], r3)) n++;
         else if (frames[i].eof_time + 28 * core_period_ps() / 1000.0 > previous + 0.0005) n += drop_counts;
       end
@@ -3281,7 +3273,7 @@
     foreach (rx_faulty[i]) begin
       fc_frame f = rx_faulty[i];
       realtime eof_edge = f.eof_time + rx_period - rx_high;
-      if (f.sof_time < r3 + EDGE_SLACK && (f.eof_time == 0 || eof_edge > r3 + EDGE_SLACK) && !receive_cut(f, r, cut)) n++;
+      if (f.sof_time < r3 + EDGE_SLACK && (f.eof_time == 0 || eof_edge > r3 + EDGE_SLACK)) n++;
     end
     return n;
   endfunction
@@ -4138,9 +4130,9 @@
   endtask
 
   // AN RX STOP MEETING A CORE STOP
-  // rx_los rises so that the rx stop cuts a long frame at edge R+j, j from -5 to 1. A cut at R-3
-  // or earlier counts in RX_LOST alone, a later one in CORE_LOST as well, and the core reset
-  // clears RX_LOST in both cases.
+  // rx_los rises so that the rx stop cuts a long frame at edge R+j, j from -5 to 1. The rx side
+  // answers no read from the cut until its restart, which comes after R here, so the cut frame
+  // counts in CORE_LOST at every edge, and the core reset clears RX_LOST.
   task automatic core_stop_receive_loss();
     int at_r = 0, after_r = 0;
     int plan[$];
