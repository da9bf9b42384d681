# GLOBAL ROUTE

# No repair runs on global-route parasitics. Their estimate of the rx tree was 1.8 times its
# extracted delay, so hold repair there put up to 8 extra delay cells on each pin-timed rx input
# and broke its setup. Timing is repaired after the tree and again on extracted wires.
export SKIP_INCREMENTAL_REPAIR = 1
export PRE_GLOBAL_ROUTE_TCL = $(FC_ROOT)/flow/macro_antennas.tcl
export MAX_REPAIR_ANTENNAS_ITER_GRT = 5

# DETAILED ROUTE

export MAX_REPAIR_ANTENNAS_ITER_DRT = 5
export POST_DETAIL_ROUTE_TCL = $(FC_ROOT)/tools/route_repair.tcl
# The stock route step drops the slack margins, so the routed repair takes them by names of its own.
# Sign-off times the slow corner with maximum RC, 12% more wire capacitance than the flow's
# rules, which took a long counter path from +0.120 ns in the flow to -0.153 ns (run r17), so
# setup is repaired to 0.3 ns on the routed wires.
export FC_ROUTED_HOLD_MARGIN = 0.1
export FC_ROUTED_SETUP_MARGIN = 0.3
# For the same reason load and slew are repaired to 15% under their limits.
export FC_ROUTED_LIMIT_MARGIN = 15
export FC_SHIFT_SDC = $(FC_ROOT)/constraints/fc_port_shift.sdc
export FC_SHIFT_HOLD_MARGIN = 0.05
# Decap cells break rule M1.b of the kit's deck, so the rows are filled with plain fill cells.
export FILL_CELLS = sg13g2_fill_1 sg13g2_fill_2 sg13g2_fill_4 sg13g2_fill_8

# FINISH

export ADDITIONAL_GDS = $(foreach macro,$(SRAM_MACROS),$(SRAM_DIR)/gds/$(macro).gds)
export SKIP_REPORT_METRICS = 1
