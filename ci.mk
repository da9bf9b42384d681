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
# same on its patched copy and its routed database, after the test of the netlist difference,
# the spare stage of release 1.2 the same on the ECO's final database with the spare check, and
# the metal-only stage of release 1.3 the same on the spare database. The sign-off command's
# function checks of the current release's patched copy, coverage included, run beside the layout
# work on cores of their own, and every part's log is printed once both have ended. That copy
# holds the released RTL and testbench and every patch since, and the mutant builds of a second
# copy beside it took CI past 45 minutes.
CI_LOGS = build/ci
FAR_FUNCTION_CORES = 11

ci:
	@mkdir -p $(CI_LOGS)
	$(MAKE) --no-print-directory eco-src far-src
	@status=0; \
	$(MAKE) --no-print-directory far-signoff-function SIGNOFF_CORES=$(FAR_FUNCTION_CORES) \
		> $(CI_LOGS)/far_function.log 2>&1 & far_function=$$!; \
	$(MAKE) --no-print-directory ci-layout > $(CI_LOGS)/layout.log 2>&1 || status=1; \
	wait $$far_function || status=1; \
	for part in layout far_function; do echo "=== $$part"; cat $(CI_LOGS)/$$part.log; done; \
	[ $$status = 0 ] && echo "CI PASS" || echo "CI FAIL"; \
	exit $$status

.PHONY: ci-layout eco-ci
ci-layout: place check-floorplan test-check-floorplan signoff-early ci-flow sim-four-state
	$(MAKE) --no-print-directory scan-shift SCAN_LAYOUT=$(FLOW_DIR)/fc_port.route.v
	$(MAKE) --no-print-directory eco-ci
	$(MAKE) --no-print-directory spare-ci
	$(MAKE) --no-print-directory far-ci

eco-ci: test-eco-diff eco-ci-flow eco-frozen-check test-eco-frozen eco-four-state eco-scan-shift test-bench-logs \
	eco-ci-stop-restart
include sims.mk
