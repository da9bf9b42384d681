`timescale 1ns/1ps

module fc_port_core_faults_tb;
`include "fc_port_bench.svh"

  localparam int        LINK_VL = 1;
  localparam int        POLICED_VL = 110;
  localparam int        PASSED_QID = 9;       // apart from CFG_QID, so answers and frames are told apart
  localparam int        SYNC_QID = 3;
  localparam bit [31:0] ID_VALUE = 32'h46430001;
  localparam real       POLICING_CYCLES = 36.0;

  string case_name = "";
  int    serial = 1000;

  // VERDICT
  string   first_text = "";
  realtime first_time = 0;

  function automatic void flag(string text);
    if (errors == 0) begin
      first_text = text;
      first_time = $realtime;
    end
    fail(text);
  endfunction

  task automatic finish_case();
    if (errors == 0) finish_run();
    else begin
      if (first_text != "") $display("BENCH FAIL at %0.3f ns: %s (%0d errors)", first_time, first_text, errors);
      else $display("BENCH FAIL: %0d errors, the first one above", errors);
      $finish;
    end
  endtask

  // =========================================================================
  // FRAMES ON FAB_OUT
  // =========================================================================
  class OutFrame;
    bit [63:0] beats[$];
    bit [7:0]  last_be;
    bit [4:0]  qid;
    realtime   sof_edge;
    longint    beats_before;                 // fab_out beats sent ahead of the prefix
  endclass

  OutFrame out_frames[$];
  OutFrame out_frame = null;                 // frame still open on fab_out
  longint  out_beats_total = 0;
  bit      mirror_answers = 0;

  always @(negedge core_clk) if (fab_ready === 1'b1 && fab_out_valid === 1'b1) begin
    if (fab_out_sof === 1'b1) begin
      if (out_frame != null) flag($sformatf("SOF on fab_out inside an open frame of %0d beats", out_frame.beats.size()));
      out_frame = new();
      out_frame.qid = fab_out_qid;
      out_frame.sof_edge = core_rise_last;
      out_frame.beats_before = out_beats_total;
    end
    if (out_frame != null) begin
      out_frame.beats.push_back(fab_out_data);
      if (fab_out_eof === 1'b1) begin
        out_frame.last_be = fab_out_be;
        out_frames.push_back(out_frame);
        out_frame = null;
      end
    end
    out_beats_total++;
  end

  // The answer to a cut request may carry header words that never arrived, so the crossbar takes
  // the OX_ID of each answer while cut requests are in flight. This runs 1 ns after the clock edge,
  // ahead of the crossbar's own look at the beat.
  int answer_beats = 0;

  always @(posedge core_clk) begin
    #(1.0);
    if (fab_ready === 1'b1 && fab_out_valid === 1'b1) begin
      if (fab_out_sof === 1'b1) answer_beats = fab_out_qid == 0 ? 1 : 0;
      else if (answer_beats > 0) answer_beats++;
      if (mirror_answers && answer_beats == 4) cfg_ox_id = fab_out_data[63:48];
    end
  end

  function automatic bit [15:0] frame_ox_id(OutFrame frame);
    return frame.beats.size() > 3 ? frame.beats[3][63:48] : 16'hFFFF;
  endfunction

  function automatic bit is_link_frame(OutFrame frame, int first_serial);
    return frame.qid == PASSED_QID && frame.beats.size() > 3 && frame_ox_id(frame) >= first_serial
           && frame_ox_id(frame) < first_serial + 4;
  endfunction

  function automatic bit [31:0] frame_word(OutFrame frame, int index);
    bit [63:0] beat = frame.beats[1 + index / 2];
    return index % 2 ? beat[31:0] : beat[63:32];
  endfunction

  // =========================================================================
  // FAR END FRAMES WITH THEIR GAPS
  // =========================================================================
  realtime link_eof_edges[$];                // rx_clk edges that took an EOF of the far end
  longint  link_eof_beats[$];                // fab_out beats sent by then

  always @(posedge rx_clk) if (rx_k === K_ORDERED && is_eof(rx_data)) begin
    link_eof_edges.push_back($realtime);
    link_eof_beats.push_back(out_beats_total);
  end

  task automatic far_queue(bit [31:0] words[$]);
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
    repeat (6) begin
      far_words.push_back(IDLE_WORD);
      far_kinds.push_back(K_ORDERED);
    end
  endtask

  task automatic far_drain();
    while (far_words.size() > 0) @(negedge rx_clk);
  endtask

  // =========================================================================
  // TRANSMIT FRAMES AND RECORDS
  // =========================================================================
  class TxFrame;
    bit [31:0] words[$];
  endclass

  TxFrame    tx_frames[$];
  TxFrame    tx_open = null;
  bit [15:0] record_ids[$];
  bit [63:0] record_times[$];
  realtime   record_edges[$];

  always @(negedge tx_clk) if (tx_armed) begin
    if (tx_k === K_ORDERED && is_sof(tx_data)) begin
      tx_open = new();
      tx_frames.push_back(tx_open);
    end else if (tx_open != null) begin
      if (tx_k === 4'b0000) tx_open.words.push_back(tx_data);
      else tx_open = null;
    end
  end

  always @(negedge time_clk) if (sync_rec_valid === 1'b1 && sync_rec_tx === 1'b1) begin
    record_ids.push_back(sync_rec_id);
    record_times.push_back(sync_rec_time);
    record_edges.push_back($realtime);
  end

  // =========================================================================
  // CROSSBAR REQUESTS
  // =========================================================================
  function automatic void config_words(input bit [15:0] ox_id, input bit [31:0] tag, input bit [63:0] cmds[$],
                                       output bit [31:0] words[$]);
    words.delete();
    words.push_back({8'h00, 24'hFFFC01});
    words.push_back({8'h00, 24'h020001});
    words.push_back({TYPE_CONFIG, 24'h290000});
    words.push_back({8'h01, 24'h000000});
    words.push_back({ox_id, 16'hFFFF});
    words.push_back(tag);
    foreach (cmds[i]) begin
      words.push_back(cmds[i][63:32]);
      words.push_back(cmds[i][31:0]);
    end
  endfunction

  // only the first beats of a frame, so the next SOF cuts it
  function automatic void xbar_queue_cut(bit [31:0] words[$], int qid, int beats);
    int total = 1 + (words.size() + 1) / 2;
    xbar_queue(words, qid);
    repeat (total - beats) begin
      void'(xbar_data.pop_back());
      void'(xbar_be.pop_back());
      void'(xbar_sof.pop_back());
      void'(xbar_eof.pop_back());
      void'(xbar_qid.pop_back());
    end
  endfunction

  task automatic xbar_drain();
    while (xbar_data.size() > 0) @(posedge core_clk);
  endtask

  task automatic read_values(input bit [63:0] cmds[$], output bit [31:0] values[$]);
    bit [63:0] answers[$];
    cfg_exchange(cmds, answers);
    values.delete();
    foreach (answers[i]) begin
      if (answers[i][62]) flag($sformatf("read of space %0d offset %h answered with error", cmds[i][47:44], cmds[i][43:32]));
      values.push_back(answers[i][31:0]);
    end
  endtask

  function automatic bit [63:0] vl_param(int qid, int max_words, int rate, int depth);
    bit [63:0] param = 0;
    param[0] = 1;
    param[6:2] = 5'(qid);
    param[16:7] = 10'(max_words);
    param[28:17] = 12'(rate);
    param[40:29] = 12'(depth);
    return param;
  endfunction

  task automatic write_entry(int space, int entry, bit [63:0] value, string name);
    bit [63:0] cmds[$], answers[$];
    cmds.push_back(cmd_write(space, 2 * entry, value[31:0]));
    cmds.push_back(cmd_write(space, 2 * entry + 1, value[63:32]));
    cfg_exchange(cmds, answers);
    foreach (answers[i]) if (answers[i][62]) flag($sformatf("write of %s answered with error", name));
  endtask

  // =========================================================================
  // CUT CONFIGURATION REQUEST
  // =========================================================================
  // Checks an answer against the request beats that arrived. Header words and commands that never
  // arrived are not compared, and a command that never arrived must be answered with an error.
  function automatic void check_answer(OutFrame frame, bit [31:0] words[$], bit [63:0] cmds[$], bit [31:0] results[$],
                                       int arrived, string name);
    bit [63:0] prefix = frame.beats[0];
    int length = 24 + 8 * cmds.size();
    if (prefix[11:0] != 12'(length) || prefix[14:12] != 0 || prefix[17:16] != 1) begin
      flag($sformatf("%s: answer prefix %h, LENGTH %0d with SOFi3 and EOFt expected", name, prefix, length));
      return;
    end
    if (frame.beats.size() != 1 + length / 8 || frame.last_be != 8'hFF) begin
      flag($sformatf("%s: answer of %0d beats (last byte valid %h) under a LENGTH of %0d", name, frame.beats.size(),
                     frame.last_be, length));
      return;
    end

    // header, D_ID and S_ID swapped
    if (arrived >= 2 && (frame_word(frame, 0) != {words[0][31:24], words[1][23:0]}
                         || frame_word(frame, 1) != {words[1][31:24], words[0][23:0]}))
      flag($sformatf("%s: answer header words 0 and 1 %h %h", name, frame_word(frame, 0), frame_word(frame, 1)));
    for (int i = 2; i < 6; i++)
      if (arrived >= 1 + (i + 2) / 2 && frame_word(frame, i) != words[i])
        flag($sformatf("%s: answer header word %0d %h, %h expected", name, i, frame_word(frame, i), words[i]));

    // commands
    foreach (cmds[i]) begin
      bit [63:0] beat = frame.beats[4 + i];
      if (arrived < 5 + i) begin
        if (!beat[62]) flag($sformatf("%s: command %0d never arrived and its answer %h has no error bit", name, i, beat));
      end else if (beat[63] != cmds[i][63] || beat[62] || beat[47:32] != cmds[i][47:32] || beat[31:0] != results[i])
        flag($sformatf("%s: command %0d answered %h, %h expected", name, i, beat,
                       {cmds[i][63], 1'b0, 14'd0, cmds[i][47:32], results[i]}));
    end
  endfunction

  task automatic read_cut_counters(output bit [31:0] values[$]);
    bit [63:0] cmds[$];
    cmds.push_back(cmd_read(0, 'h40));     // FAB_IN_FRAMES
    cmds.push_back(cmd_read(0, 'h41));     // FAB_IN_CUT
    cmds.push_back(cmd_read(0, 'h46));     // CFG_FRAMES
    cmds.push_back(cmd_read(0, 'h23));     // IDLE_SLOPE_19
    cmds.push_back(cmd_read(0, 'h22));     // IDLE_SLOPE_18
    read_values(cmds, values);
  endtask

  task automatic cut_round(input int round, input int beats, input bit by_config, input int gap);
    bit [63:0] cmds[$], cutter_cmds[$];
    bit [31:0] words[$], cutter_words[$], results[$], cutter_results[$], opening[$], closing[$], link_words[$];
    bit [31:0] slope19, slope18;
    bit [15:0] ox_id = 16'hC000 + 16'(2 * round);
    OutFrame   answers[$], cut_answer, link_out[$];
    int        first_frame, first_eof, first_serial, errors_at = errors;
    realtime   last_eof;
    real       worst_idle = 0;
    int        found = 0;
    bit        held;
    string     name = $sformatf("cut after %0d beats by a %s SOF%s", beats, by_config ? "configuration" : "data",
                                gap > 0 ? $sformatf(" %0d cycles later", gap) : "");

    read_cut_counters(opening);
    slope19 = {16'd0, 16'(opening[3] + 16'h1111)};
    slope18 = {16'd0, 16'(opening[4] + 16'h2222)};
    cmds.push_back(cmd_write(0, 'h23, slope19));
    cmds.push_back(cmd_read(0, 0));
    cmds.push_back(cmd_write(0, 'h22, slope18));
    results = '{slope19, ID_VALUE, slope18};
    config_words(ox_id, 32'h0000_0C01, cmds, words);

    // CUT
    cfg_waiting = 1;
    mirror_answers = 1;
    first_frame = out_frames.size();
    @(posedge core_clk);
    xbar_queue_cut(words, 0, beats);
    if (gap > 0) begin
      xbar_drain();
      repeat (gap) @(posedge core_clk);
    end
    if (by_config) begin
      cutter_cmds.push_back(cmd_read(0, 0));
      cutter_results.push_back(ID_VALUE);
      config_words(ox_id + 1, 32'h0000_0C02, cutter_cmds, cutter_words);
      xbar_queue(cutter_words, 0);
    end else begin
      far_frame(2, serial++, 2, cutter_words);
      xbar_queue(cutter_words, 2);
    end
    xbar_drain();

    // FOUR LINK FRAMES
    first_eof = link_eof_edges.size();
    first_serial = serial;
    for (int i = 0; i < 4; i++) begin
      far_frame(LINK_VL, serial++, 0, link_words);
      far_queue(link_words);
    end
    far_drain();
    last_eof = link_eof_edges[$];
    while ($realtime - last_eof < 2000 * core_period) begin
      int seen = 0;
      for (int i = first_frame; i < out_frames.size(); i++)
        if (is_link_frame(out_frames[i], first_serial)) seen++;
      if (seen == 4) break;
      @(negedge core_clk);
    end
    repeat (300) @(negedge core_clk);
    mirror_answers = 0;
    cfg_waiting = 0;

    // FRAMES ON FAB_OUT
    for (int i = first_frame; i < out_frames.size(); i++)
      if (out_frames[i].qid == 0) answers.push_back(out_frames[i]);
      else if (is_link_frame(out_frames[i], first_serial)) link_out.push_back(out_frames[i]);
    for (int i = 0; i < 4; i++) begin
      OutFrame frame = null;
      real idle;
      foreach (link_out[j]) if (frame_ox_id(link_out[j]) == 16'(first_serial + i)) frame = link_out[j];
      if (frame == null) begin
        flag($sformatf("%s: link frame %0d not on fab_out %0.0f core cycles after its EOF", name, i + 1,
                       ($realtime - link_eof_edges[first_eof + i]) / core_period));
        continue;
      end
      // cycles in which fab_out sent other beats do not count against the policing latency
      idle = (frame.sof_edge - link_eof_edges[first_eof + i]) / core_period
             - real'(frame.beats_before - link_eof_beats[first_eof + i]);
      found++;
      if (idle > worst_idle) worst_idle = idle;
      if (idle > POLICING_CYCLES)
        flag($sformatf("%s: link frame %0d left fab_out %0.1f idle core cycles after its EOF", name, i + 1, idle));
    end
    held = out_frame != null && out_frame.qid == 0;
    if (held)
      flag($sformatf("%s: answer still open on fab_out after %0d beats", name, out_frame.beats.size()));

    // ANSWERS
    // A request cut before its answer started gets no answer, and one cut later gets its answer
    // ended at once, so both are taken.
    cut_answer = null;
    if (answers.size() > (by_config ? 2 : 1)) flag($sformatf("%s: %0d answers on fab_out", name, answers.size()));
    else if (by_config && answers.size() == 0) flag($sformatf("%s: the cutting request got no answer", name));
    else begin
      if (answers.size() == (by_config ? 2 : 1)) begin
        cut_answer = answers[0];
        check_answer(cut_answer, words, cmds, results, beats, name);
      end
      if (by_config) check_answer(answers[$], cutter_words, cutter_cmds, cutter_results, 5, {name, ", cutting request"});
    end

    // COUNTS AND WRITES
    // CFG_FRAMES counts the request that read the first values between the two reads.
    read_cut_counters(closing);
    if (closing[1] - opening[1] != 1) flag($sformatf("%s: FAB_IN_CUT rose by %0d", name, closing[1] - opening[1]));
    if (closing[2] - opening[2] != 1 + by_config)
      flag($sformatf("%s: CFG_FRAMES rose by %0d, %0d expected", name, closing[2] - opening[2], 1 + by_config));
    if (closing[0] - opening[0] != !by_config)
      flag($sformatf("%s: FAB_IN_FRAMES rose by %0d, %0d expected", name, closing[0] - opening[0], !by_config));
    if (closing[4] != opening[4]) flag($sformatf("%s: IDLE_SLOPE_18 written by a command that never arrived", name));
    // A write that arrived with no answer given may have run or not.
    if (beats < 5 && closing[3] != opening[3])
      flag($sformatf("%s: IDLE_SLOPE_19 written by a command that never arrived", name));
    else if (beats >= 5 && cut_answer != null && closing[3] != slope19)
      flag($sformatf("%s: IDLE_SLOPE_19 reads %h after its write was answered", name, closing[3]));
    note($sformatf("%s: %s, %s, %s", name,
                   cut_answer != null ? "answer ended" : held ? "answer held open" : "no answer",
                   found == 4 ? $sformatf("link frames within %0.1f idle cycles", worst_idle)
                              : $sformatf("%0d of 4 link frames on fab_out", found),
                   errors == errors_at ? "pass" : "FAIL"));
  endtask

  task automatic run_cut_request();
    int round = 0;
    watchdog_us = 600.0;
    start_watchdog();
    write_entry(1, LINK_VL, vl_param(PASSED_QID, 534, 4095, 4095), "POL_PARAM");
    for (int gap = 0; gap <= 16; gap += 16)
      for (int beats = 1; beats <= 6; beats++)
        for (int by_config = 0; by_config < 2; by_config++)
          cut_round(round++, beats, by_config, gap);
  endtask

  // =========================================================================
  // POL_STATE WRITE AGAINST DECISIONS
  // =========================================================================
  localparam int ROUND_FRAMES = 12;
  localparam int FRAME_TOKENS = 6 * 1024;    // a minimum frame, in 1/1024 word

  int state_splits[ROUND_FRAMES + 1];

  task automatic state_round(int round);
    bit [63:0] cmds[$], answers[$], old_entry, new_entry, final_entry;
    bit [31:0] values[$], words[$];
    bit [23:0] tokens_old, tokens_new, tick_new;
    bit [15:0] drops_old, drops_new;
    bit        passed[ROUND_FRAMES];
    bit [23:0] last_arrival = 0;
    int        first_frame, first_serial, delay, count = 0, split = -1, order = -1;
    int        passes_before, drops_before;
    string     pattern = "";

    tokens_old = 24'(rand32() % (100 * 1024 + 1));           // 0 to 100 words
    drops_old = 16'(rand32() % 101);
    tokens_new = 24'(200 * 1024 + rand32() % (100 * 1024 + 1));
    drops_new = 16'(200 + rand32() % 101);
    tick_new = 24'(rand32());
    delay = rand32() % 241;
    old_entry = {drops_old, 24'd0, tokens_old};
    new_entry = {drops_new, tick_new, tokens_new};

    // OLD STATE AND COUNTS
    cmds.push_back(cmd_write(2, 2 * POLICED_VL, old_entry[31:0]));
    cmds.push_back(cmd_write(2, 2 * POLICED_VL + 1, old_entry[63:32]));
    cmds.push_back(cmd_read(0, 'h44));       // POL_PASSES
    cmds.push_back(cmd_read(0, 'h45));       // POL_DROPS
    cfg_exchange(cmds, answers);
    foreach (answers[i]) if (answers[i][62]) flag($sformatf("round %0d: setup command %0d answered with error", round, i));
    passes_before = answers[2][31:0];
    drops_before = answers[3][31:0];

    // FRAMES AND THE WRITE
    first_frame = out_frames.size();
    first_serial = serial;
    @(posedge core_clk);
    fork
      begin
        for (int i = 0; i < ROUND_FRAMES; i++) begin
          far_frame(POLICED_VL, serial++, 0, words);
          far_queue(words);
        end
        far_drain();
      end
      begin
        bit [63:0] writes[$], written[$];
        repeat (delay) @(posedge core_clk);
        writes.push_back(cmd_write(2, 2 * POLICED_VL, new_entry[31:0]));
        writes.push_back(cmd_write(2, 2 * POLICED_VL + 1, new_entry[63:32]));
        cfg_exchange(writes, written);
        foreach (written[i])
          if (written[i][62] || written[i][31:0] != writes[i][31:0])
            flag($sformatf("round %0d: POL_STATE write %0d answered %h", round, i, written[i]));
      end
    join
    #(2000.0);

    cmds.delete();
    cmds.push_back(cmd_read(2, 2 * POLICED_VL));
    cmds.push_back(cmd_read(2, 2 * POLICED_VL + 1));
    cmds.push_back(cmd_read(0, 'h44));
    cmds.push_back(cmd_read(0, 'h45));
    read_values(cmds, values);
    final_entry = {values[1], values[0]};

    // PASSES SEEN
    foreach (passed[i]) passed[i] = 0;
    for (int i = first_frame; i < out_frames.size(); i++)
      if (out_frames[i].qid == PASSED_QID) begin
        int index = int'(frame_ox_id(out_frames[i])) - first_serial;
        if (index < 0 || index >= ROUND_FRAMES || index <= order) begin
          flag($sformatf("round %0d: frame %0d on fab_out out of place", round, frame_ox_id(out_frames[i])));
          continue;
        end
        order = index;
        passed[index] = 1;
        count++;
        if (index == ROUND_FRAMES - 1) last_arrival = out_frames[i].beats[0][47:24];
      end
    foreach (passed[i]) pattern = {pattern, passed[i] ? "P" : "d"};
    if (values[2] - passes_before != count || values[3] - drops_before != ROUND_FRAMES - count)
      flag($sformatf("round %0d: POL_PASSES rose by %0d and POL_DROPS by %0d with %0d of %0d frames on fab_out", round,
                     values[2] - passes_before, values[3] - drops_before, count, ROUND_FRAMES));

    // ONE SPLIT POINT
    // The frames before the split are decided on the old state and the rest on the written one.
    for (int s = 0; s <= ROUND_FRAMES && split < 0; s++) begin
      bit [23:0] tokens = tokens_old;
      bit [15:0] drops = drops_old;
      bit [23:0] tick = 0;
      bit        fits = 1;
      for (int i = 0; i < ROUND_FRAMES; i++) begin
        bit pass;
        if (i == s) begin
          tokens = tokens_new;
          drops = drops_new;
          tick = tick_new;
        end
        pass = tokens >= FRAME_TOKENS;
        if (pass) tokens -= FRAME_TOKENS;
        else drops++;
        if (pass != passed[i]) fits = 0;
        if (i >= s) tick = last_arrival;
      end
      if (s == ROUND_FRAMES) begin
        tokens = tokens_new;
        drops = drops_new;
        tick = tick_new;
      end
      if (fits && final_entry == {drops, tick, tokens}) split = s;
    end
    if (split < 0)
      flag($sformatf("round %0d: no split point fits passes %s and POL_STATE %h (old TOKENS %0d DROPS %0d, written %h)",
                     round, pattern, final_entry, tokens_old, drops_old, new_entry));
    else state_splits[split]++;
    note($sformatf("round %0d: write posted %0d cycles in, passes %s, %s", round, delay, pattern,
                   split < 0 ? "no split" : $sformatf("%0d frames on the old state", split)));
  endtask

  task automatic run_state_write();
    string counts = "";
    watchdog_us = 600.0;
    start_watchdog();
    write_entry(1, POLICED_VL, vl_param(PASSED_QID, 1023, 0, 4095), "POL_PARAM");
    for (int round = 0; round < 30; round++) state_round(round);
    foreach (state_splits[s]) counts = {counts, $sformatf(" %0d", state_splits[s])};
    note($sformatf("rounds by frames on the old state, 0 to %0d:%s", ROUND_FRAMES, counts));
  endtask

  // =========================================================================
  // TRANSMIT RECORD AGAINST A LINK RESET
  // =========================================================================
  function automatic void xbar_queue_sync(bit [31:0] words[$], int qid);
    int prefix_at = xbar_data.size();
    xbar_queue(words, qid);
    xbar_data[prefix_at][21] = 1;
  endfunction

  task automatic record_point(int offset);
    bit [31:0] words[$];
    bit [15:0] ox_id = 16'(serial++);
    int        ups, first_sent, records = 0, sofs = 0;
    TxFrame    sent = null;
    realtime   start;
    string     name = $sformatf("CTRL link reset posted %0d cycles %s the sync frame", offset < 0 ? -offset : offset,
                                offset < 0 ? "before" : "after");

    words.push_back({8'h00, 24'h0100F0});
    words.push_back({8'h00, 24'h010203});
    words.push_back({8'hE8, 24'h290000});
    words.push_back({8'h01, 8'h00, ox_id});
    words.push_back({ox_id, 16'hFFFF});
    words.push_back(32'd0);
    for (int i = 0; i < 4; i++) words.push_back(i < 2 ? 32'd0 : rand32());

    wait_link();
    #(500.0);
    ups = link_ups;
    first_sent = tx_frames.size();
    @(posedge core_clk);
    fork
      begin
        if (offset < 0) repeat (-offset) @(posedge core_clk);
        xbar_queue_sync(words, SYNC_QID);
      end
      begin
        if (offset > 0) repeat (offset) @(posedge core_clk);
        reg_write(0, 1, 1, "CTRL");
      end
    join

    start = $realtime;
    while (link_ups == ups && $realtime - start < 20000.0) @(negedge tx_clk);
    if (link_ups == ups) flag($sformatf("%s: no link reset seen by the far end", name));
    wait_link();
    #(3000.0);

    // RECORDS AGAINST SOFS
    // The sync frame is the only frame sent here. One cut with EOFa before its OX_ID word is
    // still taken as this frame.
    for (int i = first_sent; i < tx_frames.size(); i++)
      if (tx_frames[i].words.size() <= 4 || tx_frames[i].words[4][31:16] == ox_id) begin
        sofs++;
        if (sent == null) sent = tx_frames[i];
      end
    foreach (record_ids[i])
      if (record_ids[i] == ox_id) begin
        records++;
        if (sent == null)
          flag($sformatf("%s: transmit record for OX_ID %h at %0.3f ns with no SOF of that frame on tx_data", name, ox_id,
                         record_edges[i]));
        else if (sent.words.size() > 7 && record_times[i] != {sent.words[6], sent.words[7]})
          flag($sformatf("%s: transmit record time %h, the frame carries %h%h", name, record_times[i], sent.words[6],
                         sent.words[7]));
      end
    if (records > 1) flag($sformatf("%s: %0d transmit records for OX_ID %h", name, records, ox_id));
    if (sofs > 0 && records == 0) flag($sformatf("%s: sync frame %h sent with no transmit record", name, ox_id));
    note($sformatf("%s: %0d records, %0d SOFs%s", name, records, sofs,
                   sent != null && sent.words.size() < 11 ? $sformatf(", cut after %0d words", sent.words.size()) : ""));
  endtask

  task automatic run_tx_record();
    bit [31:0] words[$];
    watchdog_us = 900.0;
    start_watchdog();

    // The first frame after power-on took about 1 us from the crossbar to tx_data, against under
    // 0.5 us later on, so one data frame goes ahead of the sweep to keep every point alike.
    far_frame(2, serial++, 2, words);
    xbar_queue(words, SYNC_QID);
    #(3000.0);

    for (int offset = 60; offset >= -96; offset -= 4) record_point(offset);
  endtask

  // =========================================================================
  // CASES
  // =========================================================================
  initial begin
    void'($value$plusargs("case=%s", case_name));
    start_clocks();
    $display("fc_port_core_faults_tb: case %s, seed %0d, core %0.3f ns", case_name, seed, core_period);
    power_on();
    wait_link();
    case (case_name)
      "cut_request": run_cut_request();
      "state_write": run_state_write();
      "tx_record":   run_tx_record();
      default:       flag($sformatf("unknown case '%s'", case_name));
    endcase
    finish_case();
  end

endmodule
