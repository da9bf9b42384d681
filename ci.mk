# CONTINUOUS INTEGRATION

FLOW_DIR ?= build/flow
SIGNOFF_CONFIG := signoff/fc_port.toml
SIGNOFF_CORES ?= 4

.PHONY: ci signoff-function signoff-early

signoff-function:
	signoff run $(SIGNOFF_CONFIG) --only lock,design,bench,mutants -j $(SIGNOFF_CORES) --out build/signoff_function

signoff-early: $(FLOW_DIR)/fc_port.placed.def
	signoff run $(SIGNOFF_CONFIG) --early $< -j $(SIGNOFF_CORES) --out build/signoff_early

# The flow runs at full size through detailed routing with its checks and the equivalence proof,
# and the scan chains are then flushed on the routed netlist, first for the release 1.0 flow and
# then for release 2.0, which is built from synthesis of its own copy: the floorplan and scan
# check, the early sign-off on its placed layout, the flow checks at both corners and modes, the
# proof of each gated unit and of the routed netlist, the spare check and the scan flush. The
# sign-off command's function checks of the 2.0 copy, coverage included, run beside the layout
# work on cores of their own, and every part's log is printed once both have ended. That copy holds
# the released RTL and testbench and every patch since. The checks of releases 1.1 to 1.3, whose
# files are locked, left CI for ci-releases, which make signoff-all runs, since with release 2.0
# beside them CI would take over 30 minutes.
CI_LOGS = build/ci
REV2_FUNCTION_CORES = 11

ci:
	@mkdir -p $(CI_LOGS)
	$(MAKE) --no-print-directory rev2-src
	@status=0; \
	$(MAKE) --no-print-directory rev2-signoff-function SIGNOFF_CORES=$(REV2_FUNCTION_CORES) \
		> $(CI_LOGS)/rev2_function.log 2>&1 & rev2_function=$$!; \
	$(MAKE) --no-print-directory ci-layout > $(CI_LOGS)/layout.log 2>&1 || status=1; \
	wait $$rev2_function || status=1; \
	for part in layout rev2_function; do echo "=== $$part"; cat $(CI_LOGS)/$$part.log; done; \
	[ $$status = 0 ] && echo "CI PASS" || echo "CI FAIL"; \
	exit $$status

.PHONY: ci-layout ci-releases eco-ci rev2-ci
ci-layout: place check-floorplan test-check-floorplan signoff-early ci-flow sim-four-state
	$(MAKE) --no-print-directory scan-shift SCAN_LAYOUT=$(FLOW_DIR)/fc_port.route.v
	$(MAKE) --no-print-directory rev2-ci

ci-releases:
	$(MAKE) --no-print-directory eco-src far-src
	$(MAKE) --no-print-directory eco-ci
	$(MAKE) --no-print-directory spare-ci
	$(MAKE) --no-print-directory far-ci

eco-ci: test-eco-diff eco-ci-flow eco-frozen-check test-eco-frozen eco-four-state eco-scan-shift test-bench-logs \
	eco-ci-stop-restart
include sims.mk
