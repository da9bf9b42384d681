kind = "block"
kit = "ihp-sg13g2"
cells = 122000                      # twice the 61,000 cells synthesized at RTL freeze

[limits]
ir_drop_pct = 2.5

[routing]
top_layer = "Metal5"
top_supply_layer = "TopMetal1"

# CLOCKS

[[timing.clock]]
name = "core_clk"
modes = ["func"]
period_ns = 7.843                   # 127.5 MHz
uncertainty_ns = [0.05, 0.236]      # 3% of the period for setup

[[timing.clock]]
name = ["rx_clk", "tx_clk"]
modes = ["func"]
period_ns = 9.410                   # 106.25 MHz at +100 ppm
uncertainty_ns = [0.05, 0.283]

[[timing.clock]]
name = "time_clk"
modes = ["func"]
period_ns = 10.0
uncertainty_ns = [0.05, 0.300]

[[timing.clock]]
name = "scan_clk"
modes = ["shift"]
period_ns = 40.0
uncertainty_ns = [0.05, 1.200]

# PORTS

[[timing.port]]
name = "fab_*"                      # crossbar at die centre, its flops see this block's core insertion delay
modes = ["func"]
input_ns = [0.0, 5.1]
output_ns = [0.0, 5.1]
against = "mean"

[[timing.port]]
name = "rx_*"                       # PCS receive, forwarded rx_clk
modes = ["func"]
input_ns = [0.0, 3.8]
against = "pin"

[[timing.port]]
name = "tx_*"                       # PCS transmit
modes = ["func"]
output_ns = [0.0, 3.8]
against = "pin"

[[timing.port]]
name = "sync_*"                     # sync master
modes = ["func"]
input_ns = [0.0, 4.5]
output_ns = [0.0, 4.5]
against = "pin"

[[timing.port]]
name = "*"
modes = ["func"]
input_pct = [0.0, 50.0]
output_pct = [0.0, 50.0]

[[timing.port]]
name = "*"
modes = ["shift"]
input_ns = [0.0, 10.0]
output_ns = [0.0, 10.0]

[[timing.port]]
name = "*"
driver = "sg13g2_buf_4"
load_ff = 20

# THROUGHPUT

[[goal]]
figure = "bench_rx_line_rate_pct"   # FIGURE rx_line_rate_pct
min = 100

[[goal]]
figure = "bench_tx_line_rate_pct"   # FIGURE tx_line_rate_pct
min = 100

[[goal]]
figure = "bench_fabric_in_bits_per_cycle"    # FIGURE fabric_in_bits_per_cycle
min = 64

[[goal]]
figure = "bench_fabric_out_bits_per_cycle"   # FIGURE fabric_out_bits_per_cycle
min = 64

# OUTLINE

[[goal]]
figure = "die_area_um2"             # 1.4:1 core at 62% of 3.18 mm2 (scan-swapped cells and macros), 10 um pin margin
max = 5250000
