# The release's settings, with what release 2.0 changes.
include $(dir $(DESIGN_CONFIG))../flow/config.mk

# FLOORPLAN

# The inferred clock gates get their test enable after the scan swap.
export POST_FLOORPLAN_TCL = $(FC_ROOT)/eco/rev2_floorplan.tcl

# CLOCK TREE

# The tree builder balances a gated bank only where its gate stands among its flops, so the gates
# are moved there before the tree is built (eco/rev2_pre_cts.tcl).
export PRE_CTS_TCL = $(FC_ROOT)/eco/rev2_pre_cts.tcl

# Tree cells whose loads all stand in one region are moved into it before the tree's timing is
# repaired (eco/rev2_post_cts.tcl), since the legalizer had put the time tree's leaves up to 340 um
# outside the time window.
export POST_CTS_TCL = $(FC_ROOT)/eco/rev2_post_cts.tcl

# Every level of the tree above the register nets is routed with the non-default rule. With the
# rule on half the levels, an upper core net that spans two macro rows came out of routing with
# 0.32 pF and a 0.28 ns slew at its leaves, so the policer's gated banks behind it arrived 0.2 ns
# later than the tree's estimate and the core skew was 0.626 ns; with every level wide it is
# 0.513 ns (run record of release 2.0).
export CTS_ARGS = -sink_clustering_size 8 -max_skew 0.35 -max_slew 0.20 -repair_clock_nets -apply_ndr full $(FC_CTS_TOOL_ARGS)

# With the core gated, the core tree in shift spans about 1.9 to 2.5 ns at the slow corner and the
# rx tree reaches 2.44 ns through the trunk alone, while the time tree started at 1.90 ns in the
# first 2.0 layout, so the time branch of the scan trunk gets two buffers ahead of its mux, 0.1 ns
# each, and the rx branch none. With two ahead of the rx mux instead, the rx sinks reached 2.74 ns and the scan skew
# was 0.84 ns. Where the placer puts the tx mux clear of FB3, at the west end of the transmit band,
# the tx branch runs there direct rather than through the west channel, and its sinks started at
# 1.82 ns for a scan skew of 0.66 ns, so it gets two buffers as well (run record of release 2.0).
# In the layouts of run r27 the rx sinks started first: at 1.79 ns with no buffer, where the
# tx sinks behind two ended last at 2.48 ns (scan skew 0.68 ns), and at 1.84 ns with one, where
# the core's ended at 2.44 ns (0.61 ns), so rx takes two buffers and tx one.
export FC_SCAN_STAGES = core 0 rx 2 tx 1 time 2

# ROUTED REPAIR

# The sign-off times the slow corner with maximum RC and the kit's via resistances, which took a
# cfg_unit address decode path, whose weak gates drive up to 130 fF with slews over 1 ns, from
# +0.493 ns in the flow to -0.004 ns (run record of release 2.0). Setup is therefore repaired to
# 0.55 ns on the routed wires, not 0.3 ns; the sign-off then read +0.339 ns.
export FC_ROUTED_SETUP_MARGIN = 0.55

# The routed repair prices most nets quickly, and left a repair buffer of its own on a 2.1 mm net
# at 315 fF in the sign-off against a 300 fF limit, so a last round checks the limits on exactly
# extracted wires (run record of release 2.0).
export POST_DETAIL_ROUTE_TCL = $(FC_ROOT)/tools/rev2_route_repair.tcl

# PINS

# Every pin where release 1.0 put it (eco/rev2_pins.tcl).
export PRE_IO_PLACEMENT_TCL = $(FC_ROOT)/eco/rev2_pins.tcl
export FC_RELEASED_PINS = $(FC_ROOT)/build/flow/results/ihp-sg13g2/fc_port/base/3_2_place_iop.tcl
