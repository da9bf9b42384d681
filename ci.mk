# CONTINUOUS INTEGRATION

FLOW_DIR ?= build/flow
SIGNOFF_CONFIG := signoff/fc_port.toml
SIGNOFF_CORES ?= 4

.PHONY: ci signoff-function signoff-early

signoff-function:
	signoff run $(SIGNOFF_CONFIG) --only lock,design,bench,mutants -j $(SIGNOFF_CORES) --out build/signoff_function

signoff-early: $(FLOW_DIR)/fc_port.placed.def
	signoff run $(SIGNOFF_CONFIG) --early $< -j $(SIGNOFF_CORES) --out build/signoff_early

ci: signoff-function place check-floorplan test-check-floorplan signoff-early
include sims.mk
