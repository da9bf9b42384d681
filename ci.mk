# CONTINUOUS INTEGRATION

FLOW_DIR ?= build/flow
SIGNOFF_CONFIG := signoff/fc_port.toml
SIGNOFF_CORES ?= 4

.PHONY: ci signoff-function signoff-early

signoff-function:
	signoff run $(SIGNOFF_CONFIG) --only lock,design,bench,mutants -j $(SIGNOFF_CORES) --out build/signoff_function

signoff-early: $(FLOW_DIR)/fc_port.placed.def
	signoff run $(SIGNOFF_CONFIG) --early $< -j $(SIGNOFF_CORES) --out build/signoff_early

# The flow runs at full size through detailed routing with its checks and the equivalence proof;
# the scan chains are then flushed on the routed netlist. The ECO of release 1.1 then gets the
# same on its patched copy and its routed database, after the test of the netlist difference.
ci: signoff-function place check-floorplan test-check-floorplan signoff-early ci-flow sim-four-state
	$(MAKE) --no-print-directory scan-shift SCAN_LAYOUT=$(FLOW_DIR)/fc_port.route.v
	$(MAKE) --no-print-directory eco-ci

.PHONY: eco-ci
eco-ci: eco-signoff-function test-eco-diff eco-ci-flow eco-four-state eco-scan-shift
include sims.mk
