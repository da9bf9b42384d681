# REPAIR ON EXTRACTED WIRES

# Timing is repaired again on extracted wires, and the changed nets are routed anew. The flow's
# own report after routing showed hold into the SRAM data pins missed by up to 0.59 ns.
set_propagated_clock [all_clocks]
repair_routed_timing -hold_margin $::env(FC_ROUTED_HOLD_MARGIN) -setup_margin $::env(FC_ROUTED_SETUP_MARGIN) \
    -extract_args [list -ext_model_file $::env(PLATFORM_DIR)/rcx_patterns.rules]
