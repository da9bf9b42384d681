`timescale 1ns/1ps

module fc_port_m1_tb;
`include "fc_port_bench.svh"

  // LOSS OF SYNC AGAINST THE CORE STOP
  localparam int LOS_NONE   = 0;    // no loss of sync
  localparam int LOS_INSIDE = 1;    // rx_los rises inside the far window, during the port disable
  localparam int LOS_BEFORE = 2;    // rx_los rises before the port disable and holds past the restart
  localparam int LOS_AFTER  = 3;    // rx_los rises after the link came up, outside the window

  localparam real DISABLE_NS = 400.0;     // port_en low
  localparam real FRAME_AT_NS = 1500.0;   // frame offered this long after fab_ready rises
  localparam real LOS_END_NS = 3000.0;    // rx_los falls this long after fab_ready rises
  localparam real LOS_LEAD_NS = 300.0;    // rx_los ahead of the port disable
  localparam real LOS_LAG_NS = 500.0;     // rx_los after the link came up

  int core_lost_skew = 0;
  int serial = 100;

  function automatic realtime rx_rise_after(realtime t, int n);
    int seen = 0;
    foreach (rx_rises[i])
      if (rx_rises[i] > t) begin
        seen++;
        if (seen == n) return rx_rises[i];
      end
    return 0;
  endfunction

  function automatic bit same_words(bit [31:0] a[$], bit [31:0] b[$]);
    if (a.size() != b.size()) return 0;
    foreach (a[i]) if (a[i] != b[i]) return 0;
    return 1;
  endfunction

  task automatic read_core_lost(output bit [31:0] value);
    reg_read(6, 4, value, "CORE_LOST");
  endtask

  task automatic expect_core_lost(input bit [31:0] base, input int rise, input string when);
    bit [31:0] value;
    read_core_lost(value);
    rise += core_lost_skew;
    if (value - base != rise) fail($sformatf("CORE_LOST rose by %0d %s, expected %0d", int'(value - base), when, rise));
  endtask

  task automatic expect_rx_in_reset(input bit expected, input string when);
    bit [31:0] status;
    reg_read(0, 2, status, "STATUS");
    if (status[3] != expected)
      fail($sformatf("STATUS reads %h %s, rx in reset expected %0d", status, when, expected));
  endtask

  task automatic wait_until(realtime t);
    if (t > $realtime) #(t - $realtime);
  endtask

  task automatic offer_frame(output bit [31:0] words[$]);
    far_frame(1, serial++, 2, words);
    far_send(words);
    note($sformatf("far end: frame %0d offered, rx_los %b", serial - 1, rx_los));
  endtask

  task automatic release_link(input real settle_ns);
    far_deaf = 0;
    wait_link();
    #(settle_ns);
  endtask

  task automatic run_case(input string name, input int los, input int core_rise, input int rx_lost,
                          input int delivered);
    bit [31:0] base, value, words[$];
    realtime down_at, up_at, window_at, los_at;
    realtime fall_edge, r_edge;
    int errors_at = errors;
    int frames_at, falls;

    note($sformatf("case %s", name));
    #(1000.0);
    read_core_lost(base);
    frames_at = out_data_frames;
    far_deaf = 1;

    // PORT DISABLE
    if (los == LOS_BEFORE) begin
      rx_los = 1;
      los_at = $realtime;
      #(LOS_LEAD_NS);
    end
    falls = ready_falls;
    port_en = 0;
    down_at = $realtime;
    while (ready_falls == falls && $realtime - down_at < 2000.0) @(negedge core_clk);
    if (ready_falls == falls) begin
      fail("fab_ready stayed high through a port disable");
      port_en = 1;
      return;
    end

    // F is the edge at which fab_ready fell, R the second rx_clk edge after F-1, and the far
    // window opens at the next rx_clk edge.
    fall_edge = ready_fall_edge;
    #(30.0);
    r_edge = rx_rise_after(fall_edge - core_period, 2);
    window_at = rx_rise_after(fall_edge - core_period, 3);
    if (r_edge == 0 || window_at == 0) fail("no rx_clk edges found after the port disable");
    if (los == LOS_INSIDE) begin
      wait_until(down_at + 150.0);
      rx_los = 1;
      los_at = $realtime;
      if (los_at <= window_at || fab_ready !== 1'b0)
        fail($sformatf("rx_los rose at %0.3f ns, not inside the far window opened at %0.3f ns", los_at, window_at));
    end
    note($sformatf("port disable: F at %0.3f ns, R at %0.3f ns, window from %0.3f ns%s", fall_edge, r_edge, window_at,
                   los == LOS_INSIDE || los == LOS_BEFORE ? $sformatf(", rx_los from %0.3f ns", los_at) : ""));
    wait_until(down_at + DISABLE_NS);
    port_en = 1;

    // RESTART
    while (fab_ready !== 1'b1 && $realtime - down_at < 20000.0) @(negedge core_clk);
    if (fab_ready !== 1'b1) begin
      fail("fab_ready did not rise after the port disable");
      return;
    end
    up_at = $realtime;
    #(300.0);
    open_vls(1, 8);
    wait_until(up_at + FRAME_AT_NS);
    if (los != LOS_AFTER) begin
      offer_frame(words);
      expect_rx_in_reset(los != LOS_NONE, "with the frame offered");
    end
    if (los == LOS_INSIDE || los == LOS_BEFORE) begin
      wait_until(up_at + LOS_END_NS);
      rx_los = 0;
    end
    #(1500.0);
    expect_core_lost(base, 0, "with the link still down after the restart");
    release_link(los == LOS_AFTER ? 0.0 : 1000.0);

    // LOSS OF SYNC AFTER THE LINK CAME UP
    if (los == LOS_AFTER) begin
      far_deaf = 1;
      wait_until(far_up_time + LOS_LAG_NS);
      rx_los = 1;
      los_at = $realtime;
      note($sformatf("rx_los from %0.3f ns, %0.0f ns after the link came up", los_at, los_at - far_up_time));
      #(800.0);
      offer_frame(words);
      expect_rx_in_reset(1, "with the frame offered");
      wait_until(los_at + 2000.0);
      rx_los = 0;
      #(1500.0);
      expect_core_lost(base, 0, "with the link down after the loss of sync");
      release_link(1000.0);
    end

    // COUNTS
    expect_core_lost(base, core_rise, "once the link came up");
    reg_read(4, 7, value, "RX_LOST");
    if (value != rx_lost) fail($sformatf("RX_LOST reads %0d, expected %0d", value, rx_lost));
    reg_read(4, 0, value, "RX_FRAMES");
    if (value != delivered) fail($sformatf("RX_FRAMES reads %0d, expected %0d", value, delivered));
    if (out_data_frames - frames_at != delivered)
      fail($sformatf("%0d frames delivered on fab_out, expected %0d", out_data_frames - frames_at, delivered));
    else if (delivered && (!same_words(out_last_words, words) || out_last_prefix[11:0] != 12'(4 * words.size()) || out_last_qid != 0))
      fail("the frame delivered on fab_out differs from the frame offered");

    // the far count is added once
    #(2000.0);
    expect_core_lost(base, core_rise, "2 us later");
    $display("case %s: %s (CORE_LOST +%0d, RX_LOST %0d expected)", name, errors == errors_at ? "PASS" : "FAIL",
             core_rise + core_lost_skew, rx_lost);
  endtask

  initial begin
    void'($value$plusargs("core_lost_skew=%d", core_lost_skew));
    watchdog_us = 250.0;
    start_clocks();
    $display("fc_port_m1_tb: seed %0d, core %0.3f ns, CORE_LOST skew %0d", seed, core_period, core_lost_skew);
    start_watchdog();
    power_on();
    wait_link();
    open_vls(1, 8);

    run_case("M1, rx_los inside the far window, SOF with the rx working half in reset", LOS_INSIDE, 1, 0, 0);
    run_case("no loss of sync, the same SOF taken after the restart", LOS_NONE, 0, 0, 1);
    run_case("rx_los before the port disable, SOF after the restart", LOS_BEFORE, 1, 0, 0);
    run_case("rx_los 500 ns after the link came up, outside the window", LOS_AFTER, 0, 1, 0);
    finish_run();
  end

endmodule
