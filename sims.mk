# SIMULATIONS

SCAN_LAYOUT ?= $(FLOW_DIR)/fc_port.placed.def

.PHONY: sim-four-state scan-shift
sim-four-state:
	bash tools/sim_four_state.sh $(SIM_EXE)

scan-shift: $(SCAN_LAYOUT)
	bash tools/scan_shift.sh $(SIM_EXE) $(VIEWER_EXE) $(SCAN_LAYOUT)
