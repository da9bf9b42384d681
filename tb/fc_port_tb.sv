`timescale 1ns/1ps

module fc_port_tb;
  import fc_port_model_pkg::*;

  // PORTS
  logic        core_clk = 0;
  logic        rx_clk = 0;
  logic        tx_clk = 0;
  logic        time_clk = 0;
  logic        scan_clk = 0;
  logic        por_n = 0;
  logic        port_en = 1;
  logic [31:0] rx_data = IDLE_WORD;
  logic [3:0]  rx_k = K_ORDERED;
  logic        rx_cv = 0;
  logic        rx_los = 0;
  wire  [31:0] tx_data;
  wire  [3:0]  tx_k;
  logic [63:0] fab_in_data = 0;
  logic [7:0]  fab_in_be = 0;
  logic        fab_in_sof = 0;
  logic        fab_in_eof = 0;
  logic [4:0]  fab_in_qid = 0;
  logic        fab_in_valid = 0;
  wire         fab_in_credit;
  wire         fab_ready;
  wire  [63:0] fab_out_data;
  wire  [7:0]  fab_out_be;
  wire         fab_out_sof;
  wire         fab_out_eof;
  wire  [4:0]  fab_out_qid;
  wire         fab_out_valid;
  logic        fab_out_credit = 0;
  logic        sync_corr_valid = 0;
  logic [31:0] sync_corr = 0;
  logic        sync_cycle_start = 0;
  wire         sync_rec_valid;
  wire         sync_rec_tx;
  wire  [63:0] sync_rec_time;
  wire  [15:0] sync_rec_id;
  logic        test_mode = 0;
  logic        scan_en = 0;
  logic [7:0]  scan_in = 0;
  wire  [7:0]  scan_out;

  fc_port dut (
    .core_clk         (core_clk),
    .rx_clk           (rx_clk),
    .tx_clk           (tx_clk),
    .time_clk         (time_clk),
    .por_n            (por_n),
    .port_en          (port_en),
    .rx_data          (rx_data),
    .rx_k             (rx_k),
    .rx_cv            (rx_cv),
    .rx_los           (rx_los),
    .tx_data          (tx_data),
    .tx_k             (tx_k),
    .fab_in_data      (fab_in_data),
    .fab_in_be        (fab_in_be),
    .fab_in_sof       (fab_in_sof),
    .fab_in_eof       (fab_in_eof),
    .fab_in_qid       (fab_in_qid),
    .fab_in_valid     (fab_in_valid),
    .fab_in_credit    (fab_in_credit),
    .fab_ready        (fab_ready),
    .fab_out_data     (fab_out_data),
    .fab_out_be       (fab_out_be),
    .fab_out_sof      (fab_out_sof),
    .fab_out_eof      (fab_out_eof),
    .fab_out_qid      (fab_out_qid),
    .fab_out_valid    (fab_out_valid),
    .fab_out_credit   (fab_out_credit),
    .sync_corr_valid  (sync_corr_valid),
    .sync_corr        (sync_corr),
    .sync_cycle_start (sync_cycle_start),
    .sync_rec_valid   (sync_rec_valid),
    .sync_rec_tx      (sync_rec_tx),
    .sync_rec_time    (sync_rec_time),
    .sync_rec_id      (sync_rec_id),
    .scan_clk         (scan_clk),
    .test_mode        (test_mode),
    .scan_en          (scan_en),
    .scan_in          (scan_in),
    .scan_out         (scan_out)
  );

  // RUN SETTINGS
  string       test_name = "workload";
  int unsigned seed = 1;
  real         core_period = 7.843;
  real         rx_period = 9.410;
  real         tx_period = 9.410;
  real         time_period = 10.0;
  real         core_high, rx_high, tx_high;
  longint      time_phase_ps = 0;
  real         watchdog_us = 300.0;
  bit          verbose = 0;

  // RANDOM
  int unsigned rng = 32'h1234_5678;

  function automatic int unsigned rand32();
    rng ^= rng << 13;
    rng ^= rng >> 17;
    rng ^= rng << 5;
    return rng;
  endfunction

  function automatic int rand_range(int low, int high);
    return low + int'(rand32() % (high - low + 1));
  endfunction

  // VERDICT
  int errors = 0;

  function automatic void fail(string text);
    errors++;
    if (errors <= 25) $display("BENCH FAIL at %0.3f ns: %s", $realtime, text);
    if (errors == 25) begin
      $display("BENCH FAIL: too many errors, run stopped");
      $finish;
    end
  endfunction

  // a check that repeats every word reports its first failure only
  int repeats[string];

  function automatic void fail_once(string key, string text);
    if (!repeats.exists(key)) begin
      repeats[key] = 0;
      fail(text);
    end
    repeats[key]++;
  endfunction

  function automatic void note(string text);
    $display("[%0.3f ns] %s", $realtime, text);
  endfunction

  // TIME HELPERS
  function automatic longint to_ps(realtime t);
    return longint'(t * 1000.0 + 0.5);
  endfunction

  // bench tick: number of time_clk rising edges up to and including t
  function automatic longint tick_at(realtime t);
    longint ps = to_ps(t) - time_phase_ps;
    if (ps < 0) return 0;
    return ps / 10000 + 1;
  endfunction

  function automatic realtime tick_edge(longint n);
    return (time_phase_ps + (n - 1) * 10000) / 1000.0;
  endfunction

  function automatic real core_cycles(realtime span);
    return span / core_period;
  endfunction

  // CLOCKS
  task automatic run_clock(ref logic clk, input real period, input real high, input real phase);
    #(phase);
    forever begin
      clk = 1;
      #(high);
      clk = 0;
      #(period - high);
    end
  endtask

  // The recovered clock stops with the PCS for some rx stops.
  bit rx_clock_stopped = 0;
  bit rx_word_held = 0;             // the far end leaves rx_data to a test

  task automatic run_rx_clock(input real phase);
    #(phase);
    forever begin
      if (rx_clock_stopped) wait (!rx_clock_stopped);
      rx_clk = 1;
      #(rx_high);
      rx_clk = 0;
      #(rx_period - rx_high);
    end
  endtask

  function automatic real half_of(real period);
    return $floor(period * 500.0 + 0.5) / 1000.0;
  endfunction

  // core cycle count, for credit return timing
  longint core_cycle = 0;
  always @(posedge core_clk) core_cycle <= core_cycle + 1;

  // STOP BOOKKEEPING
  int          stop_kind = 0;       // stop in progress: 0 none, 1 rx, 2 tx, 3 core
  int          eofa_at_stop[4];     // frames ended with EOFa, by the stop in progress
  int          rx_frames_lost = 0;  // optional frames resolved as not delivered
  int          tx_frames_lost = 0;
  int          fab_cut_at_stop = 0; // partial frames the crossbar dropped at a fab_ready fall

  // ARMING
  // Outputs are judged only once reset has acted on them.
  bit armed = 0;
  bit allow_eofa = 0;
  bit reset_activity = 0;           // a reset of some domain was applied in this run

  // =========================================================================
  // FAR END OF THE LINK
  // =========================================================================
  localparam int FAR_DOWN       = 0;
  localparam int FAR_UP         = 1;
  localparam int FAR_ANSWER     = 2;
  localparam int FAR_START      = 3;
  localparam int FAR_START_IDLE = 4;

  int          far_state = FAR_DOWN;
  fc_frame     rx_pending[$];
  fc_frame     rx_wire_frame = null;
  bit [31:0]   wire_data[$];
  bit [3:0]    wire_k[$];
  bit          wire_cv[$];
  int          wire_index = 0;
  bit          rx_in_frame = 0;
  bit          chain_next = 0;
  int          far_credit = 0;      // frames the far end may still send
  int          far_owed = 0;        // R_RDYs owed to the port
  bit          far_hold_rrdy = 0;
  int          far_rrdy_allow = 0;  // R_RDYs let through while they are held
  bit          far_pause = 0;
  int          gap_words = 100;
  int          gap_idles = 100;
  int          far_idles_after = 0;
  int          link_ups = 0;
  realtime     link_up_time = 0;
  longint      rx_word_count = 0;
  bit          rx_forbid = 0;       // frames sent now must never be delivered
  int          noise_words = 0;     // data words to place between frames
  int          far_rrdy_sent = 0;
  int          far_false_lrr = 0;   // words like LRR but for their last byte, sent before the answer
  int          far_lrr_sent = 0;    // LRRs of the current answer
  bit          rrdy_prompt_on = 0;  // R_RDY of every frame released at its EOF
  realtime     rrdy_prompt_eofs[$];
  int          rrdy_prompt_base = 0;
  bit [31:0]   port_last_word = 0;
  int          lrr_from_port = 0;

  // the port's transmit side as the far end sees it
  int          seen_lr = 0;
  int          seen_lrr = 0;
  int          seen_idle = 0;
  bit          port_quiet = 1;      // link reset running: no frame and no R_RDY allowed
  int          port_credit = 0;
  int          bb_credit_setting = BB_CREDIT;
  int          rrdy_from_port = 0;
  int          frames_to_port = 0;
  bit          tx_in_frame = 0;
  bit [31:0]   tx_words[$];
  int          tx_sof_code = 0;
  realtime     tx_sof_launch = 0;
  int          tx_gap_words = 100;
  int          tx_gap_idles = 100;
  int          tx_aborts_seen = 0;
  int          tx_frames_seen = 0;
  int          tx_rrdy_seen = 0;
  int          tx_sofs_since_up = 0;     // the transmit counters restart with every link reset
  int          tx_aborts_since_up = 0;
  int          tx_rrdy_since_up = 0;
  bit          tx_gap_from_eof = 0;
  int          rrdy_prompt_checked = 0;
  real         rrdy_lag_least = 1.0e9;
  real         rrdy_lag_most = 0.0;

  // Released R_RDYs lead every gap. The first Idle of a gap must follow the R_RDY of every
  // frame whose EOF went in RRDY_LAG_NS before it. The time covers the release path (120 to
  // 150 ns) and one more minimum frame, for a release that lands just after an Idle.
  localparam real RRDY_LAG_NS = 400.0;

  function automatic void rrdy_prompt_check(realtime launch);
    int due = rrdy_prompt_base;
    if (!rrdy_prompt_on || far_state != FAR_UP) return;
    foreach (rrdy_prompt_eofs[i]) if (rrdy_prompt_eofs[i] + RRDY_LAG_NS <= launch) due++;
    rrdy_prompt_checked++;
    if (rrdy_from_port < due)
      fail($sformatf("first Idle of a gap sent after %0d R_RDYs, %0d were released", rrdy_from_port, due));
  endfunction

  function automatic void rrdy_prompt_lag(realtime launch);
    int index = rrdy_from_port - rrdy_prompt_base - 1;
    real lag;
    if (!rrdy_prompt_on || index < 0 || index >= rrdy_prompt_eofs.size()) return;
    lag = launch - rrdy_prompt_eofs[index];
    if (lag < rrdy_lag_least) rrdy_lag_least = lag;
    if (lag > rrdy_lag_most) rrdy_lag_most = lag;
  endfunction

  // rx frame bookkeeping
  int          rx_fault_counts[8];
  int          rx_sent_good = 0;

  function automatic void build_wire(fc_frame f);
    int count = f.words.size();
    bit [31:0] crc;
    wire_data.delete();
    wire_k.delete();
    wire_cv.delete();
    wire_data.push_back(sof_word(f.sof_code));
    wire_k.push_back(K_ORDERED);
    wire_cv.push_back(0);
    for (int i = 0; i < count; i++) begin
      if (f.fault == FAULT_KWORD && i == f.fault_word) begin
        wire_data.push_back(IDLE_WORD);
        wire_k.push_back(K_ORDERED);
        wire_cv.push_back(0);
      end
      wire_data.push_back(f.words[i]);
      wire_k.push_back(4'b0000);
      wire_cv.push_back(f.fault == FAULT_CV && i == f.fault_word);
    end
    crc = crc_word(f.words, count);
    if (f.fault == FAULT_CRC) crc ^= 32'h0000_0100;
    wire_data.push_back(crc);
    wire_k.push_back(4'b0000);
    wire_cv.push_back(0);
    if (f.fault != FAULT_NO_EOF) begin
      wire_data.push_back(eof_word(f.fault == FAULT_EOFA ? 2 : f.eof_code, f.eof_alternate));
      wire_k.push_back(K_ORDERED);
      wire_cv.push_back(0);
    end
  endfunction

  function automatic bit far_may_start(fc_frame f);
    if (far_state != FAR_UP || far_pause) return 0;
    if (far_credit <= 0 && !f.ignore_credit) return 0;
    if (gap_words < 6 + f.extra_gap || gap_idles < 2) return 0;
    if (f.start_tick >= 0 && tick_at($realtime + rx_period - rx_high) < f.start_tick) return 0;
    return 1;
  endfunction

  always @(negedge rx_clk) if (!rx_word_held) begin
    bit [31:0] word;
    bit [3:0] k;
    bit cv;
    word = IDLE_WORD;
    k = K_ORDERED;
    cv = 0;
    rx_word_count++;
    if (rx_in_frame) begin
      word = wire_data[wire_index];
      k = wire_k[wire_index];
      cv = wire_cv[wire_index];
      wire_index++;
      if (wire_index == wire_data.size()) begin
        rx_in_frame = 0;
        rx_wire_frame.eof_time = $realtime;
        if (rrdy_prompt_on) rrdy_prompt_eofs.push_back($realtime);
        gap_words = 0;
        gap_idles = 0;
        if (rx_wire_frame.fault == FAULT_NO_EOF) begin
          chain_next = 1;
          gap_words = 6;
          gap_idles = 2;
        end
      end
    end else if (far_state == FAR_START) begin
      word = LR_WORD;
      gap_words = 0;
      gap_idles = 0;
    end else if (far_state == FAR_ANSWER) begin
      word = LRR_WORD;
      if (far_false_lrr > 0) begin
        word = 32'hBC35BF00;
        far_false_lrr--;
      end else begin
        far_lrr_sent++;
      end
      gap_words = 0;
      gap_idles = 0;
    end else begin
      fc_frame next;
      next = (rx_pending.size() > 0) ? rx_pending[0] : null;
      if (next != null && (far_may_start(next) || (chain_next && far_state == FAR_UP))) begin
        void'(rx_pending.pop_front());
        rx_wire_frame = next;
        build_wire(next);
        word = wire_data[0];
        k = wire_k[0];
        wire_index = 1;
        rx_in_frame = 1;
        chain_next = 0;
        if (!next.ignore_credit) far_credit--;
        frames_to_port++;
        next.sof_time = $realtime + rx_period - rx_high;
        if (verbose) note($sformatf("far end: SOF of frame %0d, %0d words after the last gap start", next.serial, gap_words));
        next.sof_tick = tick_at(next.sof_time);
        rx_frame_started(next);
      end else if (far_state == FAR_UP && far_owed > 0 && (!far_hold_rrdy || far_rrdy_allow > 0)
                   && (gap_words < 4 || next == null || far_pause || far_credit <= 0)) begin
        word = RRDY_WORD;
        if (far_hold_rrdy) far_rrdy_allow--;
        far_rrdy_sent++;
        far_owed--;
        port_credit++;
        gap_words++;
      end else if (far_state == FAR_UP && noise_words > 0 && gap_words >= 2 && !chain_next) begin
        word = rand32();
        k = 4'b0000;
        cv = rand32() % 2;
        noise_words--;
        gap_words = 0;
        gap_idles = 0;
      end else begin
        chain_next = 0;
        gap_words++;
        gap_idles++;
        if (far_state == FAR_UP || far_state == FAR_START_IDLE) far_idles_after++;
      end
    end
    rx_data = word;
    rx_k = k;
    rx_cv = cv;
  end

  function automatic void enter_link_reset(int state);
    far_state = state;
    far_lrr_sent = 0;
    far_owed = 0;
    far_idles_after = 0;
  endfunction

  function automatic void enter_link_up();
    if (far_state == FAR_ANSWER) begin
      gap_words = 3;
      gap_idles = 0;
    end
    far_state = FAR_UP;
    far_credit = BB_CREDIT;
    far_owed = 0;
    port_credit = bb_credit_setting;
    rrdy_from_port = 0;
    frames_to_port = 0;
    link_ups++;
    link_up_time = $realtime;
    tx_sofs_since_up = 0;
    tx_aborts_since_up = 0;
    tx_rrdy_since_up = 0;
    if (verbose) note($sformatf("far end: link up %0d", link_ups));
  endfunction

  // transmit monitor
  always @(negedge tx_clk) begin
    bit [31:0] word;
    bit [3:0] k;
    realtime launch;
    word = tx_data;
    k = tx_k;
    launch = $realtime - tx_high;
    if (armed) begin
      if ($isunknown({word, k})) begin
        fail("tx_data or tx_k unknown");
      end else if (tx_in_frame) begin
        if (k == 4'b0000) begin
          tx_words.push_back(word);
        end else if (k == K_ORDERED && eof_code_of(word) >= 0) begin
          if (word[23:16] != 8'h95) fail($sformatf("EOF %h sent with byte 1 other than 95", word));
          tx_in_frame = 0;
          tx_gap_words = 0;
          tx_gap_idles = 0;
          tx_gap_from_eof = 1;
          tx_frame_done(eof_code_of(word), launch);
        end else begin
          fail($sformatf("K word %h (k %b) inside a transmitted frame", word, k));
          tx_in_frame = 0;
        end
      end else if (k == K_ORDERED && word == IDLE_WORD) begin
        if (tx_gap_from_eof) rrdy_prompt_check(launch);
        tx_gap_from_eof = 0;
        tx_gap_words++;
        tx_gap_idles++;
      end else if (k == K_ORDERED && word == RRDY_WORD) begin
        if (port_quiet) fail("R_RDY sent during a link reset");
        tx_gap_words++;
        tx_rrdy_seen++;
        tx_rrdy_since_up++;
        if (far_state == FAR_UP) begin
          rrdy_from_port++;
          far_credit++;
          rrdy_prompt_lag(launch);
          if (rrdy_from_port > frames_to_port)
            fail($sformatf("%0d R_RDYs returned for %0d frames received", rrdy_from_port, frames_to_port));
        end
      end else if (k == K_ORDERED && (word == LR_WORD || word == LRR_WORD)) begin
        if (verbose && !port_quiet) note($sformatf("port sends %s", word == LR_WORD ? "LR" : "LRR"));
        port_quiet = 1;
        tx_gap_words = 0;
        tx_gap_idles = 0;
        tx_gap_from_eof = 0;
      end else if (k == K_ORDERED && sof_code_of(word) >= 0) begin
        if (port_quiet) fail("SOF sent during a link reset");
        else begin
          if (tx_gap_words < 6 || tx_gap_idles < 2)
            fail($sformatf("gap of %0d words with %0d Idles before a SOF", tx_gap_words, tx_gap_idles));
          if (port_credit <= 0) fail("frame sent without link credit");
        end
        port_credit--;
        tx_sofs_since_up++;
        tx_in_frame = 1;
        tx_words.delete();
        tx_sof_code = sof_code_of(word);
        tx_sof_launch = launch;
        tx_frame_started(launch);
      end else begin
        fail_once("outside", $sformatf("word %h (k %b) outside a frame is no ordered set the port sends", word, k));
      end

      // link reset protocol
      if (port_last_word == LR_WORD && word == IDLE_WORD && k == K_ORDERED && far_state == FAR_ANSWER && far_lrr_sent < 3)
        fail($sformatf("port left LR for Idle after %0d LRRs", far_lrr_sent));
      if (k == K_ORDERED && word == LRR_WORD) lrr_from_port++;
      port_last_word = (k == K_ORDERED) ? word : 0;
      if (k == K_ORDERED) begin
        seen_lr = (word == LR_WORD) ? seen_lr + 1 : 0;
        seen_lrr = (word == LRR_WORD) ? seen_lrr + 1 : 0;
        seen_idle = (word == IDLE_WORD) ? seen_idle + 1 : 0;
      end else begin
        seen_lr = 0;
        seen_lrr = 0;
        seen_idle = 0;
      end
      if (word != LR_WORD && word != LRR_WORD && far_idles_after >= 3
          && (far_state == FAR_UP || far_state == FAR_START_IDLE))
        port_quiet = 0;
      case (far_state)
        FAR_DOWN, FAR_UP: if (seen_lr >= 3) enter_link_reset(FAR_ANSWER);
        FAR_ANSWER:       if (seen_idle >= 3) enter_link_up();
        FAR_START:        if (seen_lrr >= 3) begin
                            far_state = FAR_START_IDLE;
                            far_idles_after = 0;
                          end
        FAR_START_IDLE:   if (seen_idle >= 3) enter_link_up();
        default: ;
      endcase
    end
  end

  // OUTPUT TIMING
  // Every output is registered inside the block, so between two rising edges of its clock it
  // must hold. Each is read shortly after both edges and the two readings are compared.
  logic [35:0]  tx_at_rise;
  logic [81:0]  core_at_rise;
  logic [81:0]  time_at_rise;

  always @(posedge tx_clk) begin
    #(0.1);
    tx_at_rise = {tx_data, tx_k};
  end

  always @(negedge tx_clk) begin
    #(0.1);
    if (armed && {tx_data, tx_k} !== tx_at_rise) fail_once("tx timing", "tx_data or tx_k changed away from a rising tx_clk edge");
  end

  always @(posedge core_clk) begin
    #(0.1);
    core_at_rise = {fab_out_data, fab_out_be, fab_out_sof, fab_out_eof, fab_out_qid, fab_out_valid, fab_in_credit, fab_ready};
  end

  always @(negedge core_clk) begin
    #(0.1);
    // A core reset may clear the idle outputs at once, so they are judged while fab_ready is high.
    if (armed && fab_ready === 1'b1 && core_at_rise[0] === 1'b1
        && {fab_out_data, fab_out_be, fab_out_sof, fab_out_eof, fab_out_qid, fab_out_valid, fab_in_credit, fab_ready}
           !== core_at_rise)
      fail_once("core timing", $sformatf("a fab_* output changed away from a rising core_clk edge (%h, was %h)",
                                         {fab_out_data, fab_out_be, fab_out_sof, fab_out_eof, fab_out_qid, fab_out_valid,
                                          fab_in_credit, fab_ready}, core_at_rise));
  end

  always @(posedge time_clk) begin
    #(0.1);
    time_at_rise = {sync_rec_valid, sync_rec_tx, sync_rec_time, sync_rec_id};
  end

  always @(negedge time_clk) begin
    #(0.1);
    if (armed && {sync_rec_valid, sync_rec_tx, sync_rec_time, sync_rec_id} !== time_at_rise)
      fail_once("time timing", "a sync_rec_* output changed away from a rising time_clk edge");
  end

  // UNKNOWN OUTPUTS
  // From the end of the power-on reset on, no control output may be unknown at any edge, and
  // nothing that a valid qualifies while the valid is high. This matters in the four-state simulator.
  always @(negedge core_clk) begin
    if (armed && $isunknown({fab_ready, fab_in_credit, fab_out_valid, fab_out_sof, fab_out_eof}))
      fail_once("core unknown", $sformatf("fab_* control output unknown (ready %b, in_credit %b, valid %b, sof %b, eof %b)",
                                          fab_ready, fab_in_credit, fab_out_valid, fab_out_sof, fab_out_eof));
    // only the bytes that fab_out_be marks carry data, and qid only with the prefix
    if (armed && fab_out_valid === 1'b1) begin
      if ($isunknown(fab_out_be) || (fab_out_sof === 1'b1 && $isunknown(fab_out_qid)))
        fail_once("core data unknown", "fab_out_be or fab_out_qid unknown in a valid beat");
      else
        for (int i = 0; i < 8; i++)
          if (fab_out_be[i] && $isunknown(fab_out_data[8 * i +: 8]))
            fail_once("core data unknown", $sformatf("fab_out_data byte %0d unknown in a valid beat", 7 - i));
    end
  end

  always @(negedge tx_clk) begin
    if (armed && $isunknown(tx_k)) fail_once("tx_k unknown", $sformatf("tx_k unknown (%b)", tx_k));
  end

  always @(negedge time_clk) begin
    if (armed && $isunknown(sync_rec_valid)) fail_once("record unknown", "sync_rec_valid unknown");
    if (armed && sync_rec_valid === 1'b1 && $isunknown({sync_rec_tx, sync_rec_time, sync_rec_id}))
      fail_once("record data unknown", "sync_rec_tx, sync_rec_time or sync_rec_id unknown in a record");
  end

  // =========================================================================
  // CROSSBAR
  // =========================================================================
  fc_frame     xbar_pending[$];
  fc_frame     xbar_frame = null;
  bit [63:0]   beat_data[$];
  bit [7:0]    beat_be[$];
  bit          beat_sof[$];
  bit          beat_eof[$];
  int          beat_index = 0;
  int          xbar_credit = 0;
  int          in_outstanding = 0;
  bit          ready_seen = 0;
  int          xbar_idle_pct = 0;
  bit          xbar_garbage = 0;
  int          ready_rises = 0;
  realtime     ready_rise_time = 0;
  realtime     ready_fall_time = 0;
  bit          first_beat_after_ready = 0;

  // fab_in burst measurement
  bit          in_burst_on = 0;
  longint      in_burst_beats = 0;
  longint      in_burst_first = -1;
  longint      in_burst_last = -1;

  // port to crossbar
  int          out_credit = 0;
  longint      out_return_due[$];
  bit          out_withhold = 0;
  int          out_withheld = 0;
  int          out_delay_max = 3;
  bit          out_open = 0;
  bit [63:0]   out_beats[$];
  bit [7:0]    out_last_be = 0;
  int          out_qid = 0;
  realtime     out_sof_time = 0;
  realtime     out_release_time = 0;
  bit          out_burst_on = 0;
  longint      out_burst_beats = 0;
  longint      out_burst_first = -1;
  longint      out_burst_last = -1;
  int          out_frames = 0;

  function automatic void build_beats(fc_frame f);
    int count = f.words.size();
    int total;
    beat_data.delete();
    beat_be.delete();
    beat_sof.delete();
    beat_eof.delete();
    beat_data.push_back(f.status(f.prefix_tick));
    beat_be.push_back(8'hFF);
    beat_sof.push_back(1);
    beat_eof.push_back(0);
    for (int i = 0; i < count; i += 2) begin
      bit [31:0] low = (i + 1 < count) ? f.words[i + 1] : rand32();
      beat_data.push_back({f.words[i], low});
      beat_be.push_back((i + 1 < count) ? 8'hFF : 8'hF0);
      beat_sof.push_back(0);
      beat_eof.push_back(i + 2 >= count);
    end
    if (f.cut_beats > 0) begin
      total = f.cut_beats;
      while (beat_data.size() > total) begin
        void'(beat_data.pop_back());
        void'(beat_be.pop_back());
        void'(beat_sof.pop_back());
        void'(beat_eof.pop_back());
      end
    end
  endfunction

  always @(negedge core_clk) begin
    bit ready;
    ready = (fab_ready === 1'b1);
    if (armed) begin
      if (ready && !ready_seen) begin
        xbar_credit = FABRIC_CREDITS;
        in_outstanding = 0;
        out_credit = FABRIC_CREDITS;
        out_return_due.delete();
        out_withheld = 0;
        ready_rises++;
        ready_rise_time = $realtime;
        first_beat_after_ready = 1;
      end
      if (!ready && ready_seen) begin
        ready_fall_time = $realtime;
        if (cfg_request != null && !cfg_answered) begin
          bit queued = 0;
          foreach (xbar_pending[i]) if (xbar_pending[i] == cfg_request) queued = 1;
          if (!queued) cfg_lost = 1;
        end
        if (xbar_frame != null) fab_in_frame_cut_by_reset(xbar_frame);
        xbar_frame = null;
        xbar_credit = 0;
        if (out_open) out_open = 0;
      end
      if (fab_ready !== 1'b1 && fab_ready !== 1'b0) fail("fab_ready unknown");
      if (ready && fab_in_credit === 1'b1) begin
        xbar_credit++;
        in_outstanding--;
        if (in_outstanding < 0) fail("fab_in_credit returned for a beat never sent");
        if (xbar_credit > FABRIC_CREDITS) fail("fab_in credit above 32");
      end
      if (!ready && fab_in_credit !== 1'b0) fail("fab_in_credit while fab_ready is low");
      if (!ready && fab_out_valid !== 1'b0) fail("fab_out_valid while fab_ready is low");
      if (ready) fab_out_sample();
      ready_seen = ready;
    end

    // beat to the port
    fab_in_valid = 0;
    fab_in_sof = rand32() % 2;
    fab_in_eof = rand32() % 2;
    fab_in_qid = rand32();
    fab_in_be = rand32();
    fab_in_data = {rand32(), rand32()};
    if (armed && ready && xbar_credit > 0 && (xbar_frame != null || xbar_pending.size() > 0)
        && (xbar_idle_pct == 0 || rand_range(0, 99) >= xbar_idle_pct || first_beat_after_ready)) begin
      if (xbar_frame == null) begin
        xbar_frame = xbar_pending.pop_front();
        build_beats(xbar_frame);
        beat_index = 0;
      end
      fab_in_valid = 1;
      fab_in_data = beat_data[beat_index];
      fab_in_be = beat_be[beat_index];
      fab_in_sof = beat_sof[beat_index];
      fab_in_eof = beat_eof[beat_index];
      if (beat_sof[beat_index]) fab_in_qid = xbar_frame.qid;
      xbar_credit--;
      in_outstanding++;
      first_beat_after_ready = 0;
      if (in_burst_on) begin
        if (in_burst_first < 0) in_burst_first = core_cycle;
        in_burst_last = core_cycle;
        in_burst_beats++;
      end
      beat_index++;
      if (beat_index == beat_data.size()) begin
        fab_in_frame_sent(xbar_frame);
        xbar_frame = null;
      end
    end else if (armed && !ready && xbar_garbage) begin
      fab_in_valid = 1;
    end

    // credit to the port
    fab_out_credit = 0;
    if (armed && ready && !out_withhold && out_withheld > 0) begin
      repeat (out_withheld) out_return_due.push_back(core_cycle);
      out_withheld = 0;
    end
    if (armed && ready && out_return_due.size() > 0 && out_return_due[0] <= core_cycle) begin
      void'(out_return_due.pop_front());
      fab_out_credit = 1;
      out_credit++;
    end
  end

  function automatic void fab_out_sample();
    if (fab_out_valid === 1'b0) return;
    if (fab_out_valid !== 1'b1) begin
      fail("fab_out_valid unknown");
      return;
    end
    if (out_credit <= 0) fail("fab_out beat sent without credit");
    out_credit--;
    if (out_withhold) out_withheld++;
    else out_return_due.push_back(core_cycle + rand_range(1, out_delay_max));
    if (out_burst_on) begin
      if (out_burst_first < 0) out_burst_first = core_cycle;
      out_burst_last = core_cycle;
      out_burst_beats++;
    end
    if (fab_out_sof === 1'b1) begin
      if (out_open) fail("fab_out SOF inside an open frame");
      if (fab_out_be !== 8'hFF) fail($sformatf("fab_out prefix beat with byte valid %h", fab_out_be));
      out_open = 1;
      out_beats.delete();
      out_beats.push_back(fab_out_data);
      out_qid = fab_out_qid;
      out_sof_time = $realtime - core_high;
    end else if (!out_open) begin
      fail("fab_out beat outside a frame");
      return;
    end else begin
      out_beats.push_back(fab_out_data);
      if (fab_out_eof !== 1'b1 && fab_out_be !== 8'hFF)
        fail($sformatf("fab_out beat inside a frame with byte valid %h", fab_out_be));
    end
    if (fab_out_eof === 1'b1) begin
      out_last_be = fab_out_be;
      out_open = 0;
      out_frames++;
      fab_out_frame_done();
    end
  endfunction

  // =========================================================================
  // SYNC MASTER
  // =========================================================================
  int          sync_period = 0;     // ticks between pulses, 0 for none
  longint      next_pulse = 0;      // bench tick edge that samples the next pulse
  int          skip_pulses = 0;
  realtime     cycle_edges[$];      // start edge of each schedule cycle
  int          cycle_tables[$];     // schedule table in force in that cycle
  longint      cycle_ticks[$];      // bench tick number of each start
  longint      corr_ticks[$];       // bench tick number of each correction
  int          corr_values[$];
  longint      pending_corr_tick[$];
  int          pending_corr_value[$];

  always @(negedge time_clk) begin
    longint edge_next;
    edge_next = tick_at($realtime) + 1;
    sync_cycle_start = 0;
    sync_corr_valid = 0;
    sync_corr = rand32();
    if (sync_period > 0 && edge_next == next_pulse) begin
      if (skip_pulses > 0) begin
        skip_pulses--;
        cycle_started(edge_next - 1, 0);
      end else begin
        sync_cycle_start = 1;
        cycle_started(edge_next - 1, 1);
      end
      next_pulse += sync_period;
    end
    if (pending_corr_tick.size() > 0 && pending_corr_tick[0] == edge_next) begin
      sync_corr_valid = 1;
      sync_corr = pending_corr_value[0];
      corr_ticks.push_back(edge_next - 1);
      corr_values.push_back(pending_corr_value[0]);
      void'(pending_corr_tick.pop_front());
      void'(pending_corr_value.pop_front());
    end
    if (armed) sync_record_sample();
  end

  // =========================================================================
  // REFERENCE MODEL STATE
  // =========================================================================
  vl_state     vls[512];
  fc_frame     rx_expect[$];        // frames stored by the port, in order
  fc_frame     tx_expect[32][$];    // by queue; sized 32 because Verilator loses pushes to a 20-entry array of queues
  int          tx_loss_budget = 0;  // frames a reset may take from the transmit path
  longint      tick_residue_low = 0;
  longint      tick_residue_high = 0;
  bit          tick_calibrated = 0;
  bit          latency_check = 0;
  real         latency_worst = 0;
  int          latency_checked = 0;
  realtime     rx_timeout_base = 0;

  // model counters
  int          model_pol_passes = 0;
  int          model_pol_drops = 0;
  int          model_fab_in_frames = 0;
  int          model_fab_in_cut = 0;
  int          model_fab_in_discards = 0;
  int          model_cfg_frames = 0;
  int          model_rx_delivered = 0;
  int          model_tx_delivered = 0;

  // configuration held by the model
  int          cfg_qid_model = 0;
  bit          cfg_qid_settling = 0;
  int          cycle_ticks_model = 100000;
  int          guard_words_model = 24;
  int          tx_ts_lead_model = 0;

  // schedule tables written by the bench: entry e of table t
  longint      sched_offset[2][$];
  int          sched_gates[2][$];
  int          sched_active_bench = -1;   // bench table in force, -1 for none
  int          sched_next_bench = -1;
  bit          swap_armed = 0;

  function automatic void model_core_reset();
    foreach (vls[v]) vls[v].clear();
    cfg_qid_model = 0;
    cycle_ticks_model = 100000;
    guard_words_model = 24;
    bb_credit_setting = BB_CREDIT;
    sched_active_bench = -1;
    swap_armed = 0;
    model_pol_passes = 0;
    model_pol_drops = 0;
    model_fab_in_frames = 0;
    model_fab_in_cut = 0;
    model_fab_in_discards = 0;
    model_cfg_frames = 0;
    foreach (rx_fault_counts[i]) rx_fault_counts[i] = 0;
    rx_sent_good = 0;
    far_rrdy_sent = 0;
  endfunction

  function automatic void cycle_started(longint tick, bit pulsed);
    if (swap_armed) begin
      sched_active_bench = sched_next_bench;
      swap_armed = 0;
    end
    cycle_edges.push_back(tick_edge(tick));
    cycle_ticks.push_back(tick);
    cycle_tables.push_back(sched_active_bench);
  endfunction

  function automatic int latest_cycle(realtime t);
    for (int i = cycle_edges.size() - 1; i >= 0; i--)
      if (cycle_edges[i] <= t) return i;
    return -1;
  endfunction

  // =========================================================================
  // RECEIVE SCOREBOARD (link to crossbar)
  // =========================================================================
  function automatic void rx_frame_started(fc_frame f);
    if (f.fault != FAULT_NONE) begin
      rx_fault_counts[f.fault]++;
      return;
    end
    if (rx_forbid || rx_los) return;
    rx_sent_good++;
    rx_expect.push_back(f);
    if (f.is_sync()) rx_sync_wait.push_back(f);
  endfunction

  function automatic longint corr_sum_before(longint tick);
    longint sum = 0;
    foreach (corr_ticks[i]) if (corr_ticks[i] < tick) sum += longint'($signed(corr_values[i]));
    return sum;
  endfunction

  // arrival tick bounds of a frame from the bench's SOF time
  function automatic void arrival_bounds(fc_frame f, output longint low, output longint high);
    if (!tick_calibrated) begin
      low = 0;
      high = 64'h7FFF_FFFF;
      return;
    end
    low = f.sof_tick - tick_residue_high - 1;
    high = f.sof_tick - tick_residue_low + 1;
  endfunction

  // phase of an arrival within its schedule cycle
  function automatic void phase_bounds(fc_frame f, longint a_low, longint a_high,
                                       output longint p_low, output longint p_high);
    int c = latest_cycle(f.sof_time);
    if (c < 0 || !tick_calibrated) begin
      p_low = 0;
      p_high = 64'h7FFF_FFFF;
      return;
    end
    // The start in port ticks lies within [m - residue_low - 1, m - residue_high + 4], m being
    // the bench tick of the pulse, since the receive side sees the tick up to three ticks late.
    p_low = a_low - (cycle_ticks[c] - tick_residue_high + 4);
    p_high = a_high - (cycle_ticks[c] - tick_residue_low - 1);
    if (f.sof_tick - cycle_ticks[c] < 6) begin
      p_low = 0;
      p_high = 64'h7FFF_FFFF;
    end
  endfunction

  function automatic bit same_words(fc_frame a, bit [31:0] words[$], bit skip_stamp);
    if (a.words.size() != words.size()) return 0;
    foreach (words[i]) begin
      if (skip_stamp && (i == 6 || i == 7)) continue;
      if (a.words[i] != words[i]) return 0;
    end
    return 1;
  endfunction

  function automatic void rx_resolve_drop(fc_frame e);
    longint a_low, a_high, p_low, p_high, new_low, new_high;
    int decision;
    int w = e.words.size();
    vl_state s = vls[e.vl()];
    if (e.optional) begin
      rx_frames_lost++;
      if (verbose) note($sformatf("lost: receive frame %0d, EOF %0.1f ns ago", e.serial, $realtime - e.eof_time));
      return;
    end
    arrival_bounds(e, a_low, a_high);
    phase_bounds(e, a_low, a_high, p_low, p_high);
    decision = s.decide(w, a_low, a_high, p_low, p_high, new_low, new_high);
    if (decision == DECIDE_PASS)
      fail($sformatf("frame %0d on VL %0d passes policing but was not delivered in order", e.serial, e.vl()));
    s.apply(w, 0, a_low, a_high, new_low, new_high,
            s.param.enable && w <= s.param.max_words && !s.param.tt);
    model_pol_drops++;
  endfunction

  function automatic void rx_delivered(bit [63:0] status, bit [31:0] words[$], int qid);
    fc_frame e;
    longint a, a_low, a_high, p_low, p_high, new_low, new_high, residue;
    int decision;
    int w;
    bit [63:0] expected;
    vl_state s;
    real latency;
    while (rx_expect.size() > 0) begin
      e = rx_expect[0];
      if (same_words(e, words, 0)) break;
      rx_resolve_drop(e);
      void'(rx_expect.pop_front());
      e = null;
    end
    if (e == null) begin
      fail($sformatf("unexpected frame at fab_out (S_ID %h, parameter %h, %0d words)",
                     words.size() > 1 ? words[1] : 0, words.size() > 5 ? words[5] : 0, words.size()));
      return;
    end
    void'(rx_expect.pop_front());
    model_rx_delivered++;
    e.deliver_time = out_sof_time;

    // arrival tick, unwrapped near the bench's estimate
    a = e.sof_tick - ((e.sof_tick - longint'(status[47:24])) & 24'hFFFFFF);
    residue = e.sof_tick - a;
    if (!tick_calibrated) begin
      tick_residue_low = residue;
      tick_residue_high = residue;
      tick_calibrated = 1;
    end else begin
      if (residue < tick_residue_low) tick_residue_low = residue;
      if (residue > tick_residue_high) tick_residue_high = residue;
      if (tick_residue_high - tick_residue_low > 4)
        fail($sformatf("arrival ticks spread over %0d ticks against the SOF times",
                       tick_residue_high - tick_residue_low));
    end

    // policing
    s = vls[e.vl()];
    w = e.words.size();
    phase_bounds(e, a, a, p_low, p_high);
    decision = s.decide(w, a, a, p_low, p_high, new_low, new_high);
    if (decision == DECIDE_DROP)
      fail($sformatf("frame %0d on VL %0d delivered although policing drops it (tokens %0d..%0d, need %0d, enable %0d, max %0d, phase %0d..%0d)",
                     e.serial, e.vl(), new_low, new_high, w * 1024, s.param.enable, s.param.max_words, p_low, p_high));
    s.apply(w, 1, a, a, new_low, new_high, s.param.enable && w <= s.param.max_words && !s.param.tt);
    model_pol_passes++;

    // prefix and queue
    expected = e.status(status[47:24]);
    if (status !== expected)
      fail($sformatf("frame %0d prefix %h, expected %h", e.serial, status, expected));
    if (qid != s.param.qid)
      fail($sformatf("frame %0d on VL %0d left with qid %0d, expected %0d", e.serial, e.vl(), qid, s.param.qid));

    // latency bound of the policing section
    if (latency_check) begin
      latency = core_cycles(out_sof_time - e.eof_time);
      latency_checked++;
      if (latency > latency_worst) latency_worst = latency;
      if (latency > 36.0)
        fail($sformatf("frame %0d prefix left %0.2f core cycles after its EOF (bound 36)", e.serial, latency));
    end
    if (e.is_sync()) rx_sync_delivered(e, a);
  endfunction

  // frames not delivered within the time-out are taken as dropped
  realtime rx_timeout = 5000.0;

  always @(negedge core_clk) begin
    if (armed && rx_expect.size() > 0 && !out_withhold) begin
      fc_frame e;
      realtime from;
      e = rx_expect[0];
      from = (e.eof_time > out_release_time) ? e.eof_time : out_release_time;
      if (e.eof_time > 0 && $realtime - from > rx_timeout && !rx_in_frame_of(e)) begin
        rx_resolve_drop(e);
        void'(rx_expect.pop_front());
      end
    end
  end

  function automatic bit rx_in_frame_of(fc_frame e);
    return rx_in_frame && rx_wire_frame == e;
  endfunction

  // =========================================================================
  // CONFIGURATION AGENT
  // =========================================================================
  fc_frame     cfg_request = null;
  bit [63:0]   cfg_answer[$];
  bit          cfg_answered = 0;
  bit          cfg_lost = 0;          // request or answer dropped at a fab_ready fall
  bit          cfg_busy = 0;
  int unsigned frame_serial = 1;
  int          cfg_answer_qid = 0;

  function automatic fc_frame make_frame(int d_id, bit [7:0] frame_type, int payload_words);
    fc_frame f = new;
    f.serial = frame_serial++;
    f.words.push_back({8'h00, 24'(d_id)});
    f.words.push_back({8'h00, 16'h0101, 8'(f.serial)});
    f.words.push_back({frame_type, 24'h290000});
    f.words.push_back({8'h01, 8'h00, 16'(f.serial)});
    f.words.push_back({16'(f.serial), 16'hFFFF});
    f.words.push_back(32'(f.serial) ^ 32'hA5000000);
    for (int i = 0; i < payload_words; i++) f.words.push_back(rand32());
    return f;
  endfunction

  function automatic bit [63:0] cmd_read(int space, int offset);
    return {1'b0, 15'd0, 4'(space), 12'(offset), 32'd0};
  endfunction

  function automatic bit [63:0] cmd_write(int space, int offset, bit [31:0] data);
    return {1'b1, 15'd0, 4'(space), 12'(offset), data};
  endfunction

  task automatic cfg_exchange(input bit [63:0] cmds[$], output bit [63:0] answers[$], input bit may_lose = 0);
    fc_frame f;
    realtime start;
    while (cfg_busy) @(negedge core_clk);
    cfg_busy = 1;
    f = make_frame(24'hFFFC01, TYPE_CONFIG, 0);
    foreach (cmds[i]) begin
      f.words.push_back(cmds[i][63:32]);
      f.words.push_back(cmds[i][31:0]);
    end
    f.config_frame = 1;
    f.qid = rand_range(0, 31);
    f.sof_code = rand_range(0, 4);
    f.eof_code = rand_range(0, 1);
    f.prefix_tick = rand32();
    cfg_request = f;
    cfg_answered = 0;
    cfg_lost = 0;
    xbar_pending.push_back(f);
    start = $realtime;
    while (!cfg_answered && !(may_lose && cfg_lost && fab_ready === 1'b1) && $realtime - start < 40000.0)
      @(negedge core_clk);
    if (!cfg_answered && may_lose && cfg_lost) begin
      answers.delete();
      foreach (cmds[i]) answers.push_back(64'h4000_0000_0000_0000);
    end else if (!cfg_answered) begin
      fail($sformatf("no answer to configuration frame %0d", f.serial));
      answers.delete();
      foreach (cmds[i]) answers.push_back(64'h4000_0000_0000_0000);
    end else begin
      answers = cfg_answer;
    end
    cfg_request = null;
    cfg_busy = 0;
  endtask

  function automatic void cfg_answer_check(bit [63:0] status, bit [31:0] words[$], int qid);
    fc_frame r = cfg_request;
    int commands;
    bit [63:0] expected;
    if (r == null || words.size() < 6 || words[4][31:16] != r.ox_id()) begin
      fail("configuration answer with no request waiting");
      return;
    end
    commands = (r.words.size() - 6) / 2;
    if (words.size() != r.words.size())
      fail($sformatf("configuration answer of %0d words to a request of %0d", words.size(), r.words.size()));
    if (words[0] != {r.words[0][31:24], r.words[1][23:0]} || words[1] != {r.words[1][31:24], r.words[0][23:0]})
      fail("configuration answer does not swap D_ID and S_ID");
    for (int i = 2; i < 6; i++)
      if (words[i] != r.words[i]) fail($sformatf("configuration answer header word %0d %h, expected %h", i, words[i], r.words[i]));
    expected = 0;
    expected[11:0] = r.length();
    expected[14:12] = 0;
    expected[17:16] = 1;
    expected[47:24] = r.prefix_tick;
    if ({status[63:57], status[47:0]} !== {7'd0, expected[47:0]})
      fail($sformatf("configuration answer prefix %h, expected length %0d, SOFi3, EOFt, tick %h",
                     status, r.length(), r.prefix_tick));
    if (!cfg_qid_settling && qid != cfg_qid_model)
      fail($sformatf("configuration answer with qid %0d, CFG_QID is %0d", qid, cfg_qid_model));
    cfg_answer.delete();
    for (int i = 0; i < commands && 7 + 2 * i < words.size(); i++) begin
      bit [63:0] answer = {words[6 + 2 * i], words[7 + 2 * i]};
      bit [63:0] command = {r.words[6 + 2 * i], r.words[7 + 2 * i]};
      if (answer[63] != command[63] || answer[61:48] != 0 || answer[47:32] != command[47:32])
        fail($sformatf("configuration answer beat %0d %h to command %h", i, answer, command));
      if (command[63] && answer[31:0] != command[31:0])
        fail($sformatf("write answer %h does not carry the data written %h", answer, command));
      cfg_answer.push_back(answer);
    end
    model_cfg_frames++;
    cfg_answer_qid = qid;
    cfg_answered = 1;
  endfunction

  // single register access
  task automatic reg_read(input int space, input int offset, output bit [31:0] data, output bit error);
    bit [63:0] cmds[$], answers[$];
    cmds.push_back(cmd_read(space, offset));
    cfg_exchange(cmds, answers);
    data = answers[0][31:0];
    error = answers[0][62];
  endtask

  task automatic reg_write(input int space, input int offset, input bit [31:0] data, input bit expect_error = 0);
    bit [63:0] cmds[$], answers[$];
    cmds.push_back(cmd_write(space, offset, data));
    cfg_exchange(cmds, answers);
    if (answers[0][62] != expect_error)
      fail($sformatf("write of space %0d offset %h answered with error %0d, expected %0d",
                     space, offset, answers[0][62], expect_error));
    if (!answers[0][62]) note_write(space, offset, data);
  endtask

  task automatic reg_expect(input int space, input int offset, input bit [31:0] expected, input string name);
    bit [31:0] data;
    bit error;
    reg_read(space, offset, data, error);
    if (error) fail($sformatf("read of %s answered with error", name));
    else if (data != expected) fail($sformatf("%s reads %h, expected %h", name, data, expected));
  endtask

  task automatic reg_read_ok(input int space, input int offset, output bit [31:0] data, input string name);
    bit error;
    reg_read(space, offset, data, error);
    if (error) fail($sformatf("read of %s answered with error", name));
  endtask

  // held writes of the 64-bit tables
  bit [31:0]   held_low[16];

  function automatic void note_write(int space, int offset, bit [31:0] data);
    int index = offset >> 1;
    if (space == 0) begin
      case (offset)
        3: bb_credit_setting = data[3:0];
        4: cfg_qid_model = data[4:0];
        5: cycle_ticks_model = data[23:0];
        7: guard_words_model = data[7:0];
        default: ;
      endcase
    end else if (space == 1 || space == 2) begin
      if (!offset[0]) held_low[space] = data;
      else if (space == 1) vls[index].param = unpack_param({data, held_low[space]});
      else begin
        vls[index].tokens_low = held_low[space][23:0];
        vls[index].tokens_high = held_low[space][23:0];
        vls[index].drops = data[31:16];
        // the tick field is taken as written, in port ticks
        vls[index].last_low = {data[15:0], held_low[space][31:24]};
        vls[index].last_high = {data[15:0], held_low[space][31:24]};
      end
    end else if (space == 6 && offset == 8) begin
      tx_ts_lead_model = data;
    end
  endfunction

  task automatic table_write(input int space, input int index, input bit [63:0] value, input bit expect_error = 0);
    bit [63:0] cmds[$], answers[$];
    cmds.push_back(cmd_write(space, 2 * index, value[31:0]));
    cmds.push_back(cmd_write(space, 2 * index + 1, value[63:32]));
    cfg_exchange(cmds, answers);
    foreach (answers[i])
      if (answers[i][62] != expect_error)
        fail($sformatf("table write space %0d entry %0d answered with error %0d, expected %0d",
                       space, index, answers[i][62], expect_error));
    if (!expect_error) begin
      note_write(space, 2 * index, value[31:0]);
      note_write(space, 2 * index + 1, value[63:32]);
    end
  endtask

  task automatic table_read(input int space, input int index, output bit [63:0] value);
    bit [63:0] cmds[$], answers[$];
    cmds.push_back(cmd_read(space, 2 * index));
    cmds.push_back(cmd_read(space, 2 * index + 1));
    cfg_exchange(cmds, answers);
    if (answers[0][62] || answers[1][62]) fail($sformatf("table read space %0d entry %0d answered with error", space, index));
    value = {answers[1][31:0], answers[0][31:0]};
  endtask

  // many VLs in one frame
  task automatic set_vls(input int first, input int count, input pol_param_t p, input bit vary_qid = 1);
    bit [63:0] cmds[$], answers[$];
    pol_param_t q;
    for (int v = first; v < first + count; v++) begin
      q = p;
      if (vary_qid) q.qid = (v * 7) % 32;
      cmds.push_back(cmd_write(1, 2 * v, pack_param(q) & 64'hFFFFFFFF));
      cmds.push_back(cmd_write(1, 2 * v + 1, pack_param(q) >> 32));
    end
    cfg_exchange(cmds, answers);
    foreach (answers[i]) if (answers[i][62]) fail("POL_PARAM write answered with error");
    for (int v = first; v < first + count; v++) begin
      q = p;
      if (vary_qid) q.qid = (v * 7) % 32;
      vls[v].param = q;
    end
  endtask

  function automatic pol_param_t open_param();
    pol_param_t p;
    p.enable = 1;
    p.tt = 0;
    p.qid = 0;
    p.max_words = 534;
    p.rate = 4095;
    p.depth = 4095;
    p.win_open = 0;
    p.win_width = 0;
    return p;
  endfunction

  // =========================================================================
  // TRANSMIT SCOREBOARD (crossbar to link)
  // =========================================================================
  fc_frame     tx_current = null;
  realtime     tx_first_sof = 0;
  realtime     tx_last_sof = 0;
  int          tx_rate_frames = 0;
  bit          tx_rate_on = 0;
  int          gate_checked = 0;
  real         probe_worst = 0;
  int          probes_checked = 0;

  function automatic void fab_in_frame_sent(fc_frame f);
    if (f.config_frame) return;
    if (f.cut_beats > 0) return;
    if (f.qid >= NUM_QUEUES || f.expect_discard) begin
      model_fab_in_discards++;
      return;
    end
    model_fab_in_frames++;
    f.eof_time = $realtime;
    tx_expect[f.qid].push_back(f);
  endfunction

  function automatic void fab_in_frame_cut_by_reset(fc_frame f);
    if (!f.config_frame) fab_cut_at_stop++;
    if (f.config_frame && cfg_request == f) note("configuration frame cut by a core reset");
  endfunction

  function automatic void tx_frame_started(realtime launch);
    if (tx_rate_on) begin
      if (tx_rate_frames == 0) tx_first_sof = launch;
      tx_last_sof = launch;
      tx_rate_frames++;
    end
  endfunction

  function automatic void tx_frame_done(int eof_code, realtime eof_launch);
    int count = tx_words.size();
    bit [31:0] words[$];
    fc_frame match = null;
    int match_queue = -1;
    if (eof_code == 2) begin
      eofa_at_stop[stop_kind]++;
      tx_aborts_seen++;
      tx_aborts_since_up++;
      if (verbose) note($sformatf("link: frame of %0d words ended with EOFa", count));
      if (!allow_eofa) fail("frame ended with EOFa outside a reset");
      if (far_state == FAR_UP) far_owed++;
      return;
    end
    if (far_state == FAR_UP) far_owed++;
    tx_frames_seen++;
    if (count < 7) begin
      fail($sformatf("transmitted frame of %0d words", count));
      return;
    end
    if (tx_words[count - 1] != crc_word(tx_words, count - 1))
      fail($sformatf("transmitted frame with CRC %h, expected %h", tx_words[count - 1], crc_word(tx_words, count - 1)));
    for (int i = 0; i < count - 1; i++) words.push_back(tx_words[i]);

    // per-queue order, allowing losses to a reset
    for (int q = NUM_QUEUES - 1; q >= 0 && match == null; q--)
      if (tx_expect[q].size() > 0 && same_words(tx_expect[q][0], words, tx_expect[q][0].is_sync())) begin
        match = tx_expect[q][0];
        match_queue = q;
        void'(tx_expect[q].pop_front());
      end
    for (int q = 0; q < NUM_QUEUES && match == null; q++)
      for (int i = 1; i < tx_expect[q].size() && match == null; i++)
        if (same_words(tx_expect[q][i], words, tx_expect[q][i].is_sync())) begin
          match = tx_expect[q][i];
          match_queue = q;
          for (int j = 0; j < i; j++) begin
            if (!tx_expect[q][0].optional || tx_loss_budget <= 0)
              fail($sformatf("frame %0d of queue %0d sent ahead of frame %0d", match.serial, q, tx_expect[q][0].serial));
            else begin
              tx_loss_budget--;
              tx_frames_lost++;
              if (verbose) note($sformatf("lost: frame %0d of queue %0d passed over", tx_expect[q][0].serial, q));
            end
            void'(tx_expect[q].pop_front());
          end
          void'(tx_expect[q].pop_front());
        end
    if (match == null) begin
      fail($sformatf("unexpected transmitted frame (%0d words, parameter %h)", words.size(), words[5]));
      return;
    end
    model_tx_delivered++;
    match.deliver_time = $realtime;
    if (verbose) note($sformatf("link: frame %0d of queue %0d, %0d words, SOF at %0.1f, %0.1f ns after its last beat",
                                match.serial, match_queue, count + 1, tx_sof_launch, tx_sof_launch - match.eof_time));
    if (match_queue == shaper_queue) shaper_sofs.push_back(tx_sof_launch);
    if (tx_sof_code != match.sof_code || eof_code != match.eof_code)
      fail($sformatf("frame %0d sent with SOF code %0d and EOF code %0d, expected %0d and %0d",
                     match.serial, tx_sof_code, eof_code, match.sof_code, match.eof_code));
    if (match.is_sync()) tx_sync_sent(match, words, tx_sof_launch);
    gate_check(match, match_queue, tx_sof_launch, eof_launch);
  endfunction

  // SCHEDULE CHECKS
  function automatic bit queue_gated(int table_index, int q);
    if (table_index < 0) return 0;
    foreach (sched_gates[table_index][e]) if (!sched_gates[table_index][e][q]) return 1;
    return 0;
  endfunction

  realtime     probe_open_edge = -1.0;
  realtime     shaper_sofs[$];
  int          shaper_queue = -1;
  int          probe_serial = -1;

  // wire time in ticks of the guard band
  function automatic int wire_time(int length);
    int words = length / 4;
    int start = ((words > 128) ? 128 : words) + 4;
    return words + 19 + ((guard_words_model > start) ? guard_words_model : start);
  endfunction

  function automatic void gate_check(fc_frame f, int q, realtime sof_launch, realtime eof_launch);
    int c = latest_cycle(sof_launch);
    int t;
    int entry = -1;
    realtime start, close_edge, open_edge;
    bit open;
    bit closed_inside;
    int run_open;
    int wire_ticks;
    if (f.serial == probe_serial) begin
      real delay = (sof_launch - probe_open_edge) / tx_period;
      if (verbose) note($sformatf("gate opening: frame %0d SOF %0.1f tx cycles after the edge", f.serial, delay));
      probes_checked++;
      if (delay > probe_worst) probe_worst = delay;
      if (sof_launch < probe_open_edge)
        fail($sformatf("frame %0d SOF %0.2f ns before its gate opens", f.serial, probe_open_edge - sof_launch));
      else if (delay > 40.0)
        fail($sformatf("frame %0d SOF %0.1f tx cycles after its gate opens (bound 40)", f.serial, delay));
    end
    if (c < 0) return;
    t = cycle_tables[c];
    if (!queue_gated(t, q)) return;
    start = cycle_edges[c];
    if (verbose) note($sformatf("queue %0d frame %0d SOF at offset %0.1f of cycle %0d", q, f.serial, (sof_launch - start) / 10.0, c));
    for (int e = 0; e < sched_offset[t].size(); e++)
      if (start + sched_offset[t][e] * 10.0 <= sof_launch) entry = e;
    if (entry < 0) return;
    open = sched_gates[t][entry][q];
    open_edge = start + sched_offset[t][entry] * 10.0;
    if (!open) begin
      fail($sformatf("frame %0d of queue %0d SOF at offset %0.1f ticks while its gate is closed",
                     f.serial, q, (sof_launch - start) / 10.0));
      return;
    end
    close_edge = (c + 1 < cycle_edges.size()) ? cycle_edges[c + 1] : start + cycle_ticks_model * 10.0;
    closed_inside = 0;
    for (int e = entry + 1; e < sched_offset[t].size(); e++)
      if (!sched_gates[t][e][q]) begin
        close_edge = start + sched_offset[t][e] * 10.0;
        closed_inside = 1;
        break;
      end
    gate_checked++;
    if (eof_launch >= close_edge)
      fail($sformatf("frame %0d of queue %0d EOF %0.2f ns after its gate closed", f.serial, q, eof_launch - close_edge));

    // The frame was selected inside its window, so the window holds at least its wire time.
    run_open = entry;
    while (run_open > 0 && sched_gates[t][run_open - 1][q]) run_open--;
    wire_ticks = wire_time(f.length());
    if (closed_inside && run_open > 0
        && (close_edge - (start + sched_offset[t][run_open] * 10.0)) < wire_ticks * 10.0 - 0.01)
      fail($sformatf("frame %0d of queue %0d sent in a window of %0.0f ticks, shorter than its wire time of %0d ticks",
                     f.serial, q, (close_edge - (start + sched_offset[t][run_open] * 10.0)) / 10.0, wire_ticks));
  endfunction

  // =========================================================================
  // TIME RECORDS
  // =========================================================================
  fc_frame     rx_sync_wait[$];     // stored sync frames, records awaited
  fc_frame     tx_sync_wait[$];
  bit [15:0]   tx_sync_optional_ids[$];   // sync frames that a stop may take, whose records may come or not
  bit [63:0]   tx_sync_stamp[$];
  realtime     tx_sync_sof[$];
  bit          time_calibrated = 0;
  longint      time_offset = 0;     // local time less 10 ns per port tick, before corrections
  longint      time_offsets[$];     // offsets that every record so far allows
  int          rx_records_checked = 0;
  longint      record_lag_worst = 0;   // ticks from the EOF at rx_data to the receive record
  int          records_rx = 0;
  int          records_tx = 0;
  bit          record_rx_pending[$];
  bit [63:0]   rx_record_time[$];
  longint      rx_record_tick[$];
  bit [15:0]   rx_record_id[$];
  bit [63:0]   tx_record_time[$];
  bit [15:0]   tx_record_id[$];

  // a transmit record may come before the frame's EOF reaches the far end
  function automatic bit tx_record_optional(bit [15:0] id);
    foreach (tx_sync_optional_ids[i]) if (tx_sync_optional_ids[i] == id) return 1;
    return 0;
  endfunction

  function automatic void tx_sync_match();
    int r = 0;
    while (r < tx_record_id.size()) begin
      int at = -1;
      foreach (tx_sync_wait[i]) if (at < 0 && tx_sync_wait[i].ox_id() == tx_record_id[r]) at = i;
      if (at < 0) begin
        r++;
        continue;
      end
      // records come in order, so a frame passed over has none
      for (int i = 0; i < at; i++) begin
        fail($sformatf("no transmit record for sync frame %h, sent whole", tx_sync_wait[0].ox_id()));
        void'(tx_sync_wait.pop_front());
        void'(tx_sync_stamp.pop_front());
        void'(tx_sync_sof.pop_front());
      end
      if (tx_record_time[r] != tx_sync_stamp[0])
        fail($sformatf("transmit record id %h time %0d, expected time %0d", tx_record_id[r], tx_record_time[r],
                       tx_sync_stamp[0]));
      void'(tx_sync_wait.pop_front());
      void'(tx_sync_stamp.pop_front());
      void'(tx_sync_sof.pop_front());
      tx_record_time.delete(r);
      tx_record_id.delete(r);
    end
  endfunction

  function automatic void sync_record_sample();
    if (sync_rec_valid === 1'b0) return;
    if (sync_rec_valid !== 1'b1) begin
      fail("sync_rec_valid unknown");
      return;
    end
    if (sync_rec_tx === 1'b1) begin
      records_tx++;
      tx_record_time.push_back(sync_rec_time);
      tx_record_id.push_back(sync_rec_id);
      tx_sync_match();
    end else begin
      records_rx++;
      rx_record_time.push_back(sync_rec_time);
      rx_record_tick.push_back(tick_at($realtime));
      rx_record_id.push_back(sync_rec_id);
      rx_sync_match();
    end
  endfunction

  // Receive records follow the stored sync frames in order. A record's time is checked once the
  // frame's exact arrival tick is known from its prefix, which a frame dropped by policing never gives.
  function automatic void rx_sync_delivered(fc_frame e, longint a);
    e.exact_tick = a;
    if (e.record_time >= 0) rx_record_check(e);
  endfunction

  function automatic void rx_sync_match();
    while (rx_sync_wait.size() > 0 && rx_record_id.size() > 0) begin
      fc_frame e = rx_sync_wait[0];
      if (rx_record_id[0] != e.ox_id() && e.optional) begin
        void'(rx_sync_wait.pop_front());
        continue;
      end
      if (rx_record_id[0] != e.ox_id())
        fail($sformatf("receive record id %h, expected %h", rx_record_id[0], e.ox_id()));
      e.record_time = rx_record_time[0];
      e.record_tick = rx_record_tick[0];
      if (e.exact_tick >= 0) rx_record_check(e);
      void'(rx_sync_wait.pop_front());
      void'(rx_record_time.pop_front());
      void'(rx_record_tick.pop_front());
      void'(rx_record_id.pop_front());
    end
  endfunction

  // The record is the local time at the arrival tick plus every correction up to the tick in which
  // the time base takes it, at most 16 ticks after the EOF and never after the record leaves. Each
  // prefix of the corrections in that window is a legal record. Until one record fixes the offset,
  // every offset that all records so far allow is kept.
  function automatic void rx_record_check(fc_frame e);
    longint a = e.exact_tick;
    longint stamp = e.record_time;
    longint first = e.sof_tick - 6;
    longint eof_tick = tick_at(e.eof_time + rx_period - rx_high);
    longint last = eof_tick + 17;
    longint sum;
    longint sums[$];
    longint allowed[$];
    longint kept[$];
    if (e.record_tick < last) last = e.record_tick;
    sum = corr_sum_before(first);
    sums.push_back(sum);
    foreach (corr_ticks[i])
      if (corr_ticks[i] >= first && corr_ticks[i] < last) begin
        sum += longint'($signed(corr_values[i]));
        sums.push_back(sum);
      end
    foreach (sums[i]) allowed.push_back(stamp - 10 * a - sums[i]);
    if (time_offsets.size() == 0) begin
      kept = allowed.unique();
    end else begin
      foreach (time_offsets[j])
        foreach (allowed[i])
          if (allowed[i] == time_offsets[j]) begin
            kept.push_back(time_offsets[j]);
            break;
          end
    end
    if (kept.size() == 0) begin
      string nearby = "";
      string legal = "";
      foreach (corr_ticks[i])
        if (corr_ticks[i] > e.sof_tick - 20 && corr_ticks[i] < last + 20)
          nearby = {nearby, $sformatf(" %0d at %0d ticks", $signed(corr_values[i]), corr_ticks[i] - e.sof_tick)};
      foreach (sums[i]) legal = {legal, $sformatf(" %0d", time_offsets[0] + 10 * a + sums[i])};
      fail($sformatf("receive record of frame %0d (%0d words) time %0d, legal values%s (tick %0d, window %0d ticks from the SOF); corrections near the SOF:%s",
                     e.serial, e.words.size(), stamp, legal, a, last - e.sof_tick, nearby));
      return;
    end
    if (e.record_tick - eof_tick > record_lag_worst) record_lag_worst = e.record_tick - eof_tick;
    time_offsets = kept;
    time_calibrated = (time_offsets.size() == 1);
    time_offset = time_offsets[0];
    rx_records_checked++;
  endfunction

  // local time of the port at bench time t, from the calibration
  function automatic longint local_time_at(realtime t);
    longint port_tick = tick_at(t) - tick_residue_low;
    return time_offset + 10 * port_tick + corr_sum_before(tick_at(t));
  endfunction

  function automatic void tx_sync_sent(fc_frame f, bit [31:0] words[$], realtime sof_launch);
    bit [63:0] stamp = {words[6], words[7]};
    longint request_lag;
    tx_sync_wait.push_back(f);
    tx_sync_stamp.push_back(stamp);
    tx_sync_sof.push_back(sof_launch);
    tx_sync_match();
    if (time_calibrated && tick_calibrated) begin
      // stamp less the lead is the time the request was taken, shortly request_lag the SOF
      request_lag = local_time_at(sof_launch) - (longint'(stamp) - tx_ts_lead_model);
      if (request_lag < -50 || request_lag > 1500)
        fail($sformatf("frame %0d stamp %0d is %0d ns from the local time of its SOF less TX_TS_LEAD",
                       f.serial, stamp, request_lag));
    end
  endfunction

  // =========================================================================
  // FAB_OUT FRAME CHECK
  // =========================================================================
  function automatic void fab_out_frame_done();
    bit [63:0] status = out_beats[0];
    int length = status[11:0];
    int count;
    bit [31:0] words[$];
    count = out_beats.size() - 1;
    if (length < 24 || length % 4 != 0 || count != (length + 7) / 8) begin
      fail($sformatf("fab_out frame of %0d beats with LENGTH %0d", count, length));
      return;
    end
    if (out_last_be != ((length % 8 == 4) ? 8'hF0 : 8'hFF))
      fail($sformatf("fab_out last beat byte valid %h for LENGTH %0d", out_last_be, length));
    for (int i = 1; i <= count; i++) begin
      words.push_back(out_beats[i][63:32]);
      if (words.size() < length / 4) words.push_back(out_beats[i][31:0]);
    end
    if (words[2][31:24] == TYPE_CONFIG) cfg_answer_check(status, words, out_qid);
    else rx_delivered(status, words, out_qid);
  endfunction

  // =========================================================================
  // STIMULUS HELPERS
  // =========================================================================
  function automatic fc_frame rx_frame(int vl, int payload_words, bit [7:0] frame_type = TYPE_DATA);
    fc_frame f = make_frame(24'h010000 | vl, frame_type, payload_words);
    f.sof_code = rand_range(0, 4);
    f.eof_code = rand_range(0, 1);
    f.eof_alternate = rand32() % 2;
    return f;
  endfunction

  function automatic fc_frame fab_frame(int qid, int payload_words, bit [7:0] frame_type = TYPE_DATA);
    fc_frame f = make_frame(24'h020000 | rand_range(0, 511), frame_type, payload_words);
    f.qid = qid;
    f.sof_code = rand_range(0, 4);
    f.eof_code = rand_range(0, 1);
    f.prefix_tick = rand32();
    return f;
  endfunction

  task automatic wait_ns(real span);
    #(span);
  endtask

  task automatic wait_until(ref bit flag, input real limit_ns, input string what);
    realtime start = $realtime;
    while (!flag && $realtime - start < limit_ns) @(negedge core_clk);
    if (!flag) fail($sformatf("timed out waiting for %s", what));
  endtask

  function automatic bit link_ready();
    return far_state == FAR_UP && !port_quiet && fab_ready === 1'b1;
  endfunction

  task automatic wait_link(input real limit_ns = 30000.0);
    realtime start = $realtime;
    while (!link_ready() && $realtime - start < limit_ns) @(negedge core_clk);
    if (!link_ready()) begin
      fail($sformatf("link not up after %0.0f ns (far end state %0d, fab_ready %b)", limit_ns, far_state, fab_ready));
      $display("BENCH FAIL: no link, run stopped");
      $finish;
    end
  endtask

  function automatic int tx_outstanding();
    int n = 0;
    foreach (tx_expect[q]) foreach (tx_expect[q][i]) if (!tx_expect[q][i].optional) n++;
    return n + xbar_pending.size() + (xbar_frame != null);
  endfunction

  // wait until every frame sent both ways is delivered or resolved
  task automatic drain(input real limit_ns = 60000.0);
    realtime start = $realtime;
    fc_frame flush;
    flush = rx_frame(1, 0);
    rx_pending.push_back(flush);
    while ((rx_pending.size() > 0 || rx_in_frame || rx_expect.size() > 0 || tx_outstanding() > 0)
           && $realtime - start < limit_ns)
      @(negedge core_clk);
    if (rx_pending.size() > 0 || rx_expect.size() > 0)
      fail($sformatf("%0d receive frames not resolved (first %0d)", rx_expect.size() + rx_pending.size(),
                     rx_expect.size() > 0 ? rx_expect[0].serial : rx_pending[0].serial));
    foreach (tx_expect[q])
      foreach (tx_expect[q][i])
        if (!tx_expect[q][i].optional) begin
          fail($sformatf("frame %0d of queue %0d never transmitted", tx_expect[q][i].serial, q));
          break;
        end
    foreach (tx_expect[q]) tx_expect[q].delete();
  endtask

  task automatic send_rx(fc_frame f);
    rx_pending.push_back(f);
  endtask

  task automatic send_fab(fc_frame f);
    xbar_pending.push_back(f);
  endtask

  task automatic wait_rx_sent(input real limit_ns = 100000.0);
    realtime start = $realtime;
    while ((rx_pending.size() > 0 || rx_in_frame) && $realtime - start < limit_ns) @(negedge rx_clk);
    if (rx_pending.size() > 0) fail("far end could not send its frames");
  endtask

  task automatic wait_rx_delivered(input real limit_ns = 30000.0);
    realtime start = $realtime;
    while ((rx_pending.size() > 0 || rx_in_frame || rx_expect.size() > 0) && $realtime - start < limit_ns)
      @(negedge core_clk);
    if (rx_expect.size() > 0) fail($sformatf("frame %0d not delivered", rx_expect[0].serial));
  endtask

  task automatic wait_tx_idle(input real limit_ns = 60000.0);
    realtime start = $realtime;
    while (tx_outstanding() > 0 && $realtime - start < limit_ns) @(negedge core_clk);
    if (tx_outstanding() > 0) fail($sformatf("%0d frames still waiting for transmission", tx_outstanding()));
  endtask

  task automatic time_cycles(int n);
    repeat (n) @(negedge time_clk);
  endtask

  // =========================================================================
  // BRING-UP
  // =========================================================================
  task automatic power_on(input int length);
    @(negedge time_clk);
    por_n = 0;
    repeat (length) @(negedge time_clk);
    por_n = 1;
  endtask

  task automatic bring_up();
    wait_link();
    set_vls(1, 8, open_param());
  endtask

  // counters of space 0, read in one frame
  task automatic read_core_counters(output bit [31:0] values[9]);
    bit [63:0] cmds[$], answers[$];
    for (int i = 0; i < 9; i++) cmds.push_back(cmd_read(0, 'h40 + i));
    cfg_exchange(cmds, answers);
    for (int i = 0; i < 9; i++) begin
      values[i] = answers[i][31:0];
      if (answers[i][62]) fail($sformatf("counter %h read with error", 'h40 + i));
    end
  endtask

  task automatic check_policing_counters();
    bit [31:0] values[9];
    read_core_counters(values);
    if (values[4] != model_pol_passes) fail($sformatf("POL_PASSES %0d, model %0d", values[4], model_pol_passes));
    if (values[5] != model_pol_drops) fail($sformatf("POL_DROPS %0d, model %0d", values[5], model_pol_drops));
    if (values[0] != model_fab_in_frames) fail($sformatf("FAB_IN_FRAMES %0d, model %0d", values[0], model_fab_in_frames));
    if (values[1] != model_fab_in_cut) fail($sformatf("FAB_IN_CUT %0d, model %0d", values[1], model_fab_in_cut));
    if (values[2] != model_fab_in_discards) fail($sformatf("FAB_IN_DISCARDS %0d, model %0d", values[2], model_fab_in_discards));
    if (values[3] < model_rx_delivered) fail($sformatf("FAB_OUT_FRAMES %0d below %0d delivered", values[3], model_rx_delivered));
    if (values[6] < model_cfg_frames - 1 || values[6] > model_cfg_frames)
      fail($sformatf("CFG_FRAMES %0d, %0d answered before this one", values[6], model_cfg_frames - 1));
  endtask

  task automatic check_pol_state(int v);
    bit [63:0] value;
    vl_state s = vls[v];
    table_read(2, v, value);
    if (value[23:0] < s.tokens_low || value[23:0] > s.tokens_high)
      fail($sformatf("VL %0d TOKENS %0d, model %0d..%0d", v, value[23:0], s.tokens_low, s.tokens_high));
    if (value[63:48] != s.drops) fail($sformatf("VL %0d DROPS %0d, model %0d", v, value[63:48], s.drops));
    if (tick_calibrated && s.last_high - s.last_low < 16
        && ((longint'(value[47:24]) - s.last_low) & 24'hFFFFFF) > s.last_high - s.last_low)
      fail($sformatf("VL %0d LAST_TICK %0d, model %0d..%0d", v, value[47:24], s.last_low & 24'hFFFFFF,
                     s.last_high & 24'hFFFFFF));
  endtask

  task automatic check_rx_counters();
    bit [63:0] cmds[$], answers[$];
    for (int i = 0; i < 8; i++) cmds.push_back(cmd_read(4, i));
    cfg_exchange(cmds, answers);
    foreach (answers[i]) if (answers[i][62]) fail($sformatf("rx register %0d read with error", i));
    if (answers[1][31:0] != rx_fault_counts[FAULT_CRC])
      fail($sformatf("RX_CRC_ERRORS %0d, expected %0d", answers[1][31:0], rx_fault_counts[FAULT_CRC]));
    if (answers[2][31:0] != rx_fault_counts[FAULT_CV] + rx_fault_counts[FAULT_KWORD])
      fail($sformatf("RX_CODE_ERRORS %0d, expected %0d", answers[2][31:0], rx_fault_counts[FAULT_CV] + rx_fault_counts[FAULT_KWORD]));
    if (answers[3][31:0] != rx_fault_counts[FAULT_SHORT] + rx_fault_counts[FAULT_LONG] + rx_fault_counts[FAULT_EOFA]
                            + rx_fault_counts[FAULT_NO_EOF])
      fail($sformatf("RX_FORMAT_ERRORS %0d, expected %0d", answers[3][31:0], rx_fault_counts[FAULT_SHORT]
                     + rx_fault_counts[FAULT_LONG] + rx_fault_counts[FAULT_EOFA] + rx_fault_counts[FAULT_NO_EOF]));
    if (answers[4][31:0] != 0) fail($sformatf("RX_OVERFLOWS %0d, expected 0", answers[4][31:0]));
    if (answers[5][31:0] != far_rrdy_sent) fail($sformatf("RX_RRDY %0d, %0d sent", answers[5][31:0], far_rrdy_sent));
    if (answers[6][31:0] != 0) fail($sformatf("RX_LR %0d, none sent", answers[6][31:0]));
    if (answers[7][31:0] != 0) fail($sformatf("RX_LOST %0d without an rx reset", answers[7][31:0]));
    if (answers[0][31:0] != rx_sent_good && answers[0][31:0] != rx_sent_good + rx_fault_counts.sum())
      fail($sformatf("RX_FRAMES %0d, %0d good frames sent", answers[0][31:0], rx_sent_good));
  endtask

  task automatic check_tx_counters();
    bit [63:0] cmds[$], answers[$];
    for (int i = 0; i < 4; i++) cmds.push_back(cmd_read(5, i));
    cfg_exchange(cmds, answers);
    foreach (answers[i]) if (answers[i][62]) fail($sformatf("tx register %0d read with error", i));
    if (answers[0][31:0] != tx_sofs_since_up)
      fail($sformatf("TX_FRAMES %0d, %0d frames seen since the link came up", answers[0][31:0], tx_sofs_since_up));
    if (answers[1][31:0] != tx_aborts_since_up)
      fail($sformatf("TX_ABORTS %0d, %0d seen since the link came up", answers[1][31:0], tx_aborts_since_up));
    if (answers[2][31:0] != tx_rrdy_since_up)
      fail($sformatf("TX_RRDY %0d, %0d seen since the link came up", answers[2][31:0], tx_rrdy_since_up));
  endtask

  // =========================================================================
  // TESTS
  // =========================================================================
  // SHARED PIECES

  task automatic calibrate();
    fc_frame f = rx_frame(1, 0);
    realtime start = $realtime;
    send_rx(f);
    while (f.deliver_time == 0 && $realtime - start < 30000.0) @(negedge core_clk);
    if (f.deliver_time == 0) fail($sformatf("calibration frame %0d not delivered", f.serial));
  endtask

  task automatic wait_far_credit();
    realtime start = $realtime;
    while ((far_credit < BB_CREDIT || rx_in_frame) && $realtime - start < 20000.0) @(negedge rx_clk);
    if (far_credit < BB_CREDIT) fail($sformatf("far end holds %0d of %0d credits", far_credit, BB_CREDIT));
  endtask

  task automatic wait_cycle_start();
    int count = cycle_edges.size();
    realtime start = $realtime;
    while (cycle_edges.size() == count && $realtime - start < 20000.0) @(negedge time_clk);
    if (cycle_edges.size() == count) fail("no schedule cycle start");
  endtask

  task automatic start_cycles(int period);
    reg_write(0, 5, period);
    sync_period = period;
    next_pulse = tick_at($realtime) + 40;
    wait_cycle_start();
  endtask

  // offset in ticks of the current time in the latest cycle
  function automatic real cycle_offset();
    int c = cycle_edges.size() - 1;
    return (c < 0) ? 0.0 : ($realtime - cycle_edges[c]) / 10.0;
  endfunction

  task automatic wait_offset(real offset);
    while (cycle_offset() < offset) @(negedge time_clk);
  endtask

  // WORKLOAD
  task automatic test_workload();
    int n = 45;
    fc_frame first, last, f;
    real rx_pct, tx_pct, in_bits, out_bits, words;
    rx_timeout = 15000.0;
    bring_up();
    start_cycles(1000);
    calibrate();
    wait_far_credit();

    // minimum frames both ways at line rate
    tx_rate_on = 1;
    tx_rate_frames = 0;
    for (int i = 0; i < n; i++) begin
      f = rx_frame(1 + i % 8, 0);
      if (i == 0) first = f;
      last = f;
      send_rx(f);
      send_fab(fab_frame(i % NUM_QUEUES, 0));
    end
    wait_rx_delivered(40000.0);
    wait_tx_idle();
    tx_rate_on = 0;
    words = (last.eof_time - (first.sof_time - (rx_period - rx_high))) / rx_period + 7.0;
    rx_pct = 100.0 * 15.0 * n / words;
    tx_pct = (tx_rate_frames > 1) ? 100.0 * 15.0 * (tx_rate_frames - 1) / ((tx_last_sof - tx_first_sof) / tx_period) : 0.0;
    if (tx_rate_frames != n) fail($sformatf("%0d of %0d frames timed on the transmit link", tx_rate_frames, n));
    $display("FIGURE rx_line_rate_pct %0.1f", rx_pct);
    $display("FIGURE tx_line_rate_pct %0.1f", tx_pct);

    // R_RDYs ahead of the Idles while the next frame already waits
    // A GUARD_WORDS of 128 takes each selection early, so every EOF finds the next frame
    // whole in the elastic buffer. The far end sends minimum frames past its credit, so about
    // nine R_RDYs are released during each frame, and all of them must lead its gap.
    reg_write(0, 7, 128);
    wait_far_credit();
    rrdy_prompt_base = rrdy_from_port;
    rrdy_prompt_eofs.delete();
    rrdy_prompt_on = 1;
    for (int i = 0; i < 4; i++) send_fab(fab_frame(i, 120));
    #(1500.0);
    for (int i = 0; i < 30; i++) begin
      f = rx_frame(1 + i % 8, 0);
      f.ignore_credit = 1;
      send_rx(f);
    end
    wait_rx_delivered(40000.0);
    wait_tx_idle();
    rrdy_prompt_on = 0;
    reg_write(0, 7, 24);
    far_credit -= 30;
    wait_far_credit();
    if (rrdy_prompt_checked < 3) fail($sformatf("only %0d transmitted gaps checked for their R_RDYs", rrdy_prompt_checked));
    note($sformatf("R_RDY lead: %0d gaps checked, R_RDYs %0.1f to %0.1f ns after their EOF",
                   rrdy_prompt_checked, rrdy_lag_least, rrdy_lag_most));

    // burst of full-size frames from the crossbar, while the link keeps receiving
    in_burst_on = 1;
    for (int i = 0; i < 3; i++) send_fab(fab_frame(2 + i, 528));
    for (int i = 0; i < 6; i++) send_rx(rx_frame(1 + i, rand_range(0, 20)));
    while (xbar_pending.size() > 0 || xbar_frame != null) @(negedge core_clk);
    in_burst_on = 0;
    in_bits = 64.0 * in_burst_beats / (in_burst_last - in_burst_first + 1);
    $display("FIGURE fabric_in_bits_per_cycle %0.2f", in_bits);

    // full ingress buffer drained into the crossbar
    wait_rx_delivered();
    wait_far_credit();
    out_withhold = 1;
    for (int i = 0; i < 3; i++) send_rx(rx_frame(1 + i, 528));
    wait_rx_sent();
    #(2000.0);
    out_delay_max = 1;
    out_burst_on = 1;
    out_release_time = $realtime;
    out_withhold = 0;
    wait_rx_delivered();
    out_burst_on = 0;
    out_delay_max = 3;
    out_bits = 64.0 * out_burst_beats / (out_burst_last - out_burst_first + 1);
    $display("FIGURE fabric_out_bits_per_cycle %0.2f", out_bits);

    // time records and corrections, with traffic both ways
    pending_corr_tick.push_back(tick_at($realtime) + 3);
    pending_corr_value.push_back(40);
    #(100.0);
    for (int i = 0; i < 4; i++) begin
      send_rx(rx_frame(2, 2, TYPE_SYNC));
      send_fab(fab_frame(7, 4, TYPE_SYNC));
      send_rx(rx_frame(3, rand_range(0, 30)));
      send_fab(fab_frame(rand_range(0, NUM_QUEUES - 1), rand_range(0, 30)));
    end
    drain();
    wait_tx_idle();
    check_policing_counters();
    if (rx_sync_wait.size() > 0 || tx_sync_wait.size() > 0 || tx_record_id.size() > 0 || rx_record_id.size() > 0) fail("time records missing");
  endtask

  // POLICING
  int window_targets[4] = '{200, 270, 470, 540};
  bit [63:0] param_reads[$];
  bit [63:0] param_answers[$];
  bit        param_reads_done = 0;

  task automatic test_policing();
    pol_param_t p;
    fc_frame f;
    longint m;
    bring_up();
    start_cycles(1000);
    calibrate();

    // latency at every grid phase: the start moves by one core cycle per frame
    latency_check = 1;
    for (int k = 0; k < 24; k++) begin
      repeat (k) @(negedge core_clk);
      send_rx(rx_frame(1 + k % 8, (k % 3 == 0) ? 0 : rand_range(1, 40)));
      wait_rx_delivered();
    end

    // back-to-back frames of one VL at line rate
    wait_far_credit();
    for (int k = 0; k < 12; k++) send_rx(rx_frame(2, 0));
    wait_rx_delivered();
    latency_check = 0;
    note($sformatf("policing latency: %0d frames, worst %0.2f core cycles", latency_checked, latency_worst));

    // token bucket, disabled VL, longest frame
    p = open_param();
    p.qid = 9;
    p.rate = 64;
    p.depth = 20;
    set_vls(20, 1, p, 0);
    p = open_param();
    p.enable = 0;
    set_vls(21, 1, p, 0);
    p = open_param();
    p.max_words = 10;
    p.qid = 30;
    set_vls(22, 1, p, 0);
    for (int k = 0; k < 6; k++) send_rx(rx_frame(20, 0));
    send_rx(rx_frame(21, 0));
    send_rx(rx_frame(22, 0));
    send_rx(rx_frame(22, 6));
    send_rx(rx_frame(22, 4));
    send_rx(rx_frame(21, 3));
    send_rx(rx_frame(1, 0));
    wait_rx_delivered();
    #(3500.0);
    for (int k = 0; k < 3; k++) send_rx(rx_frame(20, 0));
    send_rx(rx_frame(1, 0));
    wait_rx_delivered();

    // acceptance window of a time-triggered VL, [256, 512) ticks
    p = open_param();
    p.tt = 1;
    p.win_open = 8;
    p.win_width = 8;
    p.qid = 17;
    set_vls(23, 1, p, 0);
    wait_cycle_start();
    m = cycle_ticks[cycle_ticks.size() - 1];
    for (int i = 0; i < 4; i++) begin
      f = rx_frame(23, 0);
      f.start_tick = m + window_targets[i];
      send_rx(f);
    end
    send_rx(rx_frame(1, 0));
    wait_rx_delivered();

    // back-to-back decisions of one VL from a held ingress buffer
    p = open_param();
    p.rate = 16;
    p.depth = 30;
    p.qid = 24;
    set_vls(24, 1, p, 0);
    p = open_param();
    p.tt = 1;
    p.win_open = 0;
    p.win_width = 2047;
    p.qid = 25;
    set_vls(25, 1, p, 0);
    p.win_open = 40;
    p.win_width = 8;
    p.qid = 26;
    set_vls(26, 1, p, 0);
    wait_far_credit();
    out_withhold = 1;
    send_rx(rx_frame(1, 200));
    for (int k = 0; k < 8; k++) send_rx(rx_frame(24, 0));
    for (int k = 0; k < 6; k++) send_rx(rx_frame(25 + k % 2, 0));
    wait_rx_sent();
    #(1500.0);
    out_release_time = $realtime;
    out_withhold = 0;
    send_rx(rx_frame(1, 0));
    wait_rx_delivered();

    // decisions while configuration reads of POL_PARAM use the same macro
    // The entries read alternate between a window that always holds and one that never does.
    p = open_param();
    p.tt = 1;
    p.win_open = 0;
    p.win_width = 2047;
    p.qid = 28;
    set_vls(28, 1, p, 0);
    p.win_open = 40;
    p.win_width = 8;
    p.qid = 29;
    set_vls(29, 1, p, 0);
    // A response of 160 commands kept data frames off fab_out for over 5 us, so each request
    // holds 40 reads and the time-out is raised.
    rx_timeout = 15000.0;
    wait_far_credit();
    for (int round = 0; round < 2; round++) begin
      realtime start = $realtime;
      param_reads.delete();
      for (int k = 0; k < 40; k++) param_reads.push_back(cmd_read(1, 2 * (28 + k % 2) + (k / 2) % 2));
      param_reads_done = 0;
      fork
        begin
          cfg_exchange(param_reads, param_answers);
          param_reads_done = 1;
        end
      join_none
      for (int k = 0; k < 30 && !param_reads_done; k++) begin
        send_rx(rx_frame(28 + k % 2, 0));
        wait_rx_sent();
      end
      wait_until(param_reads_done, 40000.0, "POL_PARAM reads");
      if (round == 0) note($sformatf("40 POL_PARAM reads answered in %0.1f ns", $realtime - start));
      foreach (param_answers[k]) begin
        bit [63:0] entry = pack_param(vls[28 + k % 2].param);
        bit [31:0] half = ((k / 2) % 2) ? entry[63:32] : entry[31:0];
        if (param_answers[k][62] || param_answers[k][31:0] != half)
          fail($sformatf("POL_PARAM read %0d during traffic answered %h, expected %h", k, param_answers[k], half));
      end
    end
    send_rx(rx_frame(1, 0));
    wait_rx_delivered();
    rx_timeout = 5000.0;

    // lengths either side of MAX_WORDS decided back to back
    p = open_param();
    p.max_words = 7;
    p.qid = 27;
    set_vls(27, 1, p, 0);
    wait_far_credit();
    out_withhold = 1;
    send_rx(rx_frame(1, 200));
    for (int k = 0; k < 8; k++) send_rx(rx_frame(27, (k % 2 == 0) ? 0 : 2));
    wait_rx_sent();
    #(1500.0);
    out_release_time = $realtime;
    out_withhold = 0;
    send_rx(rx_frame(1, 0));
    wait_rx_delivered();

    check_pol_state(20);
    check_pol_state(21);
    check_pol_state(22);
    check_pol_state(23);
    check_pol_state(24);
    check_pol_state(25);
    check_pol_state(26);
    check_pol_state(27);
    check_pol_state(28);
    check_pol_state(29);
    if (vls[28].drops != 0) fail($sformatf("model expects no drops on VL 28, has %0d", vls[28].drops));
    if (vls[27].drops != 4) fail($sformatf("model expects 4 drops on VL 27, has %0d", vls[27].drops));
    if (vls[25].drops != 0 || vls[26].drops != 3)
      fail($sformatf("model expects 0 and 3 drops on VLs 25 and 26, has %0d and %0d", vls[25].drops, vls[26].drops));
    if (vls[23].drops != 2) fail($sformatf("model expects 2 drops on VL 23, has %0d", vls[23].drops));
    if (vls[24].drops != 3) fail($sformatf("model expects 3 drops on VL 24, has %0d", vls[24].drops));
    check_policing_counters();
    drain();
  endtask

  // SCHEDULE
  localparam int OTHERS = 20'hFFFFF & ~(20'h00020 | 20'h00200);
  localparam int OTHERS_BASE = OTHERS & ~(20'h00800 | 20'h08000);

  task automatic load_table(int bench_table, longint offsets[$], int gates[$]);
    bit [63:0] cmds[$], answers[$];
    sched_offset[bench_table] = offsets;
    sched_gates[bench_table] = gates;
    foreach (offsets[e]) begin
      bit [63:0] value = (64'(gates[e]) << 24) | 64'(offsets[e]);
      cmds.push_back(cmd_write(3, 2 * e, value[31:0]));
      cmds.push_back(cmd_write(3, 2 * e + 1, value[63:32]));
    end
    cmds.push_back(cmd_write(0, 6, offsets.size()));
    cfg_exchange(cmds, answers);
    foreach (answers[i]) if (answers[i][62]) fail("schedule write answered with error");
  endtask

  task automatic swap_tables(int bench_table, real offset = 15);
    bit [31:0] status;
    bit [63:0] cmds[$], answers[$];
    wait_cycle_start();
    wait_offset(offset);
    cmds.push_back(cmd_write(0, 1, 2));
    cmds.push_back(cmd_read(0, 2));
    cfg_exchange(cmds, answers);
    sched_next_bench = bench_table;
    swap_armed = 1;
    if (answers[0][62] || !answers[1][2]) fail($sformatf("STATUS %h after CTRL.SWAP", answers[1][31:0]));
  endtask

  task automatic test_schedule();
    fc_frame f;
    bit [31:0] status;
    int c;
    real spacing;
    bring_up();
    start_cycles(301);

    // credit-based shaper, 64-byte frames at a quarter byte per cycle
    reg_write(0, 'h13, (1 << 16) | 64);
    shaper_queue = 3;
    shaper_sofs.delete();
    for (int i = 0; i < 5; i++) send_fab(fab_frame(3, 10));
    send_fab(fab_frame(12, 0));
    wait_tx_idle();
    for (int i = 1; i < shaper_sofs.size(); i++) begin
      spacing = core_cycles(shaper_sofs[i] - shaper_sofs[i - 1]);
      if (spacing < 256.0 - 8.0 || spacing > 256.0 + 24.0)
        fail($sformatf("shaped frames %0.1f core cycles apart, expected 256", spacing));
    end
    if (shaper_sofs.size() != 5) fail($sformatf("%0d shaped frames timed", shaper_sofs.size()));
    shaper_queue = -1;
    reg_write(0, 'h13, 0);

    // gates of queues 5 and 9
    load_table(0, '{0, 100, 160, 260}, '{OTHERS, OTHERS | 16'h0020, OTHERS | 16'h0200, OTHERS});
    swap_tables(0);
    wait_cycle_start();
    reg_read_ok(0, 2, status, "STATUS");
    if (status[2] || !status[1]) fail($sformatf("STATUS %h after the swap", status));

    // gate opening and guard band at drifting clock phases
    for (int k = 0; k < 12; k++) begin
      wait_cycle_start();
      c = cycle_edges.size() - 1;
      if (k == 5) begin
        next_pulse -= 37;
        pending_corr_tick.push_back(tick_at($realtime) + 60);
        pending_corr_value.push_back(25);
      end
      if (k == 8) skip_pulses = 1;
      wait_offset(20);
      f = fab_frame(5, 0);
      probe_serial = f.serial;
      probe_open_edge = cycle_edges[c] + 100 * 10.0;
      send_fab(f);
      for (int i = 0; i < 2; i++) send_fab(fab_frame(9, rand_range(0, 24)));
      // open queues get frames once the gated windows are over, to leave the link idle at offset 100
      if (k % 3 == 0 && k != 4 && k != 7) begin
        wait_offset(265);
        send_fab(fab_frame(rand_range(10, NUM_QUEUES - 1), rand_range(0, 30)));
      end
    end

    // Two long frames of queue 9 do not fit in its 100-tick window together, so the second waits
    // for the next cycle and a backlog of up to 12 frames can be left. One frame leaves per cycle
    // at least, so allow 14 cycles.
    wait_tx_idle(14 * 301 * 10.0);

    // swap at a cycle boundary, requested while the next cycle's entries are already fetched:
    // queue 5 waits for the new table, open from offset 0
    load_table(1, '{0, 60, 250}, '{OTHERS | 16'h0020, OTHERS | 16'h0200, OTHERS});
    swap_tables(1, 170);
    table_write(3, 6, 64'h5, 1);
    wait_offset(170);
    f = fab_frame(5, 0);
    probe_serial = f.serial;
    probe_open_edge = 1.0e12;
    send_fab(f);
    wait_cycle_start();
    probe_open_edge = cycle_edges[cycle_edges.size() - 1];
    wait_tx_idle(10000.0);
    for (int k = 0; k < 3; k++) begin
      wait_cycle_start();
      send_fab(fab_frame(5, rand_range(0, 8)));
      send_fab(fab_frame(9, rand_range(0, 30)));
    end
    wait_tx_idle(20000.0);
    reg_read_ok(0, 2, status, "STATUS");
    if (status[1] || status[2]) fail($sformatf("STATUS %h after the second swap", status));

    // Guard band at its limit: the window of queue 11 at offset 40 is one tick shorter than a
    // minimum frame's wire time of 49 ticks and must be passed over, the one at 230 is long
    // enough. Queue 15 opens at 88 for 30 ticks and stays open in the next entry, so its close is
    // the start of the entry after that and its waiting frame must leave at once.
    load_table(0, '{0, 40, 88, 118, 230}, '{OTHERS_BASE, OTHERS_BASE | 20'h00800, OTHERS_BASE | 20'h08000,
                                            OTHERS_BASE | 20'h08000, OTHERS_BASE | 20'h00800});
    swap_tables(0);
    wait_cycle_start();
    c = cycle_edges.size() - 1;
    wait_offset(20);
    f = fab_frame(15, 0);
    probe_serial = f.serial;
    probe_open_edge = cycle_edges[c] + 88 * 10.0;
    send_fab(f);
    f = fab_frame(11, 0);
    send_fab(f);
    wait_tx_idle(10000.0);
    if (f.deliver_time > 0 && f.deliver_time < cycle_edges[c] + 230 * 10.0)
      fail($sformatf("frame %0d of queue 11 left before offset 230", f.serial));
    note($sformatf("schedule: %0d gate openings, worst %0.1f tx cycles; %0d frames checked against gates",
                   probes_checked, probe_worst, gate_checked));
    if (probes_checked != 14) fail($sformatf("%0d of 14 gate openings measured", probes_checked));
    drain();
  endtask

  // DELIMITERS
  task automatic test_delimiters();
    int codes[6][2] = '{'{0, 0}, '{1, 0}, '{1, 1}, '{2, 0}, '{3, 0}, '{4, 1}};
    fc_frame f;
    bring_up();
    calibrate();
    for (int round = 0; round < 2; round++)
      for (int i = 0; i < 6; i++) begin
        f = rx_frame(3 + round, rand_range(0, 12));
        f.sof_code = codes[i][0];
        f.eof_code = codes[i][1];
        send_rx(f);
        f = fab_frame(6 + round * 4, rand_range(0, 12));
        f.sof_code = codes[i][0];
        f.eof_code = codes[i][1];
        send_fab(f);
      end
    drain();
    wait_tx_idle();
  endtask

  // CONFIGURATION
  int reset_offsets[7] = '{0, 3, 4, 5, 6, 7, 8};
  int reset_values[7] = '{ID_VALUE, 3, 0, 100000, 0, 24, 65536};

  // Alternate STATUS reads with reads of a domain: a domain read between two STATUS reads
  // that both show the domain in reset must be answered with the error bit.
  task automatic reset_window_reads(input bit [63:0] first, input int space, input int status_bit,
                                    output int windows, input bit check_data = 0, input bit [31:0] expected = 0);
    bit [63:0] cmds[$], answers[$];
    windows = 0;
    if (first[63]) cmds.push_back(first);
    for (int i = 0; i < 40; i++) begin
      cmds.push_back(cmd_read(0, 2));
      cmds.push_back(cmd_read(space, 0));
    end
    cmds.push_back(cmd_read(0, 2));
    cfg_exchange(cmds, answers);
    if (first[63]) void'(answers.pop_front());
    for (int i = 0; i < 40; i++) begin
      bit shown_before = answers[2 * i][status_bit];
      bit shown_after = answers[2 * i + 2][status_bit];
      if (answers[2 * i][62]) fail("STATUS read with error");
      if (shown_before && shown_after) begin
        windows++;
        if (!answers[2 * i + 1][62]) fail($sformatf("space %0d read while its domain is in reset answered without error", space));
      end else if (!shown_before && !shown_after && answers[2 * i + 1][62]) begin
        fail($sformatf("space %0d read answered with error while its domain runs", space));
      end
      if (check_data && !answers[2 * i + 1][62] && answers[2 * i + 1][31:0] != expected)
        fail($sformatf("space %0d offset 0 read %0d near a restart, expected %0d", space, answers[2 * i + 1][31:0], expected));
    end
  endtask

  task automatic test_config();
    bit [63:0] cmds[$], answers[$];
    bit [31:0] values[$];
    bit [63:0] entries[$];
    bit [31:0] data, status, frames_before;
    bit error;
    int resets_seen;
    bring_up();
    calibrate();

    // reset values
    cmds.delete();
    for (int i = 0; i < 7; i++) cmds.push_back(cmd_read(0, reset_offsets[i]));
    for (int q = 0; q < NUM_QUEUES; q++) cmds.push_back(cmd_read(0, 'h10 + q));
    cmds.push_back(cmd_read(0, 2));
    cfg_exchange(cmds, answers);
    begin
      for (int i = 0; i < 7; i++)
        if (answers[i][62] || answers[i][31:0] != reset_values[i])
          fail($sformatf("register %h reads %h (error %0d), reset value %h", answers[i][43:32], answers[i][31:0],
                         answers[i][62], reset_values[i]));
      for (int q = 0; q < NUM_QUEUES; q++)
        if (answers[7 + q][62] || answers[7 + q][31:0] != 0) fail($sformatf("IDLE_SLOPE_%0d reads %h", q, answers[7 + q][31:0]));
      if (answers[7 + NUM_QUEUES][62] || answers[7 + NUM_QUEUES][4:0] != 5'b00001)
        fail($sformatf("STATUS reads %h", answers[7 + NUM_QUEUES][31:0]));
    end

    // read-write registers, written and read back in one frame
    cmds.delete();
    values.delete();
    values.push_back(3);
    values.push_back(rand_range(1, 31));
    values.push_back(rand_range(500, 200000));
    values.push_back(rand_range(0, 1023));
    values.push_back(rand_range(24, 255));
    values.push_back(rand_range(1000, 1 << 23));
    foreach (values[i]) cmds.push_back(cmd_write(0, reset_offsets[i + 1], values[i]));
    for (int q = 0; q < NUM_QUEUES; q++) cmds.push_back(cmd_write(0, 'h10 + q, rand32() & 32'h1FFFF));
    foreach (values[i]) cmds.push_back(cmd_read(0, reset_offsets[i + 1]));
    for (int q = 0; q < NUM_QUEUES; q++) cmds.push_back(cmd_read(0, 'h10 + q));
    cfg_qid_settling = 1;
    cfg_exchange(cmds, answers);
    cfg_qid_settling = 0;
    foreach (cmds[i]) if (cmds[i][63]) note_write(0, cmds[i][43:32], cmds[i][31:0]);
    for (int i = 0; i < 6 + NUM_QUEUES; i++) begin
      bit [63:0] read_answer = answers[6 + NUM_QUEUES + i];
      if (answers[i][62] || read_answer[62] || read_answer[31:0] != cmds[i][31:0])
        fail($sformatf("register %h written %h reads %h", cmds[i][43:32], cmds[i][31:0], read_answer[31:0]));
    end
    reg_expect(0, 0, ID_VALUE, "ID");
    if (cfg_answer_qid != values[1]) fail($sformatf("answer qid %0d after CFG_QID %0d", cfg_answer_qid, values[1]));
    cmds.delete();
    for (int i = 3; i < 7; i++) cmds.push_back(cmd_write(0, reset_offsets[i], reset_values[i]));
    for (int q = 0; q < NUM_QUEUES; q++) cmds.push_back(cmd_write(0, 'h10 + q, 0));
    cfg_exchange(cmds, answers);
    foreach (cmds[i]) note_write(0, cmds[i][43:32], cmds[i][31:0]);

    // tables: POL_PARAM, POL_STATE and the shadow schedule
    for (int space = 1; space <= 3; space++) begin
      int first = (space == 1) ? 480 : (space == 2) ? 400 : 0;
      cmds.delete();
      entries.delete();
      for (int i = 0; i < 16; i++) begin
        bit [63:0] value = {rand32(), rand32()};
        int index = (space == 1 && i == 15) ? 511 : first + i;
        if (space == 3) value = (64'(rand32() & 32'hFFFFF) << 24) | (i * 50);
        entries.push_back(value);
        cmds.push_back(cmd_write(space, 2 * index, value[31:0]));
        cmds.push_back(cmd_write(space, 2 * index + 1, value[63:32]));
      end
      for (int i = 0; i < 16; i++) begin
        int index = (space == 1 && i == 15) ? 511 : first + i;
        cmds.push_back(cmd_read(space, 2 * index));
        cmds.push_back(cmd_read(space, 2 * index + 1));
      end
      cfg_exchange(cmds, answers);
      foreach (cmds[i]) if (cmds[i][63]) note_write(space, cmds[i][43:32], cmds[i][31:0]);
      for (int i = 0; i < 16; i++) begin
        bit [63:0] read_value = {answers[32 + 2 * i + 1][31:0], answers[32 + 2 * i][31:0]};
        if (answers[32 + 2 * i][62] || answers[33 + 2 * i][62] || read_value != entries[i])
          fail($sformatf("space %0d entry %0d written %h reads %h", space, cmds[2 * i][43:33], entries[i], read_value));
      end
    end

    // a low half is held until the high half is written
    begin
      bit [63:0] value;
      table_read(1, 300, value);
      if (value != 0) fail($sformatf("POL_PARAM 300 reads %h after reset", value));
      reg_write(1, 600, 32'h1234_5679);
      table_read(1, 300, value);
      if (value != 0) fail($sformatf("POL_PARAM 300 reads %h after a low-half write alone", value));
      reg_write(1, 601, 32'h0000_0042);
      table_read(1, 300, value);
      if (value != 64'h0000_0042_1234_5679) fail($sformatf("POL_PARAM 300 reads %h", value));
      table_write(1, 300, 64'd0);
    end

    // time registers
    reg_write(6, 8, 321);
    reg_expect(6, 8, 321, "TX_TS_LEAD");
    reg_write(6, 8, 0);
    cmds.delete();
    cmds.push_back(cmd_read(6, 0));
    cmds.push_back(cmd_read(6, 1));
    cmds.push_back(cmd_read(6, 2));
    cmds.push_back(cmd_read(6, 0));
    cmds.push_back(cmd_read(6, 1));
    cmds.push_back(cmd_read(6, 2));
    cfg_exchange(cmds, answers);
    begin
      longint first_time = {answers[1][31:0], answers[0][31:0]};
      longint second_time = {answers[4][31:0], answers[3][31:0]};
      int first_tick = answers[2][23:0];
      int second_tick = answers[5][23:0];
      foreach (answers[i]) if (answers[i][62]) fail("time register read with error");
      if (second_time < first_time || second_time - first_time > 2000)
        fail($sformatf("local time reads %0d then %0d", first_time, second_time));
      if (second_tick < first_tick || second_tick - first_tick > 200)
        fail($sformatf("tick reads %0d then %0d", first_tick, second_tick));
      if (first_time < 10 * longint'(first_tick) - 10000)
        fail($sformatf("local time %0d behind tick %0d", first_time, first_tick));
    end

    // unknown addresses
    cmds.delete();
    cmds.push_back(cmd_read(7, 0));
    cmds.push_back(cmd_read(9, 3));
    cmds.push_back(cmd_read(15, 'hFFF));
    cmds.push_back(cmd_read(0, 'h0FF));
    cmds.push_back(cmd_read(0, 'h049));
    cmds.push_back(cmd_read(4, 8));
    cmds.push_back(cmd_read(5, 4));
    cmds.push_back(cmd_read(6, 9));
    cmds.push_back(cmd_write(8, 1, 32'h55));
    cmds.push_back(cmd_read(0, 'h00C));
    cmds.push_back(cmd_read(1, 'h400));
    cmds.push_back(cmd_read(3, 'hC01));
    cmds.push_back(cmd_read(6, 'h010));
    cmds.push_back(cmd_read(6, 7));
    cmds.push_back(cmd_write(6, 2, 32'h77));
    cmds.push_back(cmd_write(4, 0, 32'h12));
    cmds.push_back(cmd_write(5, 1, 32'h34));
    cmds.push_back(cmd_write(0, 0, 32'h99));
    cmds.push_back(cmd_write(0, 2, 32'h1F));
    cmds.push_back(cmd_write(0, 'h045, 32'h5));
    cmds.push_back(cmd_read(0, 0));
    cfg_exchange(cmds, answers);
    for (int i = 0; i < cmds.size() - 1; i++)
      if (!answers[i][62]) fail($sformatf("access to unknown or read-only address %h answered without error", cmds[i][47:32]));
    if (answers[cmds.size() - 1][62] || answers[cmds.size() - 1][31:0] != ID_VALUE) fail("ID read after unknown addresses");
    reg_expect(0, 0, ID_VALUE, "ID after a refused write");
    reg_read_ok(0, 'h045, data, "POL_DROPS");
    if (data != model_pol_drops) fail($sformatf("POL_DROPS %0d after a refused write, model %0d", data, model_pol_drops));

    // a request without commands is answered with its header alone
    cmds.delete();
    cfg_exchange(cmds, answers);
    if (answers.size() != 0) fail($sformatf("%0d answer beats to a request without commands", answers.size()));

    // refused shadow writes while a swap is pending
    reg_write(0, 6, 0);
    start_cycles(1500);
    wait_offset(20);
    cmds.delete();
    cmds.push_back(cmd_write(0, 1, 2));
    cmds.push_back(cmd_write(3, 0, 0));
    cmds.push_back(cmd_write(3, 1, 0));
    cmds.push_back(cmd_read(0, 2));
    cfg_exchange(cmds, answers);
    if (answers[0][62] || !answers[1][62] || !answers[2][62])
      fail($sformatf("shadow writes after CTRL.SWAP answered with errors %0d %0d", answers[1][62], answers[2][62]));
    if (!answers[3][2]) fail($sformatf("STATUS %h shows no swap pending", answers[3][31:0]));
    wait_cycle_start();
    wait_offset(20);
    reg_read_ok(0, 2, status, "STATUS");
    if (status[2] || !status[1]) fail($sformatf("STATUS %h after the cycle start", status));
    table_write(3, 0, 64'h0);
    sync_period = 0;
    reg_write(0, 5, 100000);

    // an access to the rx domain while it is in reset
    reg_read_ok(4, 0, frames_before, "RX_FRAMES");
    allow_eofa = 1;
    rx_los = 1;
    time_cycles(20);
    reset_window_reads(64'd0, 4, 3, resets_seen);
    if (resets_seen == 0) fail("STATUS never showed rx in reset while rx_los is high");
    reg_expect(0, 0, ID_VALUE, "ID while rx is in reset");
    begin
      int links = link_ups;
      realtime start = $realtime;
      rx_los = 0;
      reset_activity = 1;
      while (link_ups == links && $realtime - start < 20000.0) @(negedge rx_clk);
      if (link_ups == links) fail("no link reset after the rx restart");
    end
    wait_link();
    reg_read_ok(0, 2, status, "STATUS");
    if (status[4:0] != 5'b00001 && status[4:0] != 5'b00011) fail($sformatf("STATUS %h after the rx restart", status));
    reg_read_ok(4, 0, data, "RX_FRAMES");
    if (data != frames_before) fail($sformatf("RX_FRAMES %0d after an rx reset, %0d before", data, frames_before));

    // an access to the tx domain while it is in reset
    reset_window_reads(cmd_write(0, 1, 1), 5, 4, resets_seen);
    if (resets_seen == 0) fail("STATUS never showed tx in reset after a link reset by CTRL");
    wait_link();

    // the port sends exactly BB_CREDIT frames without an R_RDY
    for (int round = 0; round < 2; round++) begin
      int credit = (round == 0) ? 6 : 3;
      int sent_before;
      int links = link_ups;
      reg_write(0, 3, credit);
      reg_write(0, 1, 1);
      while (link_ups == links) @(negedge rx_clk);
      wait_link();
      if (round == 1) break;
      far_hold_rrdy = 1;
      sent_before = tx_frames_seen;
      for (int i = 0; i < 9; i++) send_fab(fab_frame(rand_range(0, NUM_QUEUES - 1), rand_range(0, 6)));
      #(6000.0);
      if (tx_frames_seen - sent_before != credit)
        fail($sformatf("%0d frames sent on a link credit of %0d with R_RDYs held", tx_frames_seen - sent_before, credit));

      // each single R_RDY lets exactly one more frame go
      for (int i = 0; i < 3; i++) begin
        sent_before = tx_frames_seen;
        far_rrdy_allow = 1;
        #(3000.0);
        if (far_rrdy_allow != 0) fail("far end could not return a single R_RDY");
        if (tx_frames_seen - sent_before != 1)
          fail($sformatf("%0d frames sent for one R_RDY", tx_frames_seen - sent_before));
      end
      far_hold_rrdy = 0;
      wait_tx_idle();
    end
    allow_eofa = 0;

    // a long request
    cmds.delete();
    for (int i = 0; i < 200; i++) cmds.push_back(cmd_read(0, 0));
    cfg_exchange(cmds, answers);
    foreach (answers[i]) if (answers[i][62] || answers[i][31:0] != ID_VALUE) begin
      fail($sformatf("read %0d of a long request answered %h", i, answers[i]));
      break;
    end
    for (int i = 0; i < 4; i++) begin
      send_rx(rx_frame(1 + i, rand_range(0, 8)));
      send_fab(fab_frame(rand_range(0, NUM_QUEUES - 1), rand_range(0, 8)));
    end
    drain();
    check_policing_counters();
  endtask

  // RESETS
  bit traffic_on = 0;

  task automatic background_traffic();
    while (traffic_on) begin
      if (rx_pending.size() < 2 && !far_pause) send_rx(rx_frame(rand_range(1, 8), rand_range(0, 60)));
      if (xbar_pending.size() < 2) send_fab(fab_frame(rand_range(0, NUM_QUEUES - 1), rand_range(0, 60)));
      #(rand_range(100, 400) * 1.0);
    end
  endtask

  // frames that a reset may take
  task automatic mark_rx_optional(realtime since);
    foreach (rx_expect[i]) if (rx_expect[i].eof_time == 0 || rx_expect[i].eof_time > since) rx_expect[i].optional = 1;
  endtask

  // A loss shows only once a later frame of its queue is sent, so frames that an earlier stop
  // may have taken are passed over and do not use up the count.
  task automatic mark_tx_optional(int per_queue);
    foreach (tx_expect[q]) begin
      int marked = 0;
      for (int i = 0; i < tx_expect[q].size() && marked < per_queue; i++)
        if (!tx_expect[q][i].optional) begin
          tx_expect[q][i].optional = 1;
          marked++;
        end
    end
    if (xbar_frame != null) xbar_frame.optional = 1;
    tx_loss_budget += 2;
  endtask

  task automatic mark_all_optional();
    foreach (rx_expect[i]) rx_expect[i].optional = 1;
    foreach (tx_expect[q]) foreach (tx_expect[q][i]) tx_expect[q][i].optional = 1;
    tx_loss_budget += 1000;
  endtask

  task automatic settle(int frames);
    // fresh traffic after a reset must all arrive
    int before_rx = model_rx_delivered;
    int before_tx = model_tx_delivered;
    realtime start = $realtime;
    while ((model_rx_delivered - before_rx < frames || model_tx_delivered - before_tx < frames)
           && $realtime - start < 30000.0)
      @(negedge core_clk);
    if (model_rx_delivered - before_rx < frames || model_tx_delivered - before_tx < frames)
      fail($sformatf("traffic did not resume after a reset (%0d received, %0d sent)",
                     model_rx_delivered - before_rx, model_tx_delivered - before_tx));
  endtask

  task automatic pulse_reset(ref logic signal, input logic active);
    @(negedge time_clk);
    signal = active;
    repeat (8) @(negedge time_clk);
    signal = ~active;
  endtask

  task automatic test_resets();
    bit [31:0] data;
    fc_frame f;
    realtime start;
    int links;
    rx_timeout = 4000.0;
    bring_up();
    calibrate();
    allow_eofa = 1;
    reset_activity = 1;
    traffic_on = 1;
    fork background_traffic(); join_none
    settle(4);

    // rx alone: loss of sync for 8 time_clk cycles in the middle of a frame
    note("resets: rx alone");
    f = rx_frame(4, 200);
    send_rx(f);
    while (rx_wire_frame != f || !rx_in_frame) @(negedge rx_clk);
    repeat (40) @(negedge rx_clk);
    mark_rx_optional($realtime - 300.0);
    mark_tx_optional(2);
    links = link_ups;
    rx_forbid = 1;
    pulse_reset(rx_los, 1);
    while (link_ups == links) @(negedge rx_clk);
    rx_forbid = 0;
    wait_link();
    settle(3);
    reg_read_ok(4, 7, data, "RX_LOST");
    if (data != 1) fail($sformatf("RX_LOST %0d after one frame cut by an rx reset", data));

    // link reset started by the far end
    note("resets: link reset started by the far end");
    while (rx_in_frame) @(negedge rx_clk);
    mark_rx_optional($realtime - 300.0);
    mark_tx_optional(2);
    links = link_ups;
    enter_link_reset(FAR_START);
    while (link_ups == links) @(negedge rx_clk);
    wait_link();
    settle(3);

    // link reset by CTRL
    note("resets: link reset by CTRL");
    mark_tx_optional(2);
    links = link_ups;
    reg_write(0, 1, 1);
    mark_rx_optional($realtime - 300.0);
    start = $realtime;
    while (link_ups == links && $realtime - start < 20000.0) @(negedge rx_clk);
    if (link_ups == links) fail("no link reset after CTRL[0]");
    wait_link();
    settle(3);
    reg_read_ok(6, 5, data, "TX_LOST");
    if (data > tx_aborts_seen) fail($sformatf("TX_LOST %0d with %0d frames ended in EOFa", data, tx_aborts_seen));
    reg_read_ok(6, 6, data, "stop counts");
    if (data[7:0] != 1 || data[15:8] < 2 || data[23:16] != 0)
      fail($sformatf("stop counts rx %0d tx %0d core %0d, expected 1, 2 or more, 0", data[7:0], data[15:8], data[23:16]));

    // core alone: port disable for 8 time_clk cycles
    note("resets: core alone");
    far_pause = 1;
    xbar_garbage = 1;
    mark_all_optional();
    pulse_reset(port_en, 0);
    start = $realtime;
    while (fab_ready === 1'b1 && $realtime - start < 2000.0) @(negedge core_clk);
    if (fab_ready === 1'b1) fail("fab_ready stayed high through a port disable");
    mark_all_optional();
    model_core_reset();
    while (cfg_busy) @(negedge core_clk);
    fork set_vls(1, 8, open_param()); join_none
    while (fab_ready !== 1'b1 && $realtime - start < 20000.0) @(negedge core_clk);
    xbar_garbage = 0;
    wait_link();
    while (cfg_busy) @(negedge core_clk);
    far_pause = 0;
    settle(4);
    reg_read_ok(6, 6, data, "stop counts");
    if (data[23:16] != 1) fail($sformatf("core stop count %0d after one port disable", data[23:16]));
    reg_read_ok(6, 4, data, "CORE_LOST");
    note($sformatf("CORE_LOST %0d after the port disable", data));
    reg_read_ok(6, 5, data, "TX_LOST");
    if (data > tx_aborts_seen) fail($sformatf("TX_LOST %0d with %0d frames ended in EOFa", data, tx_aborts_seen));

    // power-on reset in mid-traffic
    note("resets: power-on reset in mid-traffic");
    far_pause = 1;
    mark_all_optional();
    @(negedge time_clk);
    por_n = 0;
    armed = 0;
    repeat (8) @(negedge time_clk);
    por_n = 1;
    tx_in_frame = 0;
    out_open = 0;
    ready_seen = 0;
    xbar_frame = null;
    far_state = FAR_DOWN;
    port_quiet = 1;
    rx_in_frame = 0;
    tick_calibrated = 0;
    time_calibrated = 0;
    time_offsets.delete();
    model_core_reset();
    foreach (tx_expect[q]) foreach (tx_expect[q][i]) tx_expect[q][i].optional = 1;
    rx_expect.delete();
    armed = 1;
    bring_up();
    far_pause = 0;
    calibrate();
    settle(4);
    reg_read_ok(6, 6, data, "stop counts");
    if (data[7:0] != 0 || data[23:16] != 0) fail($sformatf("stop counts %h after power-on", data));
    reg_expect(6, 4, 0, "CORE_LOST after power-on");
    reg_expect(6, 5, 0, "TX_LOST after power-on");
    reg_read_ok(4, 7, data, "RX_LOST");
    if (data != 0) fail($sformatf("RX_LOST %0d after power-on", data));
    traffic_on = 0;
    #(500.0);
    drain();
    wait_tx_idle();

    // A SOF that the PCS presents after the last rising edge of rx_clk is not taken. It is
    // driven 1 ns after an edge, inside the PCS budget, so a falling-edge sample would see it.
    note("resets: SOF presented after the last rx_clk edge");
    far_pause = 1;
    while (rx_in_frame) @(negedge rx_clk);
    repeat (8) @(negedge rx_clk);
    links = link_ups;
    @(posedge rx_clk);
    #(1.0);
    rx_word_held = 1;
    rx_clock_stopped = 1;
    rx_data = sof_word(0);
    rx_k = K_ORDERED;
    rx_cv = 0;
    rx_los = 1;
    #(rx_period);
    rx_data = IDLE_WORD;
    rx_word_held = 0;
    #(1000.0);
    rx_clock_stopped = 0;
    #(200.0);
    rx_los = 0;
    wait_restart(links, "an rx stop with rx_clk stopped");
    far_pause = 0;
    reg_read_ok(4, 7, data, "RX_LOST");
    if (data != 0) fail($sformatf("RX_LOST %0d after a SOF that no rx_clk edge took", data));
    allow_eofa = 0;
  endtask

  // STOP AND RESTART
  int          epoch_stops[4];      // stops of each kind since the last checkpoint
  int          epoch_rx_lost = 0;   // loss counts at the last checkpoint
  int          epoch_tx_lost = 0;
  int          epoch_eofa[4];
  bit [31:0]   epoch_counters[6];   // RX_LOST, FAB_IN_CUT, TX_ABANDONED, CORE_LOST, TX_LOST, stop counts
  int          core_lost_skew = 0;  // added to the expected CORE_LOST rise, to show the check failing
  string       counter_names[6] = '{"RX_LOST", "FAB_IN_CUT", "TX_ABANDONED", "CORE_LOST", "TX_LOST", "stop counts"};

  task automatic read_loss_counters(output bit [31:0] values[6]);
    bit [63:0] cmds[$], answers[$];
    cmds.push_back(cmd_read(4, 7));
    cmds.push_back(cmd_read(0, 'h41));
    cmds.push_back(cmd_read(0, 'h48));
    cmds.push_back(cmd_read(6, 4));
    cmds.push_back(cmd_read(6, 5));
    cmds.push_back(cmd_read(6, 6));
    cfg_exchange(cmds, answers);
    foreach (values[i]) begin
      values[i] = answers[i][31:0];
      if (answers[i][62]) fail($sformatf("%s read with error", counter_names[i]));
    end
  endtask

  task automatic wait_restart(input int links, input string what);
    realtime start = $realtime;
    while (link_ups == links && $realtime - start < 30000.0) @(negedge time_clk);
    if (link_ups == links) fail($sformatf("no link reset after %s", what));
    wait_link();
  endtask

  // rx_los high for length_ns, or around a stop of rx_clk when clock_ns is above 0
  task automatic stop_rx(input real length_ns, input real clock_ns);
    int links = link_ups;
    stop_kind = 1;
    epoch_stops[1]++;
    far_pause = 1;
    mark_rx_optional($realtime - 100.0);
    rx_los = 1;
    if (clock_ns > 0) begin
      #(rand_range(0, 200) * 1.0);
      // a frame that ended just before the clock stops may not be committed
      mark_rx_optional($realtime - 150.0);
      rx_clock_stopped = 1;
      #(clock_ns);
      rx_clock_stopped = 0;
      #(rand_range(20, 300) * 1.0);
    end else begin
      #(length_ns);
    end
    rx_los = 0;
    wait_restart(links, "an rx stop");
    far_pause = 0;
    stop_kind = 0;
  endtask

  task automatic stop_tx(input bit by_ctrl);
    int links = link_ups;
    int aborts = tx_aborts_seen;
    stop_kind = 2;
    epoch_stops[2]++;
    // The request reaches the port only later, through the crossbar or the LR handshake, and
    // frames are still selected until then. The first EOFa or LR/LRR on tx_data shows the
    // stop, and no frame is selected or ended between the stop and that word.
    fork
      begin
        while (!port_quiet && tx_aborts_seen == aborts) @(negedge tx_clk);
        mark_tx_optional(2);
      end
    join_none
    if (by_ctrl) reg_write(0, 1, 1);
    else enter_link_reset(FAR_START);
    wait_restart(links, by_ctrl ? "CTRL[0]" : "LR from the far end");
    stop_kind = 0;
  endtask

  // FRAMES HELD AT A CORE STOP
  // The crossbar side is read from the ports alone: every beat taken, every fab_in_credit and
  // the fall of fab_ready, half a cycle before the edge that samples them.
  int          held_head[$];        // fab_in frames since the last rise: beat index of the SOF
  int          held_kind[$];        // 0 data to a queue, 1 configuration, 2 discarded
  bit          held_whole[$];       // last beat taken
  longint      held_credit[$];      // core cycle whose edge launched the SOF credit, -1 for none
  int          held_beat = 0;       // beats taken since the rise
  int          held_credits = 0;    // credits seen since the rise
  int          held_next = 0;       // first frame whose SOF credit is still owed
  bit          held_ready = 0;
  realtime     held_fall_edge = 0;  // rising edge at which fab_ready fell
  fc_frame     held_rx[$];          // receive frames stored and not delivered at each fall
  realtime     held_rx_fall[$];
  int          held_partial = 0;    // partial frames to a queue whose SOF reached the frame buffer
  int          held_config = 0;     // configuration frames still in the beat buffer
  int          held_discard = 0;    // discarded frames still in the beat buffer
  realtime     fall_due[$];         // fab_ready fall edges predicted from port_en

  always @(negedge core_clk) begin
    #(0.1);
    if (armed && fab_ready === 1'b1) begin
      if (!held_ready) begin
        held_head.delete();
        held_kind.delete();
        held_whole.delete();
        held_credit.delete();
        held_beat = 0;
        held_credits = 0;
        held_next = 0;
      end
      if (fab_in_credit === 1'b1) begin
        held_credits++;
        while (held_next < held_head.size() && held_head[held_next] < held_credits) begin
          held_credit[held_next] = core_cycle;
          held_next++;
        end
      end
      if (fab_in_valid) begin
        int last;
        last = held_head.size() - 1;
        if (fab_in_sof) begin
          held_head.push_back(held_beat);
          held_kind.push_back(fab_in_qid >= NUM_QUEUES ? 2 : 0);
          held_whole.push_back(fab_in_eof);
          held_credit.push_back(-1);
          if (fab_in_eof) held_kind[last + 1] = 2;
        end else if (last >= 0) begin
          if (held_beat - held_head[last] == 2 && fab_in_data[63:56] == TYPE_CONFIG) held_kind[last] = 1;
          if (fab_in_eof) held_whole[last] = 1;
        end
        held_beat++;
      end
    end else if (armed && held_ready) begin
      held_fall_edge = $realtime - 0.1 - core_high;
      if (fall_due.size() > 0) begin
        realtime due;
        due = fall_due.pop_front();
        if (due < held_fall_edge - 0.5 || due > held_fall_edge + 0.5)
          fail($sformatf("fab_ready fell at %0.3f ns, the third core_clk edge after the third time_clk edge of port_en low is %0.3f ns",
                         held_fall_edge, due));
      end
      foreach (held_head[i]) begin
        if (held_whole[i] && held_kind[i] != 0 && held_credit[i] < 0) begin
          if (held_kind[i] == 1) held_config++;
          else held_discard++;
        end
        if (!held_whole[i] && held_kind[i] == 0 && held_credit[i] >= 0 && held_credit[i] <= core_cycle - 2)
          held_partial++;
      end
      foreach (rx_expect[i]) begin
        held_rx.push_back(rx_expect[i]);
        held_rx_fall.push_back(held_fall_edge);
      end
    end
    held_ready = armed && fab_ready === 1'b1;
  end

  // A received frame is committed four rx_clk edges after the edge that takes its EOF word, and
  // the core holds it once the commit is seen by core_clk edge F + 4.
  function automatic bit rx_held_at(fc_frame f, realtime fall_edge);
    realtime commit;
    if (f.eof_time == 0) return 0;
    commit = f.eof_time + (rx_period - rx_high) + 4 * rx_period;
    return commit < fall_edge + 4 * core_period;
  endfunction

  // port_en low for length_ns; mid_access lets a configuration frame be in flight
  task automatic stop_core(input real length_ns, input bit mid_access = 0);
    realtime start;
    if (!mid_access) while (cfg_busy) @(negedge core_clk);
    stop_kind = 3;
    epoch_stops[3]++;
    far_pause = 1;
    xbar_garbage = 1;
    mark_all_optional();
    port_en = 0;
    fork
      begin
        repeat (3) @(posedge time_clk);
        repeat (3) @(posedge core_clk);
        fall_due.push_back($realtime);
      end
    join_none
    #(length_ns);
    port_en = 1;
    start = $realtime;
    while (fab_ready === 1'b1 && $realtime - start < 2000.0) @(negedge core_clk);
    if (fab_ready === 1'b1) fail("fab_ready stayed high through a port disable");
    mark_all_optional();
    model_core_reset();
    while (fab_ready !== 1'b1 && $realtime - start < 20000.0) @(negedge core_clk);
    xbar_garbage = 0;
    // A frame still arriving is policed on its disabled VL before the VLs are written again.
    while (rx_in_frame) @(negedge rx_clk);
    #(300.0);
    set_vls(1, 8, open_param());
    wait_link();
    far_pause = 0;
    stop_kind = 0;
  endtask

  // Every frame offered so far is delivered or resolved as lost.
  task automatic quiesce();
    realtime start;
    fc_frame flush;
    traffic_on = 0;
    #(450.0);
    while (cfg_busy) @(negedge core_clk);
    flush = rx_frame(1, 0);
    send_rx(flush);
    start = $realtime;
    while ((rx_pending.size() > 0 || rx_in_frame || rx_expect.size() > 0 || tx_outstanding() > 0)
           && $realtime - start < 60000.0)
      @(negedge core_clk);
    // Optional frames that are still queued leave after the others, so the wait ends only
    // once tx_data has carried no SOF for 4 us.
    start = $realtime;
    while ((tx_in_frame || $realtime - (tx_sof_launch > start ? tx_sof_launch : start) < 4000.0)
           && $realtime - start < 60000.0)
      @(negedge core_clk);
    if (rx_expect.size() > 0 || rx_pending.size() > 0)
      fail($sformatf("%0d receive frames not resolved", rx_expect.size() + rx_pending.size()));
    foreach (tx_expect[q]) begin
      foreach (tx_expect[q][i]) begin
        if (tx_expect[q][i].optional) begin
          tx_frames_lost++;
          if (verbose) note($sformatf("lost: frame %0d of queue %0d, last beat %0.1f core cycles before the last fab_ready fall",
                                      tx_expect[q][i].serial, q, (ready_fall_time - tx_expect[q][i].eof_time) / core_period));
        end
        else fail($sformatf("frame %0d of queue %0d never transmitted", tx_expect[q][i].serial, q));
      end
      tx_expect[q].delete();
    end
  endtask

  // Losses since the last checkpoint against the counters. Space 0 and 4 restart at a core
  // reset, space 6 does not.
  task automatic checkpoint(input bit first = 0, input bit resume = 1);
    bit [31:0] values[6];
    int rx_lost, tx_lost, eofa_rx, eofa_tx, eofa_core, delta[6];
    bit core_epoch = epoch_stops[3] > 0;
    int rx_held = 0;
    quiesce();
    foreach (held_rx[i]) rx_held += rx_held_at(held_rx[i], held_rx_fall[i]);
    read_loss_counters(values);
    foreach (delta[i]) delta[i] = (core_epoch && i < 3) ? values[i] : values[i] - epoch_counters[i];
    rx_lost = rx_frames_lost - epoch_rx_lost;
    tx_lost = tx_frames_lost - epoch_tx_lost;
    eofa_rx = eofa_at_stop[1] - epoch_eofa[1];
    eofa_tx = eofa_at_stop[2] - epoch_eofa[2];
    eofa_core = eofa_at_stop[3] - epoch_eofa[3];
    if (!first) begin
      note($sformatf("checkpoint: %0d rx, %0d tx, %0d core stops; lost %0d receive (%0d held), %0d transmit frames; held %0d/%0d/%0d partial, configuration, discarded; EOFa %0d/%0d/%0d; counters %0d %0d %0d %0d %0d",
                     epoch_stops[1], epoch_stops[2], epoch_stops[3], rx_lost, rx_held, tx_lost,
                     held_partial, held_config, held_discard, eofa_rx, eofa_tx, eofa_core,
                     delta[0], delta[1], delta[2], delta[3], delta[4]));
      if (delta[1] != 0) fail($sformatf("FAB_IN_CUT rose by %0d, the crossbar cut no frame", delta[1]));
      if (eofa_rx != 0) fail($sformatf("%0d frames on the wire ended with EOFa at an rx stop, whose link reset lets them finish", eofa_rx));
      if (core_epoch) begin
        if (delta[0] != 0) fail($sformatf("RX_LOST %0d after a core restart without an rx stop", delta[0]));
        if (rx_lost != held_rx.size())
          fail($sformatf("%0d receive frames lost at a core stop, %0d stored and not delivered when fab_ready fell",
                         rx_lost, held_rx.size()));
        if (delta[3] != rx_held + tx_lost + held_partial + held_config + held_discard + core_lost_skew)
          fail($sformatf("CORE_LOST rose by %0d, expected %0d: held were %0d of %0d receive frames, %0d transmit frames, %0d partial, %0d configuration and %0d discarded crossbar frames",
                         delta[3], rx_held + tx_lost + held_partial + held_config + held_discard + core_lost_skew,
                         rx_held, rx_lost, tx_lost, held_partial, held_config, held_discard));
        if (delta[4] > eofa_core) fail($sformatf("TX_LOST rose by %0d at a core stop with %0d EOFa", delta[4], eofa_core));
        if (delta[2] != 0) fail($sformatf("TX_ABANDONED %0d after a core restart", delta[2]));
      end else begin
        if (delta[0] != rx_lost)
          fail($sformatf("RX_LOST rose by %0d, %0d receive frames lost", delta[0], rx_lost));
        if (rx_lost > epoch_stops[1])
          fail($sformatf("%0d receive frames lost to %0d rx stops", rx_lost, epoch_stops[1]));
        if (delta[3] != 0) fail($sformatf("CORE_LOST rose by %0d without a core stop", delta[3]));
        if (delta[4] != eofa_tx)
          fail($sformatf("TX_LOST rose by %0d, %0d frames ended with EOFa at transmit stops", delta[4], eofa_tx));
        if (tx_lost < delta[2] || tx_lost > delta[2] + eofa_tx)
          fail($sformatf("%0d transmit frames lost, TX_ABANDONED rose by %0d and %0d ended with EOFa",
                         tx_lost, delta[2], eofa_tx));
        if (tx_lost > 2 * epoch_stops[2])
          fail($sformatf("%0d transmit frames lost to %0d transmit stops, more than the two in flight at each",
                         tx_lost, epoch_stops[2]));
      end
      if (8'(delta[5][7:0]) != 8'(epoch_stops[1]) || 8'(delta[5][23:16]) != 8'(epoch_stops[3])
          || 8'(delta[5][15:8]) < 8'(epoch_stops[2]))
        fail($sformatf("stop counts rose by rx %0d tx %0d core %0d for %0d rx, %0d tx, %0d core stops",
                       8'(delta[5][7:0]), 8'(delta[5][15:8]), 8'(delta[5][23:16]), epoch_stops[1], epoch_stops[2], epoch_stops[3]));
    end
    epoch_counters = values;
    epoch_rx_lost = rx_frames_lost;
    epoch_tx_lost = tx_frames_lost;
    epoch_eofa = eofa_at_stop;
    foreach (epoch_stops[i]) epoch_stops[i] = 0;
    held_rx.delete();
    held_rx_fall.delete();
    held_partial = 0;
    held_config = 0;
    held_discard = 0;
    if (resume) begin
      traffic_on = 1;
      fork background_traffic(); join_none
    end
  endtask

  // length of a reset input: its minimum of 8 time_clk cycles in one event of three
  function automatic real reset_length();
    return (rand_range(0, 2) == 0) ? 80.0 : 80.0 + rand_range(1, 1000) * 0.4;
  endfunction

  task automatic test_stop_restart();
    int kinds[$];
    int count[5] = '{8, 6, 10, 8, 8};
    string names[5] = '{"rx_los", "rx_los with rx_clk stopped", "port_en", "LR from the far end", "CTRL[0]"};
    realtime begin_time, span, due;
    rx_timeout = 4000.0;
    void'($value$plusargs("core_lost_skew=%d", core_lost_skew));
    bring_up();
    calibrate();
    reset_activity = 1;
    foreach (count[k]) repeat (count[k]) kinds.push_back(k);
    for (int i = kinds.size() - 1; i > 0; i--) begin
      int j = rand_range(0, i);
      int t = kinds[i];
      kinds[i] = kinds[j];
      kinds[j] = t;
    end
    checkpoint(1);
    settle(3);
    span = 50000.0 * core_period;
    begin_time = $realtime;
    foreach (kinds[i]) begin
      real length = reset_length();
      due = begin_time + (i + rand_range(0, 90) / 100.0) * span / kinds.size();
      while ($realtime < due) @(negedge core_clk);
      if (kinds[i] == 2) begin
        checkpoint();
        #(rand_range(300, 3000) * 1.0);
      end
      #(rand_range(0, 9999) / 1000.0);
      if (verbose) note($sformatf("stop %0d: %s for %0.1f ns", i, names[kinds[i]], length));
      allow_eofa = 1;
      case (kinds[i])
        0: stop_rx(length, 0);
        1: stop_rx(length, rand_range(100, 2000) * 1.0);
        2: stop_core(length);
        3: stop_tx(0);
        default: stop_tx(1);
      endcase
      settle(2);
      if (kinds[i] == 2) checkpoint();
      allow_eofa = 0;
    end
    checkpoint();
    traffic_on = 0;
    #(500.0);
    drain();
    note("stops: core stops at set phases of a frame end");
    core_stop_phases(12);
    note("stops: core stop with frames waiting in the beat buffer");
    core_stop_beat_buffer();
    reset_sweeps();
    note($sformatf("stop_restart: %0d stops in %0.0f core cycles, %0d receive and %0d transmit frames lost, %0d EOFa",
                   kinds.size(), ($realtime - begin_time) / core_period, rx_frames_lost, tx_frames_lost,
                   eofa_at_stop[1] + eofa_at_stop[2] + eofa_at_stop[3]));
  endtask

  // CORE STOPS AT SET PHASES
  // Each step stops the core so that a crossbar frame on tx_data and a receive frame end around
  // the stop, 5 ns later from step to step. Across the sweep the transmit frame must both end
  // whole and be cut by the flush, and the receive frame must both be held and miss the commit.
  task automatic core_stop_phases(input int steps);
    fc_frame calibration, sent, received;
    realtime wire_time, launch, stop_at, rx_end;
    int payload = 40;
    int whole = 0, cut = 0, rx_in = 0, rx_out = 0;
    calibration = fab_frame(rand_range(0, NUM_QUEUES - 1), payload);
    send_fab(calibration);
    wait_tx_idle();
    wire_time = calibration.deliver_time - tx_sof_launch;
    for (int k = 0; k < steps; k++) begin
      checkpoint(0, 0);
      allow_eofa = 1;
      sent = fab_frame(rand_range(0, NUM_QUEUES - 1), payload);
      send_fab(sent);
      while (!tx_in_frame) @(negedge tx_clk);
      launch = tx_sof_launch;
      stop_at = launch + wire_time - 110.0 + 5.0 * k + rand_range(0, 999) / 1000.0;
      // the receive EOF lands from 30 ns before to 25 ns after the commit boundary
      received = rx_frame(rand_range(1, 8), 10);
      rx_end = stop_at + 19.0 + 5.0 * k;
      while ($realtime < rx_end - (received.words.size() + 3) * rx_period) @(negedge rx_clk);
      send_rx(received);
      while ($realtime < stop_at) #(0.5);
      stop_core(80.0);
      if (sent.deliver_time > 0) whole++;
      else cut++;
      if (rx_held_at(received, held_fall_edge)) rx_in++;
      else rx_out++;
      if (verbose) note($sformatf("phase step %0d: tx EOF due %0.1f ns after port_en, %s; rx EOF %0.1f ns before fab_ready fell, %s",
                                  k, launch + wire_time - stop_at, sent.deliver_time > 0 ? "whole" : "cut",
                                  held_fall_edge - received.eof_time, rx_held_at(received, held_fall_edge) ? "held" : "missed"));
    end
    checkpoint(0, 0);
    allow_eofa = 0;
    if (whole == 0 || cut == 0 || rx_in == 0 || rx_out == 0)
      fail($sformatf("core stop phases missed a boundary: transmit frame whole %0d, cut %0d; receive frame held %0d, missed %0d",
                     whole, cut, rx_in, rx_out));
    note($sformatf("core stop phases: transmit frame whole %0d, cut %0d; receive frame held %0d, missed %0d",
                   whole, cut, rx_in, rx_out));
  endtask

  // A long request stalls the configuration unit on withheld fab_out credits, so a second
  // request and a frame to queue 31 wait whole in the beat buffer when the core stops.
  task automatic core_stop_beat_buffer();
    bit [63:0] cmds[$], answers[$];
    fc_frame waiting, discarded;
    checkpoint(0, 0);
    for (int i = 0; i < 40; i++) cmds.push_back(cmd_read(0, 5));
    out_withhold = 1;
    fork cfg_exchange(cmds, answers, 1); join_none
    while (!cfg_busy) @(negedge core_clk);
    waiting = make_frame(24'hFFFC01, TYPE_CONFIG, 0);
    waiting.words.push_back(32'h0);
    waiting.words.push_back(32'h0);
    waiting.config_frame = 1;
    waiting.qid = rand_range(0, 31);
    waiting.prefix_tick = rand32();
    discarded = fab_frame(31, 0);
    send_fab(waiting);
    send_fab(discarded);
    while (xbar_pending.size() > 0 || xbar_frame != null) @(negedge core_clk);
    repeat (rand_range(20, 40)) @(negedge core_clk);
    fork
      begin
        while (fab_ready === 1'b1) @(negedge core_clk);
        out_withhold = 0;
      end
    join_none
    stop_core(80.0, 1);
    if (held_config != 1 || held_discard != 1)
      fail($sformatf("%0d configuration and %0d discarded frames in the beat buffer at the core stop, 1 of each sent",
                     held_config, held_discard));
    while (cfg_busy) @(negedge core_clk);
    checkpoint(0, 0);
  endtask

  // RESET PHASE SWEEPS
  // Each step puts a reset input of exactly its minimum length at another phase of one transfer
  // between clocks. Traffic is off, so any loss comes from the step itself.
  task automatic sweep_time_read(input int steps);
    bit [63:0] cmds[$], answers[$];
    bit [31:0] data;
    realtime sent, took;
    int lead = rand_range(100, 900);
    reg_write(6, 8, lead);
    cmds.push_back(cmd_read(6, 8));
    sent = $realtime;
    cfg_exchange(cmds, answers);
    took = $realtime - sent;
    for (int k = 0; k < steps; k++) begin
      fork
        cfg_exchange(cmds, answers, 1);
        begin
          #(k * took / steps + rand_range(0, 999) / 1000.0);
          stop_core(80.0, 1);
        end
      join
      if (!answers[0][62] && answers[0][31:0] != lead)
        fail($sformatf("TX_TS_LEAD read across a core stop answered %0d, written %0d", answers[0][31:0], lead));
      reg_expect(6, 8, lead, "TX_TS_LEAD after a core stop");
      send_rx(rx_frame(3, 0));
      send_fab(fab_frame(rand_range(0, NUM_QUEUES - 1), 0));
      wait_rx_delivered();
      wait_tx_idle();
    end
    reg_write(6, 8, 0);
  endtask

  task automatic sweep_rx_read(input int steps);
    bit [63:0] cmds[$], answers[$];
    bit [31:0] frames, data;
    realtime sent, took;
    int windows;
    reg_read_ok(4, 0, frames, "RX_FRAMES");
    cmds.push_back(cmd_read(4, 0));
    sent = $realtime;
    cfg_exchange(cmds, answers);
    took = $realtime - sent;
    for (int k = 0; k < steps; k++) begin
      int links = link_ups;
      stop_kind = 1;
      epoch_stops[1]++;
      far_pause = 1;
      mark_tx_optional(2);
      fork
        cfg_exchange(cmds, answers);
        begin
          #(k * took / steps + rand_range(0, 999) / 1000.0);
          rx_los = 1;
          #(80.0);
          rx_los = 0;
        end
      join
      if (!answers[0][62] && answers[0][31:0] != frames)
        fail($sformatf("RX_FRAMES read across an rx stop answered %0d, %0d before", answers[0][31:0], frames));
      // reads that run through the restart: an error only while rx is in reset, and the kept value
      reset_window_reads(64'd0, 4, 3, windows, 1, frames);
      send_rx(rx_frame(2, 0));
      wait_restart(links, "an rx stop");
      far_pause = 0;
      stop_kind = 0;
      wait_rx_delivered();
      frames++;
      reg_expect(4, 0, frames, "RX_FRAMES after an rx restart");
    end
  endtask

  task automatic sweep_rx_commit(input int steps);
    fc_frame f;
    for (int k = 0; k < steps; k++) begin
      f = rx_frame(2, 4, TYPE_SYNC);
      send_rx(f);
      while (!(rx_in_frame && rx_wire_frame == f)) @(negedge rx_clk);
      // from six words before the EOF to steps - 7 words after it
      if (k < 6) begin
        while (rx_in_frame && wire_index < wire_data.size() - (6 - k)) @(negedge rx_clk);
      end else begin
        while (rx_in_frame) @(negedge rx_clk);
        repeat (k - 6) @(negedge rx_clk);
      end
      #(rand_range(0, 9400) / 1000.0);
      stop_rx(80.0, 0);
      send_rx(rx_frame(1, 0));
      wait_rx_delivered();
    end
  endtask

  task automatic sweep_sync_request(input int steps);
    fc_frame f;
    realtime last_beat, took;
    for (int i = 0; i < 2; i++) begin
      send_rx(rx_frame(2, 0, TYPE_SYNC));
      wait_rx_delivered();
    end
    f = fab_frame(4, 4, TYPE_SYNC);
    send_fab(f);
    while (f.eof_time == 0) @(negedge core_clk);
    last_beat = $realtime;
    while (!tx_in_frame) @(negedge tx_clk);
    took = $realtime - last_beat;
    wait_tx_idle();
    for (int k = 0; k < steps; k++) begin
      int links = link_ups;
      f = fab_frame(4, 4, TYPE_SYNC);
      f.optional = 1;
      tx_sync_optional_ids.push_back(f.ox_id());
      tx_loss_budget++;
      send_fab(f);
      while (f.eof_time == 0) @(negedge core_clk);
      #(k * (took + 100.0) / steps + rand_range(0, 999) / 1000.0);
      stop_kind = 2;
      epoch_stops[2]++;
      enter_link_reset(FAR_START);
      wait_restart(links, "LR from the far end");
      stop_kind = 0;
      // the next sync frame is stamped and recorded as usual
      send_fab(fab_frame(4, 4, TYPE_SYNC));
      wait_tx_idle();
    end
  endtask

  // por_n, port_en and rx_los together at their minimum length, and LR from the far end
  task automatic all_resets_together();
    far_pause = 1;
    mark_all_optional();
    #(rand_range(0, 9999) / 1000.0);
    por_n = 0;
    port_en = 0;
    rx_los = 1;
    armed = 0;
    #(80.0);
    por_n = 1;
    port_en = 1;
    rx_los = 0;
    tx_in_frame = 0;
    out_open = 0;
    ready_seen = 0;
    xbar_frame = null;
    rx_in_frame = 0;
    enter_link_reset(FAR_START);
    port_quiet = 1;
    tick_calibrated = 0;
    time_calibrated = 0;
    time_offsets.delete();
    model_core_reset();
    foreach (tx_expect[q]) foreach (tx_expect[q][i]) tx_expect[q][i].optional = 1;
    rx_expect.delete();
    armed = 1;
    bring_up();
    far_pause = 0;
    calibrate();
    settle(4);
  endtask

  task automatic reset_sweeps();
    bit [31:0] counts_first[6], counts_last[6], data;
    int rx_lost = rx_frames_lost;
    int tx_lost, eofa_tx = eofa_at_stop[2];
    allow_eofa = 1;
    note("resets: port_en across a time register read");
    sweep_time_read(12);
    read_loss_counters(counts_first);
    rx_lost = rx_frames_lost;
    tx_lost = tx_frames_lost;
    eofa_tx = eofa_at_stop[2];
    note("resets: rx_los across an rx register read");
    sweep_rx_read(16);
    note("resets: rx_los across a frame commit and its sync arrival");
    sweep_rx_commit(20);
    note("resets: LR across the timestamp request of a sync frame");
    sweep_sync_request(16);
    drain();
    tx_lost = tx_frames_lost - tx_lost;
    eofa_tx = eofa_at_stop[2] - eofa_tx;
    rx_lost = rx_frames_lost - rx_lost;
    read_loss_counters(counts_last);
    if (counts_last[0] - counts_first[0] != rx_lost)
      fail($sformatf("RX_LOST rose by %0d over the sweeps, %0d receive frames lost", counts_last[0] - counts_first[0], rx_lost));
    if (counts_last[4] - counts_first[4] != eofa_tx)
      fail($sformatf("TX_LOST rose by %0d over the sweeps, %0d frames ended with EOFa", counts_last[4] - counts_first[4], eofa_tx));
    if (tx_lost < counts_last[2] - counts_first[2] || tx_lost > counts_last[2] - counts_first[2] + eofa_tx)
      fail($sformatf("%0d transmit frames lost over the sweeps, TX_ABANDONED rose by %0d, %0d EOFa",
                     tx_lost, counts_last[2] - counts_first[2], eofa_tx));
    if (counts_last[1] != counts_first[1] || counts_last[3] != counts_first[3])
      fail($sformatf("FAB_IN_CUT or CORE_LOST moved without a core stop (%0d to %0d, %0d to %0d)",
                     counts_first[1], counts_last[1], counts_first[3], counts_last[3]));
    reg_expect(6, 3, 0, "TIME_RECORDS_LOST after the sweeps");
    foreach (tx_record_id[i])
      if (!tx_record_optional(tx_record_id[i])) fail($sformatf("transmit record %h matches no frame", tx_record_id[i]));
    tx_record_id.delete();
    tx_record_time.delete();
    note($sformatf("resets: sweeps lost %0d receive and %0d transmit frames, %0d EOFa", rx_lost, tx_lost, eofa_tx));

    note("resets: every reset input at once");
    traffic_on = 1;
    fork background_traffic(); join_none
    #(rand_range(500, 3000) * 1.0);
    all_resets_together();
    traffic_on = 0;
    #(500.0);
    drain();
    wait_tx_idle();
    allow_eofa = 0;
  endtask

  // ERRORS
  task automatic test_errors();
    fc_frame f;
    int faults[7] = '{FAULT_CRC, FAULT_CV, FAULT_KWORD, FAULT_SHORT, FAULT_LONG, FAULT_EOFA, FAULT_NO_EOF};
    bring_up();
    calibrate();

    // receive faults between good frames
    foreach (faults[i]) begin
      wait_far_credit();
      f = rx_frame(1 + i, (faults[i] == FAULT_LONG) ? 529 : rand_range(2, 20));
      f.fault = faults[i];
      f.fault_word = rand_range(1, 5);
      if (faults[i] == FAULT_SHORT) while (f.words.size() > 3) void'(f.words.pop_back());
      send_rx(f);
      send_rx(rx_frame(1 + i, rand_range(0, 10)));
    end

    // words outside frames that are no ordered set are ignored
    noise_words = 3;
    send_rx(rx_frame(2, 1));
    wait_rx_delivered();

    // cut frames and out-of-range queues from the crossbar
    f = fab_frame(4, 20);
    f.cut_beats = 5;
    send_fab(f);
    model_fab_in_cut++;
    send_fab(fab_frame(4, 3));
    send_fab(fab_frame(20, 2));
    send_fab(fab_frame(31, 0));
    f = fab_frame(6, 10);
    f.cut_beats = 1;
    send_fab(f);
    model_fab_in_cut++;
    send_fab(fab_frame(6, 0));
    wait_tx_idle();

    // full frame buffer: after FULL_TIMEOUT cycles whole data frames are discarded
    begin
      fc_frame fill[$];
      int lost = 0;
      bit [31:0] data;
      reg_write(0, 8, 300);
      far_hold_rrdy = 1;
      for (int i = 0; i < 14; i++) begin
        f = fab_frame(i % 2, 528);
        if (i >= 10) f.optional = 1;
        fill.push_back(f);
        send_fab(f);
      end
      tx_loss_budget += 4;
      while (xbar_pending.size() > 0 || xbar_frame != null) @(negedge core_clk);
      reg_expect(0, 0, ID_VALUE, "ID with the frame buffer full");
      #(2000.0);
      far_hold_rrdy = 0;
      wait_tx_idle(80000.0);
      foreach (fill[i]) if (fill[i].deliver_time == 0) lost++;
      if (lost == 0) fail("no frame discarded after the frame buffer stayed full");
      model_fab_in_frames -= lost;
      model_fab_in_discards += lost;
      f = fab_frame(3, 4);
      send_fab(f);
      wait_tx_idle();
      reg_write(0, 8, 65536);
    end

    drain();
    check_rx_counters();
    check_tx_counters();
    check_policing_counters();
  endtask

  // TIME RECORDS
  task automatic test_sync();
    bit [63:0] cmds[$], answers[$];
    bit [31:0] data;
    realtime sent, answered;
    longint value;
    bring_up();
    calibrate();
    send_rx(rx_frame(2, 0, TYPE_SYNC));
    wait_rx_delivered();

    // corrections between received sync frames
    for (int i = 0; i < 3; i++) begin
      pending_corr_tick.push_back(tick_at($realtime) + 20);
      pending_corr_value.push_back(i == 1 ? -23 : 37 + i);
      #(600.0);
      send_rx(rx_frame(2, rand_range(0, 6), TYPE_SYNC));
      wait_rx_delivered();
    end

    // a correction while a long sync frame is still arriving may move its record
    begin
      fc_frame f = rx_frame(2, 120, TYPE_SYNC);
      send_rx(f);
      while (rx_wire_frame != f || !rx_in_frame) @(negedge rx_clk);
      pending_corr_tick.push_back(tick_at($realtime) + 30);
      pending_corr_value.push_back(-17);
      wait_rx_delivered();
    end

    // transmitted sync frames, with and without a lead
    for (int i = 0; i < 3; i++) begin
      send_fab(fab_frame(1, rand_range(2, 10), TYPE_SYNC));
      wait_tx_idle();
    end
    reg_write(6, 8, 250);
    for (int i = 0; i < 3; i++) begin
      send_fab(fab_frame(rand_range(0, NUM_QUEUES - 1), rand_range(2, 10), TYPE_SYNC));
      wait_tx_idle();
    end

    // sync frames both ways at once
    for (int i = 0; i < 3; i++) begin
      send_rx(rx_frame(3, 0, TYPE_SYNC));
      send_fab(fab_frame(2, 2, TYPE_SYNC));
    end
    drain();
    wait_tx_idle();

    // two large corrections carry the local time past 2^32 ns
    pending_corr_tick.push_back(tick_at($realtime) + 5);
    pending_corr_value.push_back(32'h7FFF_FFFF);
    pending_corr_tick.push_back(tick_at($realtime) + 9);
    pending_corr_value.push_back(32'h7FFF_FFFF);
    #(500.0);

    // local time against the bench's model
    cmds.push_back(cmd_read(6, 0));
    cmds.push_back(cmd_read(6, 1));
    cmds.push_back(cmd_read(6, 3));
    cmds.push_back(cmd_read(5, 3));
    sent = $realtime;
    cfg_exchange(cmds, answers);
    answered = $realtime;
    value = {answers[1][31:0], answers[0][31:0]};
    if (value < local_time_at(sent) - 50 || value > local_time_at(answered) + 50)
      fail($sformatf("local time reads %0d, model %0d to %0d", value, local_time_at(sent), local_time_at(answered)));
    if (answers[2][31:0] != 0) fail($sformatf("TIME_RECORDS_LOST %0d", answers[2][31:0]));
    if (answers[3][31:0] != records_tx) fail($sformatf("TX_SYNC %0d, %0d records", answers[3][31:0], records_tx));
    check_tx_counters();
    if (records_tx != 9 || records_rx != 8) fail($sformatf("%0d transmit and %0d receive records, expected 9 and 8",
                                                           records_tx, records_rx));
    if (rx_sync_wait.size() > 0 || tx_sync_wait.size() > 0 || rx_record_id.size() > 0 || tx_record_id.size() > 0) fail("time records unmatched");
  endtask

  // BUFFERS AND CREDITS
  task automatic exhaust_link_credit();
    int count;
    far_hold_rrdy = 1;
    wait_tx_idle();
    count = port_credit;
    for (int i = 0; i < count; i++) send_fab(fab_frame(i, 0));
    wait_tx_idle();
    #(1000.0);
    if (port_credit != 0) fail($sformatf("port holds %0d link credits after its frames", port_credit));
  endtask

  task automatic wait_fab_sent();
    while (xbar_pending.size() > 0 || xbar_frame != null) @(negedge core_clk);
  endtask

  task automatic test_buffers();
    fc_frame f, big[$];
    bit [31:0] data, abandoned;
    int links, lrr_before, overflows;
    realtime start;
    rx_timeout = 15000.0;
    bring_up();
    calibrate();
    reg_write(0, 8, 300);

    // A dead link fills the frame buffer. Seven frames of 32 pages fit, the eighth runs out of
    // pages and is dropped at FULL_TIMEOUT, and configuration still gets through. The abort frees
    // pages, so the next frame is stored.
    exhaust_link_credit();
    for (int i = 0; i < 7; i++) send_fab(fab_frame(i, 506));
    f = fab_frame(7, 528);
    f.expect_discard = 1;
    send_fab(f);
    wait_fab_sent();
    reg_expect(0, 0, ID_VALUE, "ID with the frame buffer full");
    f = fab_frame(8, 10);
    send_fab(f);
    wait_fab_sent();
    far_hold_rrdy = 0;
    wait_tx_idle(80000.0);
    send_fab(fab_frame(9, 4));
    wait_tx_idle();

    // a transmit stop while a long frame is moved into the elastic buffer abandons it
    reg_read_ok(0, 'h48, abandoned, "TX_ABANDONED");
    allow_eofa = 1;
    f = fab_frame(3, 528);
    f.optional = 1;
    send_fab(f);
    while (!tx_in_frame) @(negedge tx_clk);
    repeat (20) @(negedge tx_clk);
    tx_loss_budget++;
    links = link_ups;
    enter_link_reset(FAR_START);
    start = $realtime;
    while (link_ups == links && $realtime - start < 20000.0) @(negedge rx_clk);
    wait_link();
    allow_eofa = 0;
    reg_read_ok(0, 'h48, data, "TX_ABANDONED");
    if (data != abandoned + 1) fail($sformatf("TX_ABANDONED %0d after a stop during a move, %0d before", data, abandoned));
    reg_expect(6, 5, 1, "TX_LOST after one frame cut on the wire");
    if (f.deliver_time != 0) fail($sformatf("frame %0d arrived whole across a transmit stop", f.serial));
    wait_tx_idle();

    // Every page is back: eight frames of 32 pages fill the buffer exactly and all of them are
    // sent, a frame behind them is discarded at FULL_TIMEOUT.
    exhaust_link_credit();
    big.delete();
    for (int i = 0; i < 8; i++) begin
      big.push_back(fab_frame(10 + i, 506));
      send_fab(big[i]);
    end
    f = fab_frame(18, 0);
    f.expect_discard = 1;
    send_fab(f);
    wait_fab_sent();

    // Hold the link past FULL_TIMEOUT before any page is freed, otherwise the frame behind the
    // eight must be taken.
    repeat (400) @(negedge core_clk);
    far_hold_rrdy = 0;
    wait_tx_idle(80000.0);
    foreach (big[i])
      if (big[i].deliver_time == 0) fail($sformatf("frame %0d, one of eight 32-page frames, was not kept by the 256-page buffer", big[i].serial));
    big.delete();
    reg_write(0, 8, 65536);

    // The far end ignores its credit while the port holds its frames: three maximum frames are
    // stored and one of the next two at least finds no room.
    wait_far_credit();
    out_withhold = 1;
    for (int i = 0; i < 5; i++) begin
      f = rx_frame(1 + i, 528);
      f.ignore_credit = 1;
      if (i >= 3) f.optional = 1;
      big.push_back(f);
      send_rx(f);
    end
    wait_rx_sent();
    #(500.0);

    // A link reset from the far end completes only once the buffer has room for three maximum
    // frames again.
    links = link_ups;
    lrr_before = lrr_from_port;
    enter_link_reset(FAR_START);
    #(6000.0);
    if (lrr_from_port != lrr_before) fail("LRR sent while the ingress buffer has no room for three maximum frames");
    if (link_ups != links) fail("link reset completed while the ingress buffer has no room");
    out_release_time = $realtime;
    out_withhold = 0;
    start = $realtime;
    while (link_ups == links && $realtime - start < 30000.0) @(negedge rx_clk);
    wait_link();
    wait_rx_delivered();
    overflows = 0;
    foreach (big[i]) begin
      if (i < 3 && big[i].deliver_time == 0) fail($sformatf("frame %0d of three maximum frames lost", big[i].serial));
      if (i >= 3 && big[i].deliver_time == 0) overflows++;
    end
    if (overflows == 0) fail("no frame overflowed the ingress buffer");
    reg_read_ok(4, 4, data, "RX_OVERFLOWS");
    if (data != overflows) fail($sformatf("RX_OVERFLOWS %0d, %0d frames found no room", data, overflows));

    // a starter leaves LR only on true LRRs
    links = link_ups;
    far_false_lrr = 200;
    reg_write(0, 1, 1);
    start = $realtime;
    while (link_ups == links && $realtime - start < 30000.0) @(negedge rx_clk);
    if (far_false_lrr != 0) fail("far end could not send its look-alike words");
    wait_link();

    for (int i = 0; i < 4; i++) begin
      send_rx(rx_frame(1 + i, rand_range(0, 8)));
      send_fab(fab_frame(rand_range(0, NUM_QUEUES - 1), rand_range(0, 8)));
    end
    drain();
    check_policing_counters();
  endtask

  // MIXED RANDOM TRAFFIC
  bit holds_running = 0;

  task automatic test_random();
    pol_param_t p;
    realtime stop;
    bit [31:0] values[9];
    rx_timeout = 8000.0;
    bring_up();
    calibrate();
    for (int v = 30; v < 34; v++) begin
      p = open_param();
      p.rate = rand_range(100, 1500);
      p.depth = rand_range(20, 300);
      p.max_words = rand_range(10, 80);
      p.qid = rand_range(0, 31);
      set_vls(v, 1, p, 0);
    end
    reg_write(0, 'h12, (1 << 16) | rand_range(200, 3000));
    reg_write(0, 'h14, (1 << 16) | rand_range(200, 3000));
    xbar_idle_pct = rand_range(0, 40);
    out_delay_max = rand_range(1, 12);
    stop = $realtime + 150000.0;
    holds_running = 1;
    fork
      begin
        while ($realtime < stop) begin
          #(rand_range(2000, 8000) * 1.0);
          far_hold_rrdy = rand_range(0, 3) == 0;
          if (!out_withhold && rand_range(0, 3) == 0) begin
            out_withhold = 1;
            #(rand_range(200, 3000) * 1.0);
            out_release_time = $realtime;
            out_withhold = 0;
          end
        end
        far_hold_rrdy = 0;
        holds_running = 0;
      end
    join_none
    while ($realtime < stop) begin
      int choice = rand_range(0, 99);
      if (choice < 40 && rx_pending.size() < 4) begin
        int vl = (rand_range(0, 2) == 0) ? rand_range(30, 33) : rand_range(1, 8);
        send_rx(rx_frame(vl, rand_range(0, 3) == 0 ? rand_range(0, 120) : rand_range(0, 12),
                         rand_range(0, 20) == 0 ? TYPE_SYNC : TYPE_DATA));
      end else if (choice < 80 && xbar_pending.size() < 4) begin
        send_fab(fab_frame(rand_range(0, NUM_QUEUES - 1), rand_range(0, 3) == 0 ? rand_range(2, 120) : rand_range(2, 12),
                           rand_range(0, 20) == 0 ? TYPE_SYNC : TYPE_DATA));
      end else if (choice < 82) begin
        read_core_counters(values);
      end else if (choice < 84) begin
        pending_corr_tick.push_back(tick_at($realtime) + 5);
        pending_corr_value.push_back(rand_range(-50, 50));
      end
      #(rand_range(40, 300) * 1.0);
    end
    while (holds_running) @(negedge core_clk);
    #(3000.0);
    drain(100000.0);
    wait_tx_idle();
    check_policing_counters();
    check_rx_counters();
    check_tx_counters();
    xbar_idle_pct = 0;
  endtask

  // =========================================================================
  // MAIN
  // =========================================================================
  // Each test runs in a process of its own, which keeps the simulator's build small.
  bit test_started = 0;
  bit test_done = 0;

  initial begin wait (test_started); if (test_name == "workload") begin test_workload(); test_done = 1; end end
  initial begin wait (test_started); if (test_name == "policing") begin test_policing(); test_done = 1; end end
  initial begin wait (test_started); if (test_name == "schedule") begin test_schedule(); test_done = 1; end end
  initial begin wait (test_started); if (test_name == "delimiters") begin test_delimiters(); test_done = 1; end end
  initial begin wait (test_started); if (test_name == "config") begin test_config(); test_done = 1; end end
  initial begin wait (test_started); if (test_name == "resets") begin test_resets(); test_done = 1; end end
  initial begin wait (test_started); if (test_name == "errors") begin test_errors(); test_done = 1; end end
  initial begin wait (test_started); if (test_name == "sync") begin test_sync(); test_done = 1; end end
  initial begin wait (test_started); if (test_name == "random") begin test_random(); test_done = 1; end end
  initial begin wait (test_started); if (test_name == "buffers") begin test_buffers(); test_done = 1; end end
  initial begin wait (test_started); if (test_name == "stop_restart") begin test_stop_restart(); test_done = 1; end end

  initial begin
    real phase[4];
    int ppm;
    void'($value$plusargs("test=%s", test_name));
    verbose = $test$plusargs("verbose");
    void'($value$plusargs("period_ns=%f", core_period));
    if (!$value$plusargs("seed=%d", seed)) seed = $urandom;
    ppm = 0;
    void'($value$plusargs("ppm=%d", ppm));
    if (ppm != 0) begin
      rx_period = 9.4094;
      tx_period = 9.4106;
    end
    rng = seed * 32'h9E3779B9 + 32'h7F4A7C15;
    if (rng == 0) rng = 1;
    void'(rand32());
    core_high = half_of(core_period);
    rx_high = half_of(rx_period);
    tx_high = half_of(tx_period);
    foreach (phase[i]) phase[i] = 0.5 + (rand32() % 9000) / 1000.0;
    time_phase_ps = to_ps(phase[3]);
    foreach (vls[v]) begin
      vls[v] = new;
      vls[v].clear();
    end
    foreach (rx_fault_counts[i]) rx_fault_counts[i] = 0;
    $display("fc_port_tb: test %s, seed %0d, core %0.3f ns, rx %0.4f ns, tx %0.4f ns", test_name, seed,
             core_period, rx_period, tx_period);
    fork
      run_clock(core_clk, core_period, core_high, phase[0]);
      run_rx_clock(phase[1]);
      run_clock(tx_clk, tx_period, tx_high, phase[2]);
      run_clock(time_clk, time_period, 5.0, phase[3]);
    join_none

    // power-on reset at its stated level, then judge outputs
    por_n = 0;
    repeat (12) @(negedge time_clk);
    por_n = 1;
    armed = 1;

    if (test_name == "random") watchdog_us = 500.0;
    if (test_name == "stop_restart") watchdog_us = 1500.0;
    fork
      begin
        #(watchdog_us * 1000.0);
        fail($sformatf("watchdog: run still going after %0.0f us", watchdog_us));
        $display("BENCH FAIL");
        $finish;
      end
    join_none

    case (test_name)
      "workload", "policing", "schedule", "delimiters", "config", "resets", "errors", "sync", "random", "buffers",
      "stop_restart":
        test_started = 1;
      default: begin
        fail($sformatf("unknown test %s", test_name));
        test_done = 1;
      end
    endcase
    wait (test_done);

    foreach (repeats[key]) if (repeats[key] > 1) note($sformatf("check '%s' failed %0d times", key, repeats[key]));
    note($sformatf("receive records: %0d checked, latest %0d ticks after the EOF", rx_records_checked, record_lag_worst));
    note($sformatf("checked: %0d frames to the crossbar, %0d to the link, %0d configuration answers, %0d+%0d time records",
                   model_rx_delivered, model_tx_delivered, model_cfg_frames, records_rx, records_tx));
    if (errors == 0) $display("BENCH PASS");
    else $display("BENCH FAIL: %0d errors", errors);
    $finish;
  end

endmodule
