  // PORTS
  logic        core_clk = 0;
  logic        rx_clk = 0;
  logic        tx_clk = 0;
  logic        time_clk = 0;
  logic        scan_clk = 0;
  logic        por_n = 0;
  logic        port_en = 1;
  logic [31:0] rx_data = 32'hBC95B5B5;
  logic [3:0]  rx_k = 4'b1000;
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

  // LINK WORDS
  localparam bit [31:0] IDLE_WORD = 32'hBC95B5B5;
  localparam bit [31:0] RRDY_WORD = 32'hBC954A4A;
  localparam bit [31:0] LR_WORD   = 32'hBC49BF49;
  localparam bit [31:0] LRR_WORD  = 32'hBC35BF49;
  localparam bit [31:0] SOFI3     = 32'hBCB55656;
  localparam bit [31:0] EOFT      = 32'hBC957575;
  localparam bit [3:0]  K_ORDERED = 4'b1000;
  localparam bit [7:0]  TYPE_CONFIG = 8'hFE;
  localparam bit [7:0]  TYPE_DATA   = 8'h08;
  localparam int        FABRIC_CREDITS = 32;

  function automatic bit is_sof(bit [31:0] word);
    return word[31:16] == 16'hBCB5 && word[15:8] == word[7:0]
           && (word[7:0] == 8'h56 || word[7:0] == 8'h36 || word[7:0] == 8'h55 || word[7:0] == 8'h35 || word[7:0] == 8'h58);
  endfunction

  function automatic bit is_eof(bit [31:0] word);
    return word[31:24] == 8'hBC && (word[23:16] == 8'h95 || word[23:16] == 8'hB5) && word[15:8] == word[7:0]
           && (word[7:0] == 8'hD5 || word[7:0] == 8'h75 || word[7:0] == 8'hF5);
  endfunction

  // CRC-32 of IEEE 802.3, sent byte-reversed after the payload
  function automatic bit [31:0] crc_word(bit [31:0] words[$]);
    bit [31:0] crc = 32'hFFFFFFFF;
    foreach (words[i])
      for (int b = 3; b >= 0; b--) begin
        crc ^= {24'd0, words[i][8*b +: 8]};
        for (int j = 0; j < 8; j++) crc = crc[0] ? (crc >> 1) ^ 32'hEDB88320 : crc >> 1;
      end
    crc = ~crc;
    return {crc[7:0], crc[15:8], crc[23:16], crc[31:24]};
  endfunction

  // RUN SETTINGS
  real         core_period = 7.843;
  real         rx_period = 9.410;
  real         tx_period = 9.410;
  real         time_period = 10.0;
  int unsigned seed = 1;
  int unsigned rng = 32'h1234_5678;
  real         watchdog_us = 200.0;

  function automatic int unsigned rand32();
    rng ^= rng << 13;
    rng ^= rng >> 17;
    rng ^= rng << 5;
    return rng;
  endfunction

  // VERDICT
  int errors = 0;

  function automatic void fail(string text);
    errors++;
    $display("BENCH FAIL at %0.3f ns: %s", $realtime, text);
  endfunction

  function automatic void note(string text);
    $display("[%0.3f ns] %s", $realtime, text);
  endfunction

  task automatic finish_run();
    if (errors == 0) $display("BENCH PASS");
    else $display("BENCH FAIL: %0d errors", errors);
    $finish;
  endtask

  // CLOCKS
  task automatic run_clock(ref logic clk, input real period, input real phase);
    real high = $floor(period * 500.0 + 0.5) / 1000.0;
    #(phase);
    forever begin
      clk = 1;
      #(high);
      clk = 0;
      #(period - high);
    end
  endtask

  realtime rx_rises[$];             // latest rising rx_clk edges
  realtime core_rise_last = 0;

  always @(posedge rx_clk) begin
    rx_rises.push_back($realtime);
    if (rx_rises.size() > 256) void'(rx_rises.pop_front());
  end

  always @(posedge core_clk) core_rise_last = $realtime;

  task automatic start_clocks();
    real phase[4];
    void'($value$plusargs("period_ns=%f", core_period));
    void'($value$plusargs("seed=%d", seed));
    rng = seed * 32'h9E3779B9 + 32'h7F4A7C15;
    if (rng == 0) rng = 1;
    void'(rand32());
    foreach (phase[i]) phase[i] = 0.5 + (rand32() % 9000) / 1000.0;
    fork
      run_clock(core_clk, core_period, phase[0]);
      run_clock(rx_clk, rx_period, phase[1]);
      run_clock(tx_clk, tx_period, phase[2]);
      run_clock(time_clk, time_period, phase[3]);
    join_none
  endtask

  task automatic start_watchdog();
    fork
      begin
        #(watchdog_us * 1000.0);
        fail($sformatf("watchdog: run still going after %0.0f us", watchdog_us));
        finish_run();
      end
    join_none
  endtask

  // =========================================================================
  // FAR END OF THE LINK
  // =========================================================================
  localparam int FAR_DOWN   = 0;
  localparam int FAR_ANSWER = 1;
  localparam int FAR_UP     = 2;

  int          far_state = FAR_DOWN;
  bit          far_deaf = 0;        // LR from the port is left unanswered, so the link stays down
  bit [31:0]   far_words[$];        // words of a frame, sent back to back ahead of the link words
  bit [3:0]    far_kinds[$];
  int          far_idles = 0;       // Idles sent since the far end came up
  int          far_owed = 0;        // R_RDYs owed to the port
  int          link_ups = 0;
  realtime     far_up_time = 0;

  always @(negedge rx_clk) begin
    bit [31:0] word;
    bit [3:0] k;
    word = IDLE_WORD;
    k = K_ORDERED;
    if (far_words.size() > 0) begin
      word = far_words.pop_front();
      k = far_kinds.pop_front();
    end else if (far_state == FAR_ANSWER) begin
      word = LRR_WORD;
    end else if (far_state == FAR_UP && far_owed > 0) begin
      word = RRDY_WORD;
      far_owed--;
    end else if (far_state == FAR_UP) begin
      far_idles++;
    end
    rx_data = word;
    rx_k = k;
    rx_cv = 0;
  end

  // far end frame with SOFi3 and EOFt
  function automatic void far_frame(input int vl, input int serial, input int payload, output bit [31:0] words[$]);
    words.delete();
    words.push_back({8'h00, 15'h0100, 9'(vl)});
    words.push_back({8'h00, 24'h010203});
    words.push_back({TYPE_DATA, 24'h290000});
    words.push_back({8'h01, 8'h00, 16'(serial)});
    words.push_back({16'(serial), 16'hFFFF});
    words.push_back(32'(serial) ^ 32'h5A000000);
    for (int i = 0; i < payload; i++) words.push_back(rand32());
  endfunction

  task automatic far_send(bit [31:0] words[$]);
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
    while (far_words.size() > 0) @(negedge rx_clk);
  endtask

  // =========================================================================
  // TRANSMIT MONITOR
  // =========================================================================
  int          tx_idles = 0;
  int          tx_rrdys = 0;
  int          tx_lrs = 0;
  int          tx_lrrs = 0;
  int          tx_sofs = 0;
  int          tx_others = 0;
  int          seen_lr = 0;
  int          seen_idle = 0;
  bit          tx_in_frame = 0;
  bit          tx_armed = 0;

  always @(negedge tx_clk) if (tx_armed) begin
    bit ordered;
    ordered = (tx_k === K_ORDERED);
    if ($isunknown({tx_data, tx_k})) begin
      tx_others++;
      fail("tx_data or tx_k unknown");
    end else if (ordered && tx_data == IDLE_WORD) tx_idles++;
    else if (ordered && tx_data == RRDY_WORD) tx_rrdys++;
    else if (ordered && tx_data == LR_WORD) tx_lrs++;
    else if (ordered && tx_data == LRR_WORD) tx_lrrs++;
    else if (ordered && is_sof(tx_data)) begin
      tx_sofs++;
      tx_in_frame = 1;
    end else if (ordered && is_eof(tx_data)) begin
      tx_in_frame = 0;
      if (far_state == FAR_UP) far_owed++;
    end else if (!(tx_k === 4'b0000 && tx_in_frame)) tx_others++;

    // link reset as the far end answers it
    seen_lr = (ordered && tx_data == LR_WORD) ? seen_lr + 1 : 0;
    seen_idle = (ordered && tx_data == IDLE_WORD) ? seen_idle + 1 : 0;
    case (far_state)
      FAR_DOWN, FAR_UP: if (seen_lr >= 3 && !far_deaf) far_state = FAR_ANSWER;
      FAR_ANSWER: if (seen_idle >= 3) begin
        far_state = FAR_UP;
        far_idles = 0;
        far_owed = 0;
        link_ups++;
        far_up_time = $realtime;
      end
      default: ;
    endcase
  end

  // The port has come up once the far end is up and the port has sent Idles after its Idles.
  function automatic bit link_ready();
    return far_state == FAR_UP && far_idles >= 8 && seen_idle >= 4 && fab_ready === 1'b1;
  endfunction

  task automatic wait_link(input real limit_ns = 30000.0);
    realtime start = $realtime;
    while (!link_ready() && $realtime - start < limit_ns) @(negedge tx_clk);
    if (!link_ready()) begin
      fail($sformatf("link not up after %0.0f ns (far end state %0d, fab_ready %b)", limit_ns, far_state, fab_ready));
      finish_run();
    end
  endtask

  // =========================================================================
  // CROSSBAR
  // =========================================================================
  bit [63:0]   xbar_data[$];        // beats waiting for a credit
  bit [7:0]    xbar_be[$];
  bit          xbar_sof[$];
  bit          xbar_eof[$];
  bit [4:0]    xbar_qid[$];
  int          xbar_credit = 0;
  bit          ready_seen = 0;
  int          ready_falls = 0;
  realtime     ready_fall_edge = 0;  // rising core_clk edge at which fab_ready fell
  longint      core_cycle = 0;
  longint      out_return_due[$];

  // frames taken from fab_out
  bit [63:0]   out_beats[$];
  bit          out_open = 0;
  bit [4:0]    out_qid = 0;
  int          out_data_frames = 0;
  bit [63:0]   out_last_prefix;
  bit [31:0]   out_last_words[$];
  int          out_last_qid = 0;

  // configuration answer waited for
  bit [15:0]   cfg_ox_id = 0;
  bit          cfg_waiting = 0;
  bit          cfg_answered = 0;
  bit [63:0]   cfg_answer[$];
  int          cfg_serial = 1;

  always @(posedge core_clk) core_cycle <= core_cycle + 1;

  function automatic void fab_out_frame_done();
    bit [31:0] words[$];
    for (int i = 1; i < out_beats.size(); i++) begin
      words.push_back(out_beats[i][63:32]);
      if (i < out_beats.size() - 1 || fab_out_be == 8'hFF) words.push_back(out_beats[i][31:0]);
    end
    if (words.size() >= 6 && words[2][31:24] == TYPE_CONFIG) begin
      if (!cfg_waiting || words[4][31:16] != cfg_ox_id) begin
        fail($sformatf("configuration answer %h with no request waiting", words[4][31:16]));
        return;
      end
      cfg_answer.delete();
      for (int i = 6; i + 1 < words.size(); i += 2) cfg_answer.push_back({words[i], words[i + 1]});
      cfg_answered = 1;
    end else begin
      out_data_frames++;
      out_last_prefix = out_beats[0];
      out_last_words = words;
      out_last_qid = int'(out_qid);
    end
  endfunction

  always @(negedge core_clk) begin
    bit ready;
    ready = (fab_ready === 1'b1);
    if (ready && !ready_seen) begin
      xbar_credit = FABRIC_CREDITS;
      out_return_due.delete();
    end
    if (!ready && ready_seen) begin
      ready_falls++;
      ready_fall_edge = core_rise_last;
      out_open = 0;
      // the crossbar drops a partial frame from and to this port
      while (xbar_sof.size() > 0 && !xbar_sof[0]) begin
        void'(xbar_data.pop_front());
        void'(xbar_be.pop_front());
        void'(xbar_sof.pop_front());
        void'(xbar_eof.pop_front());
        void'(xbar_qid.pop_front());
      end
    end
    if (ready && fab_in_credit === 1'b1) xbar_credit++;
    if (ready && fab_out_valid === 1'b1) begin
      out_return_due.push_back(core_cycle + 2);
      if (fab_out_sof === 1'b1) begin
        out_beats.delete();
        out_open = 1;
        out_qid = fab_out_qid;
      end
      if (!out_open) fail("fab_out beat outside a frame");
      out_beats.push_back(fab_out_data);
      if (fab_out_eof === 1'b1) begin
        out_open = 0;
        fab_out_frame_done();
      end
    end
    ready_seen = ready;

    // beat to the port, held at zero between beats
    fab_in_valid = 0;
    fab_in_data = 0;
    fab_in_be = 0;
    fab_in_sof = 0;
    fab_in_eof = 0;
    fab_in_qid = 0;
    if (ready && xbar_credit > 0 && xbar_data.size() > 0) begin
      fab_in_valid = 1;
      fab_in_data = xbar_data.pop_front();
      fab_in_be = xbar_be.pop_front();
      fab_in_sof = xbar_sof.pop_front();
      fab_in_eof = xbar_eof.pop_front();
      fab_in_qid = xbar_qid.pop_front();
      xbar_credit--;
    end

    // credit for a beat taken from the port
    fab_out_credit = 0;
    if (ready && out_return_due.size() > 0 && out_return_due[0] <= core_cycle) begin
      void'(out_return_due.pop_front());
      fab_out_credit = 1;
    end
  end

  // crossbar frame, the prefix beat and then two words a beat
  function automatic void xbar_queue(bit [31:0] words[$], int qid);
    bit [63:0] prefix = 0;
    prefix[11:0] = 12'(words.size() * 4);
    prefix[17:16] = 2'd1;
    xbar_data.push_back(prefix);
    xbar_be.push_back(8'hFF);
    xbar_sof.push_back(1);
    xbar_eof.push_back(0);
    xbar_qid.push_back(5'(qid));
    for (int i = 0; i < words.size(); i += 2) begin
      xbar_data.push_back({words[i], (i + 1 < words.size()) ? words[i + 1] : 32'd0});
      xbar_be.push_back((i + 1 < words.size()) ? 8'hFF : 8'hF0);
      xbar_sof.push_back(0);
      xbar_eof.push_back(i + 2 >= words.size());
      xbar_qid.push_back(0);
    end
  endfunction

  function automatic bit [63:0] cmd_read(int space, int offset);
    return {1'b0, 15'd0, 4'(space), 12'(offset), 32'd0};
  endfunction

  function automatic bit [63:0] cmd_write(int space, int offset, bit [31:0] data);
    return {1'b1, 15'd0, 4'(space), 12'(offset), data};
  endfunction

  task automatic cfg_exchange(input bit [63:0] cmds[$], output bit [63:0] answers[$]);
    bit [31:0] words[$];
    realtime start;
    while (cfg_waiting) @(negedge core_clk);
    cfg_waiting = 1;
    cfg_answered = 0;
    cfg_ox_id = 16'(cfg_serial++);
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
    xbar_queue(words, 0);
    start = $realtime;
    while (!cfg_answered && $realtime - start < 40000.0) @(negedge core_clk);
    answers.delete();
    if (!cfg_answered) begin
      fail($sformatf("no answer to configuration request %0d", cfg_ox_id));
      foreach (cmds[i]) answers.push_back(64'h4000_0000_0000_0000);
    end else begin
      answers = cfg_answer;
      if (answers.size() != cmds.size())
        fail($sformatf("configuration answer of %0d commands to a request of %0d", answers.size(), cmds.size()));
      while (answers.size() < cmds.size()) answers.push_back(64'h4000_0000_0000_0000);
    end
    cfg_waiting = 0;
  endtask

  task automatic reg_read(input int space, input int offset, output bit [31:0] data, input string name);
    bit [63:0] cmds[$], answers[$];
    cmds.push_back(cmd_read(space, offset));
    cfg_exchange(cmds, answers);
    data = answers[0][31:0];
    if (answers[0][62]) fail($sformatf("read of %s answered with error", name));
  endtask

  task automatic reg_write(input int space, input int offset, input bit [31:0] data, input string name);
    bit [63:0] cmds[$], answers[$];
    cmds.push_back(cmd_write(space, offset, data));
    cfg_exchange(cmds, answers);
    if (answers[0][62]) fail($sformatf("write of %s answered with error", name));
  endtask

  // VLs first to first+count-1 open to every frame, each to queue 0
  task automatic open_vls(input int first, input int count);
    bit [63:0] cmds[$], answers[$];
    bit [63:0] param = 0;
    param[0] = 1;                   // ENABLE
    param[16:7] = 10'd534;          // MAX_WORDS
    param[28:17] = 12'd4095;        // RATE
    param[40:29] = 12'd4095;        // DEPTH_WORDS
    for (int v = first; v < first + count; v++) begin
      cmds.push_back(cmd_write(1, 2 * v, param[31:0]));
      cmds.push_back(cmd_write(1, 2 * v + 1, param[63:32]));
    end
    cfg_exchange(cmds, answers);
    foreach (answers[i]) if (answers[i][62]) fail("POL_PARAM write answered with error");
  endtask

  // =========================================================================
  // SYNC MASTER
  // =========================================================================
  int          cycle_period = 0;    // time_clk cycles between cycle starts, 0 for none
  longint      time_cycle = 0;
  longint      next_pulse = 0;
  int          cycle_starts = 0;

  always @(negedge time_clk) begin
    time_cycle++;
    sync_cycle_start = 0;
    if (cycle_period > 0 && time_cycle >= next_pulse) begin
      sync_cycle_start = 1;
      cycle_starts++;
      next_pulse += longint'(cycle_period);
    end
  end

  task automatic start_cycles(int period);
    reg_write(0, 5, period, "CYCLE_TICKS");
    next_pulse = time_cycle + 40;
    cycle_period = period;
  endtask

  // =========================================================================
  // BRING-UP
  // =========================================================================
  task automatic power_on();
    por_n = 0;
    repeat (12) @(negedge time_clk);
    por_n = 1;
    tx_armed = 1;
  endtask
