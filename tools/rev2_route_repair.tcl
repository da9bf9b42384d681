source [file join [file dirname [info script]] route_repair.tcl]

# LIMITS ON EXACT WIRES

# The repair above prices most nets quickly, with couplings to ground, and held a 2.1 mm net of a
# buf_1 that it had added under its 15% margin, where the exact extraction gives 280 fF and the
# sign-off 315 fF at maximum RC against 300 fF. One more round checks load and slew on every net
# extracted exactly, with the same margin, and leaves setup and hold as they are.
set_propagated_clock [all_clocks]
repair_routed_timing -rounds 1 -skip_hold -setup_margin 0 \
    -extract_args [list -ext_model_file $::env(PLATFORM_DIR)/rcx_patterns.rules -exact] \
    -design_args [list -cap_margin $::env(FC_ROUTED_LIMIT_MARGIN) -slew_margin $::env(FC_ROUTED_LIMIT_MARGIN)]
