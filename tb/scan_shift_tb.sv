`timescale 1ns/1ps

module scan_shift_tb;

  localparam int CHAINS = 8;
  localparam int MAX_LENGTH = 4096;   // longest chain the marker is looked for in
  localparam real SCAN_PERIOD = 40.0;

  // PORTS
  logic        core_clk = 0;
  logic        rx_clk = 0;
  logic        tx_clk = 0;
  logic        time_clk = 0;
  logic        scan_clk = 0;
  logic        por_n = 1;
  logic        port_en = 1;
  logic        rx_los = 0;
  logic        test_mode = 1;
  logic        scan_en = 1;
  logic [7:0]  scan_in = 0;
  wire  [7:0]  scan_out;
  wire  [31:0] tx_data;
  wire  [3:0]  tx_k;
  wire         fab_in_credit, fab_ready, fab_out_sof, fab_out_eof, fab_out_valid;
  wire  [63:0] fab_out_data;
  wire  [7:0]  fab_out_be;
  wire  [4:0]  fab_out_qid;
  wire         sync_rec_valid, sync_rec_tx;
  wire  [63:0] sync_rec_time;
  wire  [15:0] sync_rec_id;

  fc_port dut (
    .core_clk         (core_clk),
    .rx_clk           (rx_clk),
    .tx_clk           (tx_clk),
    .time_clk         (time_clk),
    .por_n            (por_n),
    .port_en          (port_en),
    .rx_data          (32'd0),
    .rx_k             (4'd0),
    .rx_cv            (1'b0),
    .rx_los           (rx_los),
    .tx_data          (tx_data),
    .tx_k             (tx_k),
    .fab_in_data      (64'd0),
    .fab_in_be        (8'd0),
    .fab_in_sof       (1'b0),
    .fab_in_eof       (1'b0),
    .fab_in_qid       (5'd0),
    .fab_in_valid     (1'b0),
    .fab_in_credit    (fab_in_credit),
    .fab_ready        (fab_ready),
    .fab_out_data     (fab_out_data),
    .fab_out_be       (fab_out_be),
    .fab_out_sof      (fab_out_sof),
    .fab_out_eof      (fab_out_eof),
    .fab_out_qid      (fab_out_qid),
    .fab_out_valid    (fab_out_valid),
    .fab_out_credit   (1'b0),
    .sync_corr_valid  (1'b0),
    .sync_corr        (32'd0),
    .sync_cycle_start (1'b0),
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

  // STREAMS
  // sent[i][k] is the bit put on scan_in[i] before rising edge k + 1. It leaves scan_out[i]
  // after rising edge k + length[i], where it is read at the next falling edge.
  bit          sent[CHAINS][$];
  int          length[CHAINS];
  int          mismatches[CHAINS];
  int          checked[CHAINS];
  int          cycle = 0;
  int          errors = 0;
  int unsigned rng = 32'h2545_F491;
  bit          disturb = 0;
  int          resets_applied = 0;

  function automatic bit random_bit();
    rng ^= rng << 13;
    rng ^= rng >> 17;
    rng ^= rng << 5;
    return rng[7];
  endfunction

  // one falling edge: read the outputs, then drive the next bits
  task automatic shift(input bit [7:0] bits);
    @(negedge scan_clk);
    for (int i = 0; i < CHAINS; i++) begin
      if (length[i] < 0) begin
        if (scan_out[i] === 1'b1) length[i] = cycle;
      end
      if (length[i] >= 0 && cycle >= length[i]) begin
        checked[i]++;
        if (scan_out[i] !== sent[i][cycle - length[i]]) begin
          mismatches[i]++;
          if (mismatches[i] <= 3)
            $display("SCAN FAIL at %0.1f ns: chain %0d cycle %0d gives %b, expected %b", $realtime, i, cycle,
                     scan_out[i], sent[i][cycle - length[i]]);
        end
      end
      sent[i].push_back(bits[i]);
    end
    scan_in = bits;
    cycle++;
  endtask

  // Resets toggle at random times while the patterns shift. A reset that test_mode does not hold
  // off clears or sets registers on a chain and shows as a mismatch.
  initial begin
    wait (disturb);
    while (disturb) begin
      #(100.0 + (rng % 4000) / 10.0);
      case (rng % 3)
        0: begin por_n = 0; #(20.0 + rng % 400); por_n = 1; end
        1: begin port_en = 0; #(20.0 + rng % 400); port_en = 1; end
        default: begin rx_los = 1; #(20.0 + rng % 400); rx_los = 0; end
      endcase
      resets_applied++;
      void'(random_bit());
    end
  end

  always #(SCAN_PERIOD / 2) scan_clk = ~scan_clk;

  initial begin
    int longest;
    bit [7:0] bits;
    foreach (length[i]) begin
      length[i] = -1;
      mismatches[i] = 0;
      checked[i] = 0;
    end

    // MARKER
    // Registers start unknown, so the first 1 at a chain output is the marker.
    shift(8'hFF);
    while (cycle < MAX_LENGTH + 2) begin
      bit all_found = 1;
      foreach (length[i]) if (length[i] < 0) all_found = 0;
      if (all_found) break;
      shift(8'h00);
    end
    longest = 0;
    foreach (length[i]) begin
      if (length[i] < 0) begin
        $display("SCAN FAIL: chain %0d shows no marker within %0d cycles", i, MAX_LENGTH);
        errors++;
      end else begin
        $display("chain %0d: %0d registers", i, length[i]);
        if (length[i] > longest) longest = length[i];
      end
    end

    // PATTERNS
    // All 0s, all 1s, alternating and random, each longer than the longest chain, with resets
    // toggling throughout.
    disturb = 1;
    for (int pattern = 0; pattern < 4; pattern++)
      for (int k = 0; k < longest + 16; k++) begin
        for (int i = 0; i < CHAINS; i++)
          case (pattern)
            0: bits[i] = 0;
            1: bits[i] = 1;
            2: bits[i] = (k + i) % 2;
            default: bits[i] = random_bit();
          endcase
        shift(bits);
      end
    for (int k = 0; k < longest + 2; k++) shift(8'h00);
    disturb = 0;

    foreach (length[i]) begin
      if (length[i] >= 0 && checked[i] < 4 * longest) begin
        $display("SCAN FAIL: chain %0d checked over %0d cycles only", i, checked[i]);
        errors++;
      end
      if (mismatches[i] > 0) begin
        $display("SCAN FAIL: chain %0d, %0d of %0d bits wrong", i, mismatches[i], checked[i]);
        errors++;
      end
    end
    if (resets_applied == 0) begin
      $display("SCAN FAIL: no reset toggled during the shift");
      errors++;
    end
    $display("%0d scan cycles, %0d reset pulses during the shift", cycle, resets_applied);
    if (errors == 0) $display("SCAN PASS");
    else begin
      $error("scan shift failed");
      $display("SCAN FAIL: %0d errors", errors);
    end
    $finish;
  end

  initial begin
    #(SCAN_PERIOD * 8.0 * (MAX_LENGTH + 64));
    $display("SCAN FAIL: watchdog");
    $finish;
  end

endmodule
