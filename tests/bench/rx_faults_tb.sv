`timescale 1ns/1ps

module fc_port_rx_faults_tb;
`include "fc_port_bench.svh"

  localparam bit [7:0] TYPE_SYNC = 8'hE8;

  // RECEIVE CLOCK THAT CAN STOP
  bit rx_held = 0;                  // no rising rx_clk edge while set

  task automatic run_rx_clock(input real period, input real phase);
    real high = $floor(period * 500.0 + 0.5) / 1000.0;
    #(phase);
    forever begin
      wait (!rx_held);
      rx_clk = 1;
      #(high);
      rx_clk = 0;
      #(period - high);
    end
  endtask

  // the phases that start_clocks gives for the same seed
  task automatic start_clocks_held();
    real phase[4];
    void'($value$plusargs("period_ns=%f", core_period));
    void'($value$plusargs("seed=%d", seed));
    rng = seed * 32'h9E3779B9 + 32'h7F4A7C15;
    if (rng == 0) rng = 1;
    void'(rand32());
    foreach (phase[i]) phase[i] = 0.5 + (rand32() % 9000) / 1000.0;
    fork
      run_clock(core_clk, core_period, phase[0]);
      run_rx_clock(rx_period, phase[1]);
      run_clock(tx_clk, tx_period, phase[2]);
      run_clock(time_clk, time_period, phase[3]);
    join_none
  endtask

  // VERDICT
  string first_failure = "";

  function automatic void flag(string text);
    if (first_failure == "") first_failure = $sformatf("%0.3f ns: %s", $realtime, text);
    fail(text);
  endfunction

  task automatic finish_case();
    if (errors == 0) $display("BENCH PASS");
    else if (first_failure != "") $display("BENCH FAIL at %s (%0d failed checks)", first_failure, errors);
    else $display("BENCH FAIL: %0d errors, the first above", errors);
    $finish;
  endtask

  function automatic bit same_words(bit [31:0] a[$], bit [31:0] b[$]);
    if (a.size() != b.size()) return 0;
    foreach (a[i]) if (a[i] != b[i]) return 0;
    return 1;
  endfunction

  function automatic realtime edge_after(realtime edges[$], realtime t, int n);
    int seen = 0;
    foreach (edges[i])
      if (edges[i] > t) begin
        seen++;
        if (seen == n) return edges[i];
      end
    return 0;
  endfunction

  // WORDS TAKEN FROM THE PCS
  event    sof_taken;
  event    eof_taken;
  longint  time_rises = 0;
  realtime time_rise_times[$];
  longint  sof_rise = 0;
  int      header_word = -1;        // header word expected next, -1 outside a frame
  longint  sof_ticks[int];          // OX_ID -> time_clk rises before the edge that took its SOF

  always @(posedge time_clk) begin
    time_rises++;
    time_rise_times.push_back($realtime);
    if (time_rise_times.size() > 64) void'(time_rise_times.pop_front());
  end

  always @(posedge rx_clk) begin
    if (rx_k === K_ORDERED && is_sof(rx_data)) begin
      sof_rise = time_rises;
      header_word = 0;
      -> sof_taken;
    end else if (header_word == 4) begin
      sof_ticks[int'(rx_data[31:16])] = sof_rise;
      header_word = -1;
    end else if (header_word >= 0) begin
      header_word++;
    end
    if (rx_k === K_ORDERED && is_eof(rx_data)) -> eof_taken;
  end

  // FRAMES ON FAB_OUT AND RECEIVE RECORDS
  bit [63:0] out_status[int];       // OX_ID -> prefix beat
  bit [63:0] frame_beats[$];
  longint    record_time[int];      // OX_ID -> time of the receive record

  always @(negedge core_clk) begin
    if (fab_ready !== 1'b1) frame_beats.delete();
    else if (fab_out_valid === 1'b1) begin
      if (fab_out_sof === 1'b1) frame_beats.delete();
      frame_beats.push_back(fab_out_data);
      if (fab_out_eof === 1'b1 && frame_beats.size() >= 4 && frame_beats[2][63:56] != TYPE_CONFIG) begin
        out_status[int'(frame_beats[3][63:48])] = frame_beats[0];
      end
    end
  end

  always @(negedge time_clk)
    if (sync_rec_valid === 1'b1 && sync_rec_tx === 1'b0) record_time[int'(sync_rec_id)] = sync_rec_time;

  // FABRIC BEATS TAKEN AND CREDITED
  longint core_edge = 0;
  int     in_frames = 0;            // prefix beats taken
  int     beat_frame[$];            // beats taken and not yet credited
  bit     beat_first[$];
  longint first_credit_edge[int];   // frame -> edge that launched the credit of its prefix beat
  longint last_beat_edge[int];      // frame -> edge that took its last beat
  bit     ready_before = 0;

  always @(posedge core_clk) begin
    core_edge++;
    if (fab_ready === 1'b1 && fab_in_valid === 1'b1) begin
      if (fab_in_sof === 1'b1) in_frames++;
      beat_frame.push_back(in_frames);
      beat_first.push_back(fab_in_sof === 1'b1);
      if (fab_in_eof === 1'b1) last_beat_edge[in_frames] = core_edge;
    end
  end

  always @(negedge core_clk) begin
    bit ready;
    ready = (fab_ready === 1'b1);
    if (ready && !ready_before) begin
      beat_frame.delete();
      beat_first.delete();
    end
    if (ready && fab_in_credit === 1'b1 && beat_frame.size() > 0) begin
      if (beat_first[0]) first_credit_edge[beat_frame[0]] = core_edge;
      void'(beat_frame.pop_front());
      void'(beat_first.pop_front());
    end
    ready_before = ready;
  end

  // LINK AFTER A RESET
  task automatic relink();
    int ups = link_ups;
    realtime start = $realtime;
    far_deaf = 0;
    while (link_ups == ups && $realtime - start < 30000.0) @(negedge tx_clk);
    wait_link();
  endtask

  // =========================================================================
  // ARRIVAL TICK AFTER A RESET
  // =========================================================================
  bit streaming = 0;
  int next_serial = 1000;
  int stream_vl_first = 1;
  int stream_vl_count = 8;
  int stream_gap = 6;
  int vl_of[int];

  // minimum frames, sync and data frames in turn
  function automatic void push_stream_frame();
    bit [31:0] words[$];
    int serial = next_serial++;
    vl_of[serial] = stream_vl_first + serial % stream_vl_count;
    far_frame(vl_of[serial], serial, 0, words);
    if (serial % 2 == 0) words[2][31:24] = TYPE_SYNC;
    far_words.push_back(SOFI3);
    far_kinds.push_back(K_ORDERED);
    foreach (words[i]) begin
      far_words.push_back(words[i]);
      far_kinds.push_back(4'b0000);
    end
    far_words.push_back(crc_word(words));
    far_kinds.push_back(4'b0000);
    far_words.push_back(EOFT);
    far_kinds.push_back(K_ORDERED);
    repeat (stream_gap) begin
      far_words.push_back(IDLE_WORD);
      far_kinds.push_back(K_ORDERED);
    end
  endfunction

  always @(negedge rx_clk) if (streaming && far_words.size() <= 2) push_stream_frame();

  task automatic stop_stream();
    streaming = 0;
    while (far_words.size() > 0) @(negedge rx_clk);
  endtask

  // ARRIVAL TICK AGAINST THE SOF EDGE
  // The lag from the time_clk edges before a SOF edge to the tick that the SOF takes is not
  // specified, because the tick is synchronized into the rx domain. It is measured on frames
  // far from any reset after each power-on, and a frame taken just after a reset must show
  // the same lag.
  int     lag_low = 0;
  int     lag_high = -1;
  longint record_base = 0;          // local time less 10 ns for each tick
  bit [23:0] policed_ticks[int];    // OX_ID -> LAST_TICK of its VL

  function automatic int tick_lag(int serial, bit [23:0] tick);
    bit [23:0] diff = tick - 24'(sof_ticks[serial]);
    return int'($signed(diff));
  endfunction

  function automatic string expected_ticks(int serial);
    return $sformatf("%06h to %06h", 24'(sof_ticks[serial] + lag_low), 24'(sof_ticks[serial] + lag_high));
  endfunction

  function automatic void check_tick(int serial, bit [23:0] tick, string where);
    int lag = tick_lag(serial, tick);
    if (lag < lag_low || lag > lag_high)
      flag($sformatf("frame %0d %s: arrival tick %06h, expected %s from its SOF edge", serial, where, tick, expected_ticks(serial)));
  endfunction

  // With no correction the record is the local time at the arrival tick.
  function automatic void check_record(int serial);
    longint since = record_time[serial] - record_base;
    int lag;
    if (since % 10 != 0) begin
      flag($sformatf("record of sync frame %0d: time %0d ns is not on a tick", serial, record_time[serial]));
      return;
    end
    lag = tick_lag(serial, 24'(since / 10));
    if (lag < lag_low || lag > lag_high)
      flag($sformatf("record of sync frame %0d: time %0d ns, the local time at tick %06h, expected %s from its SOF edge",
                     serial, record_time[serial], 24'(since / 10), expected_ticks(serial)));
  endfunction

  // A frame every 16 words moves the SOF edge by 0.56 ns against time_clk, so 40 frames
  // cover every phase twice.
  task automatic calibrate();
    int first = next_serial;
    int frames = 0;
    int records = 0;
    bit based = 0;
    stream_vl_first = 1;
    stream_vl_count = 8;
    stream_gap = 7;
    streaming = 1;
    while (next_serial < first + 40) @(negedge rx_clk);
    stop_stream();
    stream_gap = 6;
    #(1500.0);
    lag_low = 1 << 30;
    lag_high = -(1 << 30);
    for (int s = first; s < first + 40; s++) begin
      int lag;
      if (!out_status.exists(s) || !sof_ticks.exists(s)) continue;
      frames++;
      lag = tick_lag(s, out_status[s][47:24]);
      if (lag < lag_low) lag_low = lag;
      if (lag > lag_high) lag_high = lag;
      if (record_time.exists(s)) begin
        longint base = record_time[s] - 10 * longint'(out_status[s][47:24]);
        records++;
        if (!based) record_base = base;
        else if (base != record_base)
          flag($sformatf("record of sync frame %0d is %0d ns off the local time at its arrival tick", s, base - record_base));
        based = 1;
      end
    end
    if (frames < 36 || records < 16)
      flag($sformatf("%0d of 40 frames and %0d records seen while measuring the tick lag", frames, records));
    note($sformatf("arrival tick %0d to %0d from the time_clk edges counted before the SOF edge over %0d frames, local time %0d ns at tick 0",
                   lag_low, lag_high, frames, record_base));
  endtask

  task automatic rx_los_episode(input int delay);
    int first = next_serial;
    int errors_at = errors;
    int taken = 0;
    int first_taken = -1;
    longint los_rise;
    stream_vl_first = 1;
    stream_vl_count = 8;
    far_deaf = 1;
    streaming = 1;
    repeat (3) @(sof_taken);
    repeat (delay + 1) @(negedge time_clk);
    rx_los = 1;
    los_rise = time_rises;
    repeat (10) @(negedge time_clk);
    rx_los = 0;
    #(2500.0);
    stop_stream();
    relink();
    #(1000.0);

    // FRAMES OF THE EPISODE
    for (int s = first; s < next_serial; s++) begin
      if (!sof_ticks.exists(s)) continue;
      if (out_status.exists(s)) begin
        check_tick(s, out_status[s][47:24], "on fab_out");
        if (sof_ticks[s] > los_rise) begin
          taken++;
          if (first_taken < 0) first_taken = s;
        end
      end
      if (record_time.exists(s)) check_record(s);
    end
    if (first_taken < 0) flag("no frame taken after the rx reset");
    else
      note($sformatf("rx_los %0d time_clk cycles after a SOF: first frame after the rx reset %0d (%s), SOF %0d cycles after rx_los, arrival tick %06h (%s), %0d frames after the reset",
                     delay, first_taken, first_taken % 2 == 0 ? "sync" : "data", sof_ticks[first_taken] - los_rise,
                     out_status[first_taken][47:24], expected_ticks(first_taken), taken));
    $display("episode rx_los delay %0d: %s", delay, errors == errors_at ? "PASS" : "FAIL");
  endtask

  task automatic read_policed_ticks(input int first, input int last);
    bit [63:0] cmds[$], answers[$];
    policed_ticks.delete();
    for (int s = first; s <= last; s++) begin
      cmds.push_back(cmd_read(2, 2 * vl_of[s]));
      cmds.push_back(cmd_read(2, 2 * vl_of[s] + 1));
    end
    cfg_exchange(cmds, answers);
    for (int s = first; s <= last; s++) begin
      bit [63:0] low = answers[2 * (s - first)];
      bit [63:0] high = answers[2 * (s - first) + 1];
      bit [63:0] state = {high[31:0], low[31:0]};
      if (low[62] || high[62]) flag($sformatf("POL_STATE read of VL %0d answered with error", vl_of[s]));
      else if (state[63:48] == 1) policed_ticks[s] = state[47:24];
      else if (state[63:48] > 1) flag($sformatf("VL %0d shows %0d drops, one frame was sent to it", vl_of[s], state[63:48]));
    end
  endtask

  // Frames on disabled VLs are dropped by policing, which leaves their arrival tick in POL_STATE.
  task automatic power_on_episode(input int delay);
    int first = next_serial;
    int errors_at = errors;
    int last;
    int first_taken = -1;
    longint on_rise;
    stream_vl_first = 100;
    stream_vl_count = 100;
    far_deaf = 1;
    streaming = 1;
    repeat (3) @(sof_taken);
    repeat (delay + 1) @(negedge time_clk);
    tx_armed = 0;
    power_on();
    on_rise = time_rises;
    #(4000.0);
    stop_stream();
    last = next_serial - 1;
    relink();
    open_vls(1, 8);
    read_policed_ticks(first, last);
    calibrate();

    // FRAMES AFTER THE POWER-ON
    for (int s = first; s <= last; s++) begin
      if (!sof_ticks.exists(s) || sof_ticks[s] <= on_rise) continue;
      if (policed_ticks.exists(s)) begin
        check_tick(s, policed_ticks[s], "in POL_STATE");
        if (first_taken < 0) first_taken = s;
      end
      if (record_time.exists(s)) check_record(s);
    end
    if (first_taken < 0) flag("no frame taken after the power-on");
    else
      note($sformatf("por_n %0d time_clk cycles after a SOF: first frame after the power-on %0d (%s), SOF %0d cycles after por_n rose, arrival tick %06h (%s)",
                     delay, first_taken, first_taken % 2 == 0 ? "sync" : "data", sof_ticks[first_taken] - on_rise,
                     policed_ticks[first_taken], expected_ticks(first_taken)));
    $display("episode power-on delay %0d: %s", delay, errors == errors_at ? "PASS" : "FAIL");
  endtask

  task automatic run_arrival_tick();
    calibrate();
    for (int delay = 0; delay < 32; delay++) rx_los_episode(delay);
    for (int delay = 0; delay < 16; delay++) power_on_episode(delay);
  endtask

  // =========================================================================
  // FRAME STORED AS RX_CLK STOPS
  // =========================================================================
  task automatic read_rx_counts(output bit [31:0] frames, output bit [31:0] lost);
    bit [63:0] cmds[$], answers[$];
    cmds.push_back(cmd_read(4, 0));
    cmds.push_back(cmd_read(4, 7));
    cfg_exchange(cmds, answers);
    if (answers[0][62] || answers[1][62]) flag("read of RX_FRAMES and RX_LOST answered with error");
    frames = answers[0][31:0];
    lost = answers[1][31:0];
  endtask

  task automatic stored_count_step(input int stop_after);
    bit [31:0] words[$];
    bit [31:0] frames_before, lost_before, frames_after, lost_after;
    int serial = next_serial++;
    int delivered_at = out_data_frames;
    int errors_at = errors;
    int delivered;
    bit intact, stored, dropped;
    string outcome;
    read_rx_counts(frames_before, lost_before);
    far_frame(1, serial, 8, words);
    fork
      far_send(words);
    join_none

    // LOSS OF SYNC AND CLOCK STOP
    @(eof_taken);
    rx_los = 1;
    repeat (stop_after) @(posedge rx_clk);
    rx_held = 1;
    repeat (100) @(negedge time_clk);
    rx_held = 0;
    repeat (10) @(negedge time_clk);
    rx_los = 0;
    relink();
    #(1000.0);

    // COUNTS AND DELIVERY
    // The commit takes at most six core cycles from the EOF word at rx_data, so it has happened
    // by the fourth rx_clk edge after the edge that took the EOF. A frame whose clock stopped
    // before that edge may instead be lost with the rx reset, counted in RX_LOST and not
    // delivered. Either way it is counted exactly once.
    read_rx_counts(frames_after, lost_after);
    delivered = out_data_frames - delivered_at;
    intact = delivered == 1 && same_words(out_last_words, words) && out_last_prefix[11:0] == 12'(4 * words.size());
    stored = frames_after - frames_before == 1 && lost_after == lost_before && intact;
    dropped = frames_after == frames_before && lost_after - lost_before == 1 && delivered == 0;
    outcome = $sformatf("RX_FRAMES +%0d, RX_LOST +%0d, %0d delivered%s", frames_after - frames_before,
                        lost_after - lost_before, delivered, delivered == 1 && !intact ? " and changed" : "");
    if (stop_after >= 4 && !stored)
      flag($sformatf("clock stop %0d edges after the EOF: %s, expected RX_FRAMES +1, RX_LOST +0, 1 delivered", stop_after, outcome));
    else if (!stored && !dropped)
      flag($sformatf("clock stop %0d edges after the EOF: %s, expected the frame stored or counted lost", stop_after, outcome));
    $display("step clock stop %0d edges after the EOF: %s: %s", stop_after, outcome, errors == errors_at ? "PASS" : "FAIL");
  endtask

  task automatic run_stored_count();
    for (int stop_after = 0; stop_after <= 14; stop_after++) stored_count_step(stop_after);
  endtask

  // =========================================================================
  // FRAME CUT BY LOSS OF SYNC JUST BEFORE A PORT DISABLE
  // =========================================================================
  bit        polling = 0;
  bit        poll_shown = 0;        // an answer without error came back
  bit [31:0] poll_lost;             // RX_LOST in the latest such answer
  int        poll_frame = 0;        // fabric frame of the open request, 0 for none
  int        poll_answers = 0;
  int        poll_errors = 0;

  function automatic void cfg_request(input bit [63:0] cmds[$], output bit [31:0] words[$]);
    words.delete();
    words.push_back({8'h00, 24'hFFFC01});
    words.push_back({8'h00, 24'h020001});
    words.push_back({TYPE_CONFIG, 24'h290000});
    words.push_back({8'h01, 24'h000000});
    words.push_back({cfg_ox_id, 16'hFFFF});
    words.push_back(32'd0);
    foreach (cmds[i]) begin
      words.push_back(cmds[i][63:32]);
      words.push_back(cmds[i][31:0]);
    end
  endfunction

  // RX_LOST read back to back until fab_ready falls. A read while rx is in reset is answered
  // with error, which is allowed and shows nothing.
  task automatic poll_rx_lost();
    bit [63:0] cmds[$];
    bit [31:0] words[$];
    int falls = ready_falls;
    cmds.push_back(cmd_read(4, 7));
    poll_shown = 0;
    poll_answers = 0;
    poll_errors = 0;
    while (ready_falls == falls) begin
      while (cfg_waiting || xbar_data.size() > 0) @(negedge core_clk);
      cfg_waiting = 1;
      cfg_answered = 0;
      cfg_ox_id = 16'(cfg_serial++);
      cfg_request(cmds, words);
      poll_frame = in_frames + 1;
      xbar_queue(words, 0);
      while (!cfg_answered && ready_falls == falls) @(negedge core_clk);
      if (cfg_answered) begin
        poll_frame = 0;
        poll_answers++;
        if (cfg_answer[0][62]) poll_errors++;
        else begin
          poll_shown = 1;
          poll_lost = cfg_answer[0][31:0];
        end
      end
      cfg_waiting = 0;
    end

    // a request not yet offered is dropped with the rest
    xbar_data.delete();
    xbar_be.delete();
    xbar_sof.delete();
    xbar_eof.delete();
    xbar_qid.delete();
    polling = 0;
  endtask

  // A request open at the stop is in CORE_LOST once its prefix beat was credited by edge F-1
  // or its last beat was taken, and the crossbar drops any other.
  function automatic int request_counted(int frame);
    return first_credit_edge.exists(frame) || last_beat_edge.exists(frame);
  endfunction

  function automatic int open_request_lost();
    if (poll_frame == 0) return 0;
    return request_counted(poll_frame);
  endfunction

  task automatic read_lost_counts(output bit [31:0] core_lost, output bit [31:0] rx_lost);
    bit [63:0] cmds[$], answers[$];
    cmds.push_back(cmd_read(6, 4));
    cmds.push_back(cmd_read(4, 7));
    cfg_exchange(cmds, answers);
    if (answers[0][62] || answers[1][62]) flag("read of CORE_LOST and RX_LOST answered with error");
    core_lost = answers[0][31:0];
    rx_lost = answers[1][31:0];
  endtask

  task automatic late_cut_step(input int lead, input int low, input bit poll);
    bit [31:0] words[$];
    bit [31:0] core_before, lost_before, core_after, lost_after, shown;
    int serial = next_serial++;
    int errors_at = errors;
    int request_lost;
    realtime los_at, cut_edge, r_edge;
    int cut_to_r = 0;

    // COUNTS BEFORE
    read_lost_counts(core_before, lost_before);

    // MAXIMUM FRAME, LOSS OF SYNC AND PORT DISABLE
    far_frame(1, serial, 528, words);
    fork
      far_send(words);
    join_none
    @(sof_taken);
    #(2000.0);
    poll_frame = 0;
    if (poll) begin
      polling = 1;
      fork
        poll_rx_lost();
      join_none
    end
    #(500.0);
    @(negedge time_clk);
    rx_los = 1;
    los_at = $realtime;
    repeat (lead) @(negedge time_clk);
    port_en = 0;
    repeat (low) @(negedge time_clk);
    port_en = 1;

    // The cut is the third rx_clk edge after the third time_clk edge that samples rx_los.
    cut_edge = edge_after(rx_rises, edge_after(time_rise_times, los_at, 3), 3);
    r_edge = edge_after(rx_rises, ready_fall_edge - core_period, 2);
    foreach (rx_rises[i]) if (rx_rises[i] > cut_edge && rx_rises[i] <= r_edge) cut_to_r++;
    foreach (rx_rises[i]) if (rx_rises[i] > r_edge && rx_rises[i] <= cut_edge) cut_to_r--;

    repeat (20) @(negedge time_clk);
    rx_los = 0;
    while (polling) @(negedge core_clk);
    request_lost = open_request_lost();
    while (fab_ready !== 1'b1) @(negedge core_clk);
    while (far_words.size() > 0) @(negedge rx_clk);
    relink();
    #(1000.0);

    // COUNTS AFTER THE RESTART
    read_lost_counts(core_after, lost_after);

    // The one frame lost is shown once: in the last RX_LOST answered before fab_ready fell, in
    // CORE_LOST less an open request, or in RX_LOST after the restart.
    shown = poll_shown ? poll_lost - lost_before : 0;
    if (shown + (core_after - core_before - request_lost) + lost_after != 1)
      flag($sformatf("lead %0d, low %0d, %s: 1 frame lost, RX_LOST before F shows %0d, CORE_LOST +%0d (%0d of it a request), RX_LOST %0d after the restart",
                     lead, low, poll ? "polled" : "not polled", shown, core_after - core_before, request_lost, lost_after));
    $display("step lead %0d, low %0d, %s: cut at R%s, RX_LOST before F %0d (%0d answers, %0d with error), CORE_LOST +%0d (request %0d), RX_LOST after %0d: %s",
             lead, low, poll ? "polled" : "not polled", cut_to_r > 0 ? $sformatf("-%0d", cut_to_r) : $sformatf("+%0d", -cut_to_r), shown, poll_answers, poll_errors, core_after - core_before,
             request_lost, lost_after, errors == errors_at ? "PASS" : "FAIL");
  endtask

  task automatic run_late_cut();
    for (int poll = 0; poll < 2; poll++)
      for (int lead = 1; lead <= 6; lead++)
        for (int low = 10; low <= 30; low++) late_cut_step(lead, low, poll);
  endtask

  // =========================================================================
  // FRAME CUT BY A SHORT LOSS OF SYNC, PORT DISABLED AS RX RESTARTS
  // =========================================================================
  int read_frames[$];               // fabric frames of the RX_LOST reads not yet answered
  int read_restarted = 0;           // answers without error after one with error
  int read_nowhere = 0;
  int read_twice = 0;

  function automatic int requests_lost();
    int count = 0;
    foreach (read_frames[i]) count += request_counted(read_frames[i]);
    return count;
  endfunction

  // Keeps depth single reads of RX_LOST in flight until fab_ready falls, and posts the next as
  // soon as an answer has left. Answers come back in request order, so cfg_ox_id is held at
  // the oldest open read for the crossbar model to match.
  task automatic keep_reads_open(input int depth);
    bit [63:0] cmds[$];
    bit [31:0] words[$];
    bit [15:0] ids[$];
    int falls = ready_falls;
    int frame = in_frames;
    realtime start = $realtime;
    cmds.push_back(cmd_read(4, 7));
    poll_shown = 0;
    poll_answers = 0;
    poll_errors = 0;
    read_restarted = 0;
    read_frames.delete();
    while (cfg_waiting) @(negedge core_clk);
    cfg_waiting = 1;
    cfg_answered = 0;
    while (ready_falls == falls && $realtime - start < 20000.0) begin
      while (ids.size() < depth) begin
        cfg_ox_id = 16'(cfg_serial++);
        cfg_request(cmds, words);
        xbar_queue(words, 0);
        ids.push_back(cfg_ox_id);
        read_frames.push_back(++frame);
      end
      cfg_ox_id = ids[0];
      @(negedge core_clk);
      if (cfg_answered) begin
        cfg_answered = 0;
        void'(ids.pop_front());
        void'(read_frames.pop_front());
        poll_answers++;
        if (cfg_answer[0][62]) poll_errors++;
        else begin
          if (poll_errors > 0) read_restarted++;
          poll_shown = 1;
          poll_lost = cfg_answer[0][31:0];
        end
      end
    end

    // reads not yet offered are dropped with the rest
    xbar_data.delete();
    xbar_be.delete();
    xbar_sof.delete();
    xbar_eof.delete();
    xbar_qid.delete();
    cfg_waiting = 0;
    polling = 0;
  endtask

  task automatic read_cut_step(input int delay, input int high, input int low, input int depth);
    bit [31:0] words[$];
    bit [31:0] core_before, lost_before, core_after, lost_after;
    int serial = next_serial++;
    int errors_at = errors;
    int falls = ready_falls;
    int shown, core_rise, request_lost, total;
    string setting = $sformatf("port_en %0d after rx_los, rx_los %0d, port_en low %0d, %0d in flight", delay, high, low, depth);

    // COUNTS BEFORE
    read_lost_counts(core_before, lost_before);

    // MAXIMUM FRAME AND READS IN FLIGHT
    // The far end stays deaf to LR until relink, so that it sends nothing after the frame.
    far_frame(1, serial, 528, words);
    far_deaf = 1;
    fork
      far_send(words);
    join_none
    @(sof_taken);
    #(2000.0);
    polling = 1;
    fork
      keep_reads_open(depth);
    join_none
    #(500.0);

    // SHORT LOSS OF SYNC AND PORT DISABLE
    @(negedge time_clk);
    rx_los = 1;
    repeat (high) @(negedge time_clk);
    rx_los = 0;
    repeat (delay - high) @(negedge time_clk);
    port_en = 0;
    repeat (low) @(negedge time_clk);
    port_en = 1;
    if (ready_falls == falls) flag($sformatf("%s: fab_ready did not fall at the port disable", setting));
    while (polling) @(negedge core_clk);
    request_lost = requests_lost();
    while (far_words.size() > 0) @(negedge rx_clk);
    relink();
    #(1000.0);

    // COUNTS AFTER THE RESTART
    read_lost_counts(core_after, lost_after);

    // The cut frame is shown once: in the last RX_LOST answered before fab_ready fell, in
    // CORE_LOST less the open reads, or in RX_LOST after the restart.
    shown = poll_shown ? int'(poll_lost - lost_before) : 0;
    core_rise = int'(core_after - core_before);
    total = shown + core_rise - request_lost + int'(lost_after);
    if (total == 0) read_nowhere++;
    if (total == 2) read_twice++;
    if (total != 1)
      flag($sformatf("%s: frame counted %s, RX_LOST before F shows %0d, CORE_LOST +%0d (%0d of it reads), RX_LOST %0d after the restart",
                     setting, total == 0 ? "nowhere" : total == 2 ? "twice" : $sformatf("%0d times", total),
                     shown, core_rise, request_lost, lost_after));
    $display("step %s: RX_LOST before F %0d (%0d answers, %0d with error, %0d after rx restarted), CORE_LOST +%0d (reads %0d), RX_LOST after %0d: %s",
             setting, shown, poll_answers, poll_errors, read_restarted, core_rise, request_lost, lost_after,
             errors == errors_at ? "PASS" : "FAIL");
  endtask

  // Every port_en delay with one and with two reads in flight. The rx_los and port_en lengths
  // step with the delay, and the port_en step of 5 is prime to 21, so every length is met at
  // either depth.
  task automatic run_read_cut();
    int stops = 0;
    for (int depth = 1; depth <= 2; depth++)
      for (int delay = 86; delay <= 111; delay++) begin
        read_cut_step(delay, 8 + (delay + depth) % 5, 10 + (5 * delay + 3 * depth) % 21, depth);
        stops++;
      end
    note($sformatf("%0d stops: frame counted nowhere in %0d, twice in %0d", stops, read_nowhere, read_twice));
  endtask

  // =========================================================================
  // SOF TAKEN WHILE RX IS IN RESET, PORT DISABLED LATER
  // =========================================================================
  int      sof_nowhere = 0;
  int      sof_twice = 0;
  int      sof_shown = 0;           // stops with the frame in an RX_LOST answer before F
  longint  sof_core_edge = 0;       // core_clk edges counted at the latest SOF edge
  bit      error_after_sof = 0;     // error answer to a read taken whole after the SOF

  always @(sof_taken) sof_core_edge = core_edge;

  // Answers come back in request order, so each belongs to the oldest open read. The reads are
  // sampled at the rising edge, clear of the updates that keep_reads_open makes at the falling
  // edge, and the first wait lets it clear its counts.
  task automatic watch_reset_answers();
    int answers, errors_seen, oldest;
    @(posedge core_clk);
    answers = poll_answers;
    errors_seen = poll_errors;
    while (polling) begin
      oldest = read_frames.size() > 0 ? read_frames[0] : 0;
      @(posedge core_clk);
      if (poll_answers != answers) begin
        if (poll_errors != errors_seen && last_beat_edge.exists(oldest) && last_beat_edge[oldest] > sof_core_edge)
          error_after_sof = 1;
        answers = poll_answers;
        errors_seen = poll_errors;
      end
    end
  endtask

  task automatic reset_sof_step(input int delay, input int high, input int start, input int payload,
                                input int low, input int depth);
    bit [31:0] words[$];
    bit [31:0] core_before, lost_before, core_after, lost_after;
    int serial = next_serial++;
    int errors_at = errors;
    int falls = ready_falls;
    int delivered_at = out_data_frames;
    int shown, core_rise, request_lost, total, sof_after;
    longint los_rise;
    bit delivered;
    string setting = $sformatf("port_en %0d after rx_los, rx_los %0d, SOF %0d after its fall, payload %0d, port_en low %0d, %0d in flight",
                               delay, high, start, payload, low, depth);

    // COUNTS BEFORE
    // The core reset of the previous stop closed every VL.
    open_vls(1, 2);
    read_lost_counts(core_before, lost_before);

    // READS IN FLIGHT
    far_frame(1, serial, payload, words);
    far_deaf = 1;
    sof_core_edge = 64'h7FFF_FFFF_FFFF_FFFF;  // no SOF yet
    error_after_sof = 0;
    polling = 1;
    fork
      keep_reads_open(depth);
      watch_reset_answers();
    join_none
    #(500.0);

    // SHORT LOSS OF SYNC, FRAME IN THE RX RESET
    @(negedge time_clk);
    rx_los = 1;
    los_rise = time_rises;
    repeat (high) @(negedge time_clk);
    rx_los = 0;
    repeat (start) @(negedge time_clk);
    fork
      far_send(words);
    join_none

    // PORT DISABLE
    repeat (delay - high - start) @(negedge time_clk);
    port_en = 0;
    repeat (low) @(negedge time_clk);
    port_en = 1;
    if (ready_falls == falls) flag($sformatf("%s: fab_ready did not fall at the port disable", setting));
    while (polling) @(negedge core_clk);
    request_lost = requests_lost();
    while (far_words.size() > 0) @(negedge rx_clk);
    relink();
    #(1000.0);

    // COUNTS AFTER THE RESTART
    read_lost_counts(core_after, lost_after);

    // SOF INSIDE THE RX RESET
    // At the shorter delays a frame received normally is not yet delivered at the stop and
    // counts in CORE_LOST, so delivery alone does not show the reset. An error answer to a read
    // taken whole after the SOF edge does, and so does RX_LOST shown before the stop.
    delivered = out_status.exists(serial) || out_data_frames != delivered_at;
    sof_after = sof_ticks.exists(serial) ? int'(sof_ticks[serial] - los_rise) : -1;
    if (sof_after < high + start || sof_after > high + start + 1)
      flag($sformatf("%s: SOF taken %0d time_clk cycles after rx_los rose", setting, sof_after));
    if (delivered) flag($sformatf("%s: frame delivered on fab_out", setting));

    // The frame is shown once: in the last RX_LOST answered before fab_ready fell, in
    // CORE_LOST less the open reads, or in RX_LOST after the restart.
    shown = poll_shown ? int'(poll_lost - lost_before) : 0;
    core_rise = int'(core_after - core_before);
    total = shown + core_rise - request_lost + int'(lost_after);
    if (!error_after_sof && shown != 1)
      flag($sformatf("%s: no read after the SOF edge answered with error and RX_LOST before F shows %0d", setting, shown));
    if (shown == 1) sof_shown++;
    if (total == 0) sof_nowhere++;
    if (total == 2) sof_twice++;
    if (total != 1)
      flag($sformatf("%s: frame counted %s, RX_LOST before F shows %0d, CORE_LOST +%0d (%0d of it reads), RX_LOST %0d after the restart",
                     setting, total == 0 ? "nowhere" : total == 2 ? "twice" : $sformatf("%0d times", total),
                     shown, core_rise, request_lost, lost_after));
    $display("step %s: SOF %0d after rx_los, %s, RX_LOST before F %0d (%0d answers, %0d with error, %0d after rx restarted), CORE_LOST +%0d (reads %0d), RX_LOST after %0d: %s",
             setting, sof_after, error_after_sof ? "error answer after it" : "no error answer after it",
             shown, poll_answers, poll_errors, read_restarted, core_rise, request_lost, lost_after,
             errors == errors_at ? "PASS" : "FAIL");
  endtask

  // Each depth takes every other port_en delay, so the two cover 45 to 100 between them and
  // then 101 to 116. Only in the second range can rx leave its reset before fab_ready falls, so
  // that an RX_LOST answer shows the frame before the stop and CORE_LOST must leave it out. The
  // rx_los length, SOF start, payload and port_en low time step with the delay over periods of
  // 5, 6, 9 and 21 stops.
  task automatic run_reset_sof();
    bit [63:0] cmds[$], answers[$];
    int first_delay[2] = '{45, 101};
    int last_delay[2] = '{100, 116};
    int stops = 0;

    // VLs 3 to 8 closed
    for (int v = 3; v <= 8; v++) begin
      cmds.push_back(cmd_write(1, 2 * v, 0));
      cmds.push_back(cmd_write(1, 2 * v + 1, 0));
    end
    cfg_exchange(cmds, answers);
    foreach (answers[i]) if (answers[i][62]) flag("POL_PARAM write answered with error");

    foreach (first_delay[range])
      for (int depth = 1; depth <= 2; depth++)
        for (int delay = first_delay[range] + depth - 1; delay <= last_delay[range]; delay += 2) begin
          int step = (delay - 45) / 2;
          reset_sof_step(delay, 8 + (step + depth) % 5, 10 + (step + 3 * depth) % 6, (4 * step + depth) % 9,
                         10 + (5 * step + 3 * depth) % 21, depth);
          stops++;
        end
    note($sformatf("%0d stops: frame counted nowhere in %0d, twice in %0d, shown by RX_LOST before the stop in %0d",
                   stops, sof_nowhere, sof_twice, sof_shown));

    // Without a stop that shows the frame early, the CORE_LOST exception goes untested.
    if (sof_shown == 0) flag("no stop showed the frame in an RX_LOST answer before fab_ready fell");
  endtask

  // =========================================================================
  // SOF NEAR EDGE R WHILE RX IS IN RESET
  // =========================================================================
  realtime sof_time = 0;            // latest SOF edge

  always @(sof_taken) sof_time = $realtime;

  // rx_clk edges from one edge to another, negative when the second comes first
  function automatic int rx_edges(realtime from, realtime to);
    int count = 0;
    foreach (rx_rises[i]) begin
      if (rx_rises[i] > from && rx_rises[i] <= to) count++;
      if (rx_rises[i] > to && rx_rises[i] <= from) count--;
    end
    return count;
  endfunction

  function automatic string r_name(int position);
    if (position == 0) return "R";
    return $sformatf("R%s%0d", position > 0 ? "+" : "", position);
  endfunction

  // Edge R of a port disable at the given time, from F as the core stop count defines it and
  // the clocks running on.
  function automatic realtime predicted_r(realtime disable_at);
    realtime sample = time_rise_times[$];
    realtime f = core_rise_last;
    realtime r = rx_rises[$];
    while (sample <= disable_at) sample += time_period;
    sample += 2 * time_period;
    while (f <= sample) f += core_period;
    f += 2 * core_period;
    while (r <= f - core_period) r += rx_period;
    return r + rx_period;
  endfunction

  task automatic far_edge_step(input int target, output int position);
    bit [31:0] words[$];
    bit [31:0] core_before, lost_before, core_after, lost_after;
    int serial = next_serial++;
    int errors_at = errors;
    int falls = ready_falls;
    int core_rise;
    realtime send_at;
    bit taken;

    // COUNTS BEFORE
    open_vls(1, 2);
    read_lost_counts(core_before, lost_before);

    // LOSS OF SYNC, PORT DISABLE AND SOF
    // The SOF is queued at the rx_clk edge before its target, and the far end drives it at the
    // falling edge between the two.
    far_frame(1, serial, 0, words);
    far_deaf = 1;
    sof_time = 0;
    @(negedge time_clk);
    rx_los = 1;
    repeat (28) @(negedge time_clk);
    send_at = predicted_r($realtime + 2 * time_period) + (target - 1) * rx_period;
    fork
      begin
        do @(posedge rx_clk); while ($realtime < send_at - 1.0);
        far_send(words);
      end
    join_none
    repeat (2) @(negedge time_clk);
    port_en = 0;
    repeat (40) @(negedge time_clk);
    port_en = 1;
    if (ready_falls == falls) flag($sformatf("%s: fab_ready did not fall at the port disable", r_name(target)));
    taken = sof_time > 0;
    position = rx_edges(edge_after(rx_rises, ready_fall_edge - core_period, 2), sof_time);
    repeat (40) @(negedge time_clk);
    rx_los = 0;
    while (far_words.size() > 0) @(negedge rx_clk);
    relink();
    #(1000.0);

    // COUNTS AFTER THE RESTART
    read_lost_counts(core_after, lost_after);
    core_rise = int'(core_after - core_before);
    if (!taken) flag($sformatf("%s: no SOF taken while port_en was low", r_name(target)));
    else if (position != target) note($sformatf("SOF aimed at %s taken at %s", r_name(target), r_name(position)));
    if (out_status.exists(serial)) flag($sformatf("SOF at %s: frame delivered on fab_out", r_name(position)));
    if (core_rise != 1 || lost_after != 0)
      flag($sformatf("SOF at %s: CORE_LOST +%0d and RX_LOST %0d after the restart, expected +1 and 0",
                     r_name(position), core_rise, lost_after));
    $display("step SOF at %s: CORE_LOST +%0d, RX_LOST after %0d: %s", r_name(position), core_rise, lost_after,
             errors == errors_at ? "PASS" : "FAIL");
  endtask

  // A position missed by the prediction is tried once more.
  task automatic run_far_edge();
    int hits[int];
    int steps = 0;
    string missed = "";
    for (int target = -4; target <= 9; target++)
      for (int attempt = 0; attempt < 2 && !hits.exists(target); attempt++) begin
        int position;
        far_edge_step(target, position);
        hits[position] = 1;
        steps++;
      end
    for (int p = -4; p <= 9; p++) if (!hits.exists(p)) missed = {missed, " ", r_name(p)};
    note($sformatf("%0d stops for the SOF positions %s to %s", steps, r_name(-4), r_name(9)));
    if (missed != "") flag($sformatf("no SOF taken at%s", missed));
  endtask

  // =========================================================================
  // SOF AT THE RELEASE OF THE RX RESET
  // =========================================================================
  // No port shows the edge that releases the rx working half, so it is taken from the first flop
  // of the rx reset synchronizer, which rises one edge ahead. The bind has no target in a flat
  // netlist, so the other cases still run there.
  bit   release_probed = 0;         // set by the probe at time 0
  event release_ahead;              // the next rx_clk edge releases the rx working half

  bind dut.u_rx_rst_sync rx_release_probe u_release_probe (.first_flop(g_sync.meta_q));

  task automatic release_sof_step(input int after, input bit stop);
    bit [31:0] words[$];
    bit [31:0] frames_before, lost_before, core_before, frames_after, lost_after, core_after, lost_unused;
    int serial = next_serial++;
    int errors_at = errors;
    int position, core_rise, lost_rise;
    realtime ahead_at;
    bit delivered, stored;
    string setting = $sformatf("SOF %0d after the release%s", after, stop ? ", port disabled" : "");

    // COUNTS BEFORE
    // The core reset of the previous stop closed every VL.
    open_vls(1, 2);
    read_rx_counts(frames_before, lost_before);
    read_lost_counts(core_before, lost_unused);

    // SHORT LOSS OF SYNC, SOF AT THE RELEASE
    far_frame(1, serial, 2, words);
    far_deaf = 1;
    sof_time = 0;
    @(negedge time_clk);
    rx_los = 1;
    repeat (10) @(negedge time_clk);
    rx_los = 0;
    @(release_ahead);
    ahead_at = $realtime;
    repeat (after) @(posedge rx_clk);
    far_send(words);
    position = rx_edges(ahead_at, sof_time) - 1;
    relink();
    #(2000.0);
    delivered = out_status.exists(serial);

    // COUNTS AFTER
    // Before a port disable RX_LOST is not read, so that a count of the frame shows in CORE_LOST.
    // The core reset clears RX_FRAMES, so there only the delivery shows the frame stored.
    if (stop) begin
      @(negedge time_clk);
      port_en = 0;
      repeat (20) @(negedge time_clk);
      port_en = 1;
      relink();
      #(1000.0);
      read_lost_counts(core_after, lost_after);
      lost_rise = int'(lost_after);
      stored = 1;
    end else begin
      read_rx_counts(frames_after, lost_after);
      read_lost_counts(core_after, lost_unused);
      lost_rise = int'(lost_after - lost_before);
      stored = frames_after - frames_before == 1;
    end
    core_rise = int'(core_after - core_before);

    // The frame is received, so it is delivered and counted nowhere.
    if (sof_time == 0 || position != after) flag($sformatf("%s: SOF taken at release edge +%0d", setting, position));
    if (!delivered || !stored) flag($sformatf("%s: frame %s", setting, delivered ? "not counted in RX_FRAMES" : "not delivered"));
    if (lost_rise != 0 || core_rise != 0)
      flag($sformatf("%s: RX_LOST +%0d%s, CORE_LOST +%0d", setting, lost_rise, stop ? " after the restart" : "", core_rise));
    $display("step %s: SOF at release edge +%0d, %0d delivered, RX_LOST +%0d, CORE_LOST +%0d: %s", setting, position,
             delivered, lost_rise, core_rise, errors == errors_at ? "PASS" : "FAIL");
  endtask

  task automatic run_release_sof();
    if (!release_probed) begin
      flag("no probe on the rx reset synchronizer, the case needs the RTL");
      return;
    end
    for (int stop = 0; stop <= 1; stop++)
      for (int after = 0; after <= 2; after++) release_sof_step(after, stop);
  endtask

  // =========================================================================
  // RUN
  // =========================================================================
  initial begin
    string name;
    name = "";
    void'($value$plusargs("case=%s", name));
    watchdog_us = 20000.0;
    start_clocks_held();
    $display("fc_port_rx_faults_tb: case %s, seed %0d, core %0.3f ns", name, seed, core_period);
    start_watchdog();
    power_on();
    wait_link();
    open_vls(1, 8);
    case (name)
      "arrival_tick": run_arrival_tick();
      "stored_count": run_stored_count();
      "late_cut": run_late_cut();
      "read_cut": run_read_cut();
      "reset_sof": run_reset_sof();
      "far_edge": run_far_edge();
      "release_sof": run_release_sof();
      default: flag($sformatf("unknown case '%s'", name));
    endcase
    finish_case();
  end

endmodule

module rx_release_probe (input logic first_flop);
  initial fc_port_rx_faults_tb.release_probed = 1;
  always @(posedge first_flop) -> fc_port_rx_faults_tb.release_ahead;
endmodule
