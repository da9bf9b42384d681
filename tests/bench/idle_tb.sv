`timescale 1ns/1ps

module fc_port_idle_tb;
`include "fc_port_bench.svh"

  localparam real WINDOW_NS = 24000.0;

  // COUNTERS COMPARED ACROSS THE WINDOW
  string counter_names[$] = '{
    "FAB_IN_FRAMES", "FAB_IN_CUT", "FAB_IN_DISCARDS", "FAB_OUT_FRAMES", "POL_PASSES", "POL_DROPS",
    "CFG_FRAMES", "TX_FEED_FRAMES", "TX_ABANDONED",
    "RX_FRAMES", "RX_CRC_ERRORS", "RX_CODE_ERRORS", "RX_FORMAT_ERRORS", "RX_OVERFLOWS", "RX_RRDY", "RX_LR",
    "RX_LOST",
    "TX_FRAMES", "TX_ABORTS", "TX_RRDY", "TX_SYNC",
    "TIME_RECORDS_LOST", "CORE_LOST", "TX_LOST", "stop counts"};

  task automatic read_counters(output bit [31:0] values[$]);
    bit [63:0] cmds[$], answers[$];
    for (int i = 0; i < 9; i++) cmds.push_back(cmd_read(0, 'h40 + i));
    for (int i = 0; i < 8; i++) cmds.push_back(cmd_read(4, i));
    for (int i = 0; i < 4; i++) cmds.push_back(cmd_read(5, i));
    for (int i = 3; i < 7; i++) cmds.push_back(cmd_read(6, i));
    cfg_exchange(cmds, answers);
    values.delete();
    foreach (answers[i]) begin
      if (answers[i][62]) fail($sformatf("read of %s answered with error", counter_names[i]));
      values.push_back(answers[i][31:0]);
    end
  endtask

  task automatic check_status(string when);
    bit [31:0] status;
    reg_read(0, 2, status, "STATUS");
    if (!status[0]) fail($sformatf("STATUS reads %h %s, link_up low", status, when));
    if (status[4:3] != 0) fail($sformatf("STATUS reads %h %s, rx or tx in reset", status, when));
  endtask

  // WINDOW MONITOR
  // Only the port's outputs are judged, so a frame that the bench itself offers fails through
  // what the port makes of it.
  bit in_window = 0;
  int window_fab_out = 0;
  int window_in_credits = 0;
  int window_ready_low = 0;
  int window_records = 0;

  always @(negedge core_clk) if (in_window) begin
    if (fab_out_valid !== 1'b0) window_fab_out++;
    if (fab_in_credit !== 1'b0) window_in_credits++;
    if (fab_ready !== 1'b1) window_ready_low++;
  end

  always @(negedge time_clk) if (in_window && sync_rec_valid !== 1'b0) window_records++;

  initial begin
    string extra;
    bit [31:0] opening[$], closing[$];
    int idles, rrdys, lrs, lrrs, sofs, others, ups, starts, expected_idles;
    longint start_ns, end_ns;

    extra = "";
    void'($value$plusargs("idle_frame=%s", extra));
    if ($test$plusargs("idle_frame") && extra == "") extra = "link";
    watchdog_us = 150.0;
    start_clocks();
    $display("fc_port_idle_tb: seed %0d, core %0.3f ns%s", seed, core_period,
             extra != "" ? $sformatf(", one %s frame in the window", extra) : "");
    start_watchdog();
    power_on();

    // BRING-UP AS THE WORKLOAD
    wait_link();
    open_vls(1, 8);
    start_cycles(1000);
    while (cycle_starts == 0) @(negedge time_clk);
    check_status("before the window");
    read_counters(opening);
    #(2000.0);

    // IDLE WINDOW
    #($ceil($realtime) - $realtime);
    start_ns = longint'($realtime);
    idles = tx_idles;
    rrdys = tx_rrdys;
    lrs = tx_lrs;
    lrrs = tx_lrrs;
    sofs = tx_sofs;
    others = tx_others;
    ups = link_ups;
    starts = cycle_starts;
    in_window = 1;
    $display("FIGURE idle_start_ns %0d", start_ns);
    if (extra == "link" || extra == "fabric") begin
      bit [31:0] words[$];
      #(WINDOW_NS / 2);
      far_frame(1, 900, 0, words);
      if (extra == "link") far_send(words);
      else xbar_queue(words, 0);
      note($sformatf("%s frame sent inside the window", extra));
      #(WINDOW_NS / 2 - ($realtime - start_ns - WINDOW_NS / 2));
    end else begin
      if (extra != "") fail($sformatf("unknown +idle_frame=%s", extra));
      #(WINDOW_NS);
    end
    end_ns = longint'($realtime);
    in_window = 0;
    $display("FIGURE idle_end_ns %0d", end_ns);

    // LINK WORDS IN THE WINDOW
    expected_idles = int'((end_ns - start_ns) / tx_period) - 2;
    if (tx_idles - idles < expected_idles)
      fail($sformatf("%0d Idles sent in the window, at least %0d expected", tx_idles - idles, expected_idles));
    if (tx_rrdys != rrdys) fail($sformatf("%0d R_RDYs sent in the window", tx_rrdys - rrdys));
    if (tx_lrs != lrs || tx_lrrs != lrrs) fail($sformatf("%0d LR and %0d LRR sent in the window", tx_lrs - lrs, tx_lrrs - lrrs));
    if (tx_sofs != sofs) fail($sformatf("%0d frames sent on the link in the window", tx_sofs - sofs));
    if (tx_others != others) fail($sformatf("%0d other words sent on the link in the window", tx_others - others));
    if (link_ups != ups || far_state != FAR_UP) fail("the far end saw a link reset in the window");
    if (window_fab_out > 0) fail($sformatf("fab_out_valid high in %0d cycles of the window", window_fab_out));
    if (window_in_credits > 0) fail($sformatf("fab_in_credit high in %0d cycles of the window", window_in_credits));
    if (window_ready_low > 0) fail($sformatf("fab_ready low in %0d cycles of the window", window_ready_low));
    if (window_records > 0) fail($sformatf("%0d timestamp records in the window", window_records));
    if (cycle_starts - starts < 2) fail($sformatf("%0d cycle starts in the window, 2 expected", cycle_starts - starts));

    // COUNTERS AFTER THE WINDOW
    read_counters(closing);
    // the request that read the first values is answered in between
    opening[6]++;
    foreach (closing[i])
      if (closing[i] != opening[i]) fail($sformatf("%s moved from %0d to %0d over the window", counter_names[i], opening[i], closing[i]));
    check_status("after the window");
    note($sformatf("window of %0d ns: %0d Idles sent, %0d cycle starts, %0d counters compared", end_ns - start_ns,
                   tx_idles - idles, cycle_starts - starts, closing.size()));
    finish_run();
  end

endmodule
