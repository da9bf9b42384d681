module port_trace;
  longint unsigned hash = 0;
  longint unsigned edges = 0;

  wire [255:0] outputs = {fc_port_tb.tx_data, fc_port_tb.tx_k, fc_port_tb.fab_in_credit, fc_port_tb.fab_ready,
                          fc_port_tb.fab_out_data, fc_port_tb.fab_out_be, fc_port_tb.fab_out_sof,
                          fc_port_tb.fab_out_eof, fc_port_tb.fab_out_qid, fc_port_tb.fab_out_valid,
                          fc_port_tb.sync_rec_valid, fc_port_tb.sync_rec_tx, fc_port_tb.sync_rec_time,
                          fc_port_tb.sync_rec_id, fc_port_tb.scan_out};

  // FNV-style fold of all outputs, taken at both edges of every functional clock
  task automatic fold(input logic [255:0] value);
    hash = (hash ^ value[63:0]) * 64'h100000001B3 ^ value[127:64] ^ (value[191:128] << 1) ^ (value[255:192] << 2);
    hash = hash * 64'h100000001B3;
    edges++;
  endtask

  always @(posedge fc_port_tb.core_clk or negedge fc_port_tb.core_clk) fold(outputs);
  always @(posedge fc_port_tb.rx_clk or negedge fc_port_tb.rx_clk) fold(outputs);
  always @(posedge fc_port_tb.tx_clk or negedge fc_port_tb.tx_clk) fold(outputs);
  always @(posedge fc_port_tb.time_clk or negedge fc_port_tb.time_clk) fold(outputs);

  final $display("PORT TRACE %0d edges hash %h", edges, hash);
endmodule

bind fc_port_tb port_trace u_port_trace();
