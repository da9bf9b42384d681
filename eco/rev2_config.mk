# The release's settings, with what release 2.0 changes.
include $(dir $(DESIGN_CONFIG))../flow/config.mk

# FLOORPLAN

# The inferred clock gates get their test enable after the scan swap.
export POST_FLOORPLAN_TCL = $(FC_ROOT)/eco/rev2_floorplan.tcl

# CLOCK TREE

# The tree builder balances a gated bank only where its gate stands among its flops, so the gates
# are moved there before the tree is built (eco/rev2_pre_cts.tcl).
export PRE_CTS_TCL = $(FC_ROOT)/eco/rev2_pre_cts.tcl



# With the core gated, the core tree reaches its latest sink about 0.3 ns later than release 1.3's,
# while the rx, tx and time trees stay as before, so in shift the rx branch of the scan trunk needs
# two buffers ahead of its mux and the others none: with none anywhere the rx sinks came 0.17 ns
# before the first core sink and the scan skew was 0.718 ns (run record of release 2.0). A buffer
# ahead of the tx mux would stand on FB3.
export FC_SCAN_STAGES = core 0 rx 2 tx 0 time 0

# PINS

# Every pin where release 1.0 put it (eco/rev2_pins.tcl).
export PRE_IO_PLACEMENT_TCL = $(FC_ROOT)/eco/rev2_pins.tcl
export FC_RELEASED_PINS = $(FC_ROOT)/build/flow/results/ihp-sg13g2/fc_port/base/3_2_place_iop.tcl
