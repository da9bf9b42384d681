# REPAIR ON EXTRACTED WIRES

# Timing, load and slew are repaired again on extracted wires, and the changed nets are routed
# anew. Hold into the SRAM data pins is mostly mended here, where the wires are known.
set_propagated_clock [all_clocks]
repair_routed_timing -hold_margin $::env(FC_ROUTED_HOLD_MARGIN) -setup_margin $::env(FC_ROUTED_SETUP_MARGIN) \
    -extract_args [list -ext_model_file $::env(PLATFORM_DIR)/rcx_patterns.rules] \
    -design_args [list -cap_margin $::env(FC_ROUTED_LIMIT_MARGIN) -slew_margin $::env(FC_ROUTED_LIMIT_MARGIN)]

# SHIFT MODE

# The repair above sees func alone. In shift, scan_clk clocks every domain through its root mux,
# so the crossings into synchronizers, the chains and the tester ports become paths of one clock,
# with the trunk's skew between domains. Their hold is repaired in that mode. Reading a mode's
# constraints drops the other's, so func is read back for the rest of the flow.
set ::clock_tree_built 1
read_sdc -mode shift $::env(FC_SHIFT_SDC)
set_propagated_clock [all_clocks]
repair_routed_timing -skip_design -hold_margin $::env(FC_SHIFT_HOLD_MARGIN) \
    -extract_args [list -ext_model_file $::env(PLATFORM_DIR)/rcx_patterns.rules]
read_sdc -mode func $::env(FC_FUNC_SDC)
set_propagated_clock [all_clocks]
