# CLOCK TREE

# The kit's fanout limit of 8 holds on the tree too, so leaf clusters take 8 sinks at most.
# The skew bound leaves room for routing within the 0.6 ns allowed in each domain, and the slew
# aim at the slow corner keeps the typical one under 150 ps.
export CTS_ARGS = -sink_clustering_size 8 -max_skew 0.35 -max_slew 0.20 -repair_clock_nets $(FC_CTS_TOOL_ARGS)
export SKIP_CTS_REPAIR_TIMING = 1
export POST_CTS_TCL = $(FC_ROOT)/flow/cts_repair.tcl
export FC_FUNC_SDC = $(FC_ROOT)/constraints/fc_port_func.sdc

# Hold into the SRAM pins needs a margin of 0.1 ns to survive extraction.
export HOLD_SLACK_MARGIN = 0.1

# Buffers ahead of each root mux on the scan clock trunk, which balance the four trees against
# each other in shift mode (see the floorplan note, Clock trees).
export FC_SCAN_STAGES = core 3 rx 0 tx 0 time 0
