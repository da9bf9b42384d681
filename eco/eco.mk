# FUNCTIONAL ECO OF RELEASE 1.1

# The released RTL and testbench stay as they are. The patches below are applied to a copy, the
# copy is synthesized with the release's script, and the netlist difference is made on the
# released routed database by eco/stage.tcl. Each step reruns only when its inputs' content does.
ECO_DIR = build/eco
ECO_SRC = $(ECO_DIR)/src
ECO_PATCHES = eco/rtl.patch eco/tb.patch
ECO_RTL_FILES = $(addprefix $(ECO_SRC)/,$(RTL_FILES))
ECO_RESULTS = $(FLOW_DIR)/results/ihp-sg13g2/fc_port/eco
ECO_SESSION = FC_ODB=$(ECO_RESULTS)/6_final.odb FC_SPEF=$(ECO_RESULTS)/6_final.spef $(PNR_EXE) -exit -threads $(PNR_THREADS)
ECO_LIBS = $(FLOW_HOME)/platforms/ihp-sg13g2/lib/sg13g2_stdcell_slow_1p08V_125C.lib \
	$(foreach macro,RM_IHPSG13_2P_512x32 RM_IHPSG13_1P_512x64 RM_IHPSG13_1P_256x32, \
		$(PDK_ROOT)/ihp-sg13g2/libs.ref/sg13g2_sram/lib/$(macro)_c2_bm_bist_slow_1p08V_125C.lib)

.PHONY: eco eco-src eco-synth eco-route eco-finish eco-gds eco-ci-flow eco-signoff-function \
	eco-clock-check eco-views eco-scan-shift eco-four-state eco-stop-restart eco-ci-stop-restart eco-frozen-check \
	signoff-eco test-eco-diff test-eco-frozen test-bench-logs

# PATCHED SOURCES

# The copy is made afresh each time and replaces the last one only when a file differs. The
# fresh copy has a folder of its own, since CI runs several makes side by side.
$(ECO_DIR)/src.sha: FORCE
	@mkdir -p $(ECO_DIR) && fresh=$$(mktemp -d $(ECO_DIR)/src.XXXXXX) && \
	cp -r rtl tb $$fresh/ && \
	for patch in $(ECO_PATCHES); do patch -s -p1 -d $$fresh < $$patch || exit 1; done && \
	python3 scripts/eco_design.py design.json $(ECO_SRC) > $$fresh/design.json && \
	(cd $$fresh && find . -type f ! -name '*.orig' | sort | xargs sha256sum) > $$fresh.sha && \
	if cmp -s $$fresh.sha $@ && [ -d $(ECO_SRC) ]; then rm -rf $$fresh $$fresh.sha; \
	else rm -rf $(ECO_SRC) && mv $$fresh $(ECO_SRC) && mv $$fresh.sha $@ && cp $(ECO_SRC)/design.json $(ECO_DIR)/design.json \
		&& echo "patched sources changed"; fi

eco-src: $(ECO_DIR)/src.sha

# SYNTHESIS

$(eval $(call stamp,eco_synth,$(ECO_DIR)/src.sha $(FUNC_SDC) $(SYNTH_SCRIPT) tools/tools.mk,))

eco-synth: $(ECO_DIR)/synth/fc_port.v

$(ECO_DIR)/synth/fc_port.v: $(STAMPS)/eco_synth.sha
	@mkdir -p $(ECO_DIR)/synth
	$(SYNTH_CMD) $(ECO_DIR)/synth $(FUNC_SDC) $(SYNTH_THREADS) $(ECO_RTL_FILES) > $(ECO_DIR)/synth/synth.log 2>&1 \
		|| { tail -20 $(ECO_DIR)/synth/synth.log; exit 1; }
	tclsh scripts/count_cells.tcl $@ > $(ECO_DIR)/synth/units.txt

# NETLIST DIFFERENCE

$(eval $(call stamp,eco_diff,$(ECO_DIR)/synth/fc_port.v $(FLOW_DIR)/synth/fc_port.v $(FLOW_DIR)/fc_port.final.def,scripts/eco_diff.py))

$(ECO_DIR)/edits.tcl: $(STAMPS)/eco_diff.sha
	python3 scripts/eco_diff.py $(FLOW_DIR)/synth/fc_port.v $(ECO_DIR)/synth/fc_port.v $(RESULTS)/6_final.v \
		$(ECO_LIBS) -o $@ --report $(ECO_DIR)/diff.txt

# Two netlists that differ in one gate: the difference must name that register and no other.
test-eco-diff: $(ECO_DIR)/synth/fc_port.v $(FLOW_DIR)/fc_port.final.def
	sh tests/cases/changed_gate.sh $(FLOW_DIR)/synth/fc_port.v $(RESULTS)/6_final.v $(ECO_DIR)/eco_test "$(ECO_LIBS)"

# LAYOUT ECO

# The stage starts from the released routed database, under a flow variant of its own.
$(eval $(call stamp,eco_route,$(ECO_DIR)/edits.tcl $(FLOW_DIR)/fc_port.final.def,eco/stage.tcl flow/config.mk flow/route.mk flow/cts.mk tools/eco_route.tcl constraints/fc_port_shift.sdc $(FUNC_SDC)))

eco-route: $(ECO_RESULTS)/5_route.odb

$(ECO_RESULTS)/5_route.odb: $(STAMPS)/eco_route.sha
	@mkdir -p $(ECO_RESULTS)
	cp $(RESULTS)/6_final.odb $(ECO_RESULTS)/5_0_release.odb
	cp $(RESULTS)/6_final.sdc $(ECO_RESULTS)/5_0_release.sdc
	$(ORFS) FLOW_VARIANT=eco run RUN_SCRIPT=$(CURDIR)/eco/stage.tcl RUN_LOG_NAME_STEM=5_eco \
		FC_EDITS=$(CURDIR)/$(ECO_DIR)/edits.tcl FC_ECO_REPORT=$(CURDIR)/$(ECO_DIR)/eco.txt \
		FC_ECO_ROUTE=$(CURDIR)/tools/eco_route.tcl > $(ECO_DIR)/stage.log 2>&1 \
		|| { tail -20 $(ECO_DIR)/stage.log; exit 1; }
	cp $(ECO_RESULTS)/5_0_release.sdc $(ECO_RESULTS)/5_route.sdc

$(eval $(call stamp,eco_finish,$(ECO_RESULTS)/5_route.odb,flow/route.mk))

eco-finish: $(ECO_DIR)/fc_port.final.def

$(ECO_DIR)/fc_port.final.def: $(STAMPS)/eco_finish.sha
	$(ORFS) FLOW_VARIANT=eco do-finish > $(ECO_DIR)/finish.log 2>&1 || { tail -20 $(ECO_DIR)/finish.log; exit 1; }
	cp $(ECO_RESULTS)/6_final.def $@
	$(ORFS) FLOW_VARIANT=eco run RUN_SCRIPT=$(CURDIR)/flow/report_timing.tcl FC_STAGE=6_final \
		FC_TIMING_REPORT=$(CURDIR)/$(ECO_DIR)/final_timing.txt > $(ECO_DIR)/final_timing.log 2>&1

eco-gds: $(ECO_DIR)/fc_port.gds

# The ECO layout, saved as the flow variant's final database, DEF and GDS.
eco: $(ECO_DIR)/fc_port.gds eco-frozen-check

$(ECO_DIR)/fc_port.gds: $(ECO_DIR)/fc_port.final.def
	rm -f $(ECO_RESULTS)/6_final.gds $(ECO_RESULTS)/6_1_merged.gds
	$(ORFS) FLOW_VARIANT=eco do-gds > $(ECO_DIR)/gds.log 2>&1 || { tail -20 $(ECO_DIR)/gds.log; exit 1; }
	$(PYTHON_EXE) scripts/check_gds_vias.py $(ECO_RESULTS)/6_final.gds $<
	cp $(ECO_RESULTS)/6_final.gds $@

# CHECKS ON THE ECO LAYOUT

# The routed ECO database gets the checks of the release's flow at each corner and mode, and
# its netlist is proved equal to the patched RTL.
ECO_CI_SESSION = FC_ODB=$(ECO_RESULTS)/5_route.odb FC_DRC_REPORT=$(FLOW_DIR)/reports/ihp-sg13g2/fc_port/eco/5_route_drc.rpt \
	$(PNR_EXE) -exit -threads $(PNR_THREADS)

eco-ci-flow: $(ECO_RESULTS)/5_route.odb
	@rm -f $(ECO_DIR)/fc_port.route.v; status=0; \
	for corner in slow fast; do for mode in func shift; do \
		layout=$$( [ $$corner$$mode = slowfunc ] && echo FC_LAYOUT_CHECKS=1 FC_NETLIST=$(ECO_DIR)/fc_port.route.v ); \
		env $$layout FC_CORNER=$$corner FC_MODE=$$mode FC_SDC=constraints/fc_port_$$mode.sdc \
			$(ECO_CI_SESSION) scripts/ci_checks.tcl > $(ECO_DIR)/ci_$${corner}_$$mode.log 2>&1 || status=1; \
		grep -E '^(FAIL|slack|  )' $(ECO_DIR)/ci_$${corner}_$$mode.log; \
	done; done; \
	[ -s $(ECO_DIR)/fc_port.route.v ] || { echo "FAIL: no routed ECO netlist"; exit 1; }; \
	$(EQUIV_CMD) $(ECO_DIR)/fc_port.route.v $(ECO_DIR)/equiv $(EQUIV_THREADS) $(ECO_RTL_FILES) || status=1; \
	exit $$status

# The release's clock check and views, made by the same rules on the ECO layout.
ECO_LAYOUT = LAYOUT=$(ECO_DIR) VIEW_RESULTS=$(ECO_RESULTS) VIEWS=$(ECO_DIR)/views

eco-clock-check: $(ECO_DIR)/fc_port.final.def
	$(MAKE) --no-print-directory clock-check $(ECO_LAYOUT)

eco-views: $(ECO_DIR)/fc_port.gds
	$(MAKE) --no-print-directory views $(ECO_LAYOUT)

eco-scan-shift: $(ECO_DIR)/fc_port.route.v
	bash tools/scan_shift.sh $(SIM_EXE) $(VIEWER_EXE) $< $(ECO_DIR)/scan_shift

eco-four-state: $(ECO_DIR)/src.sha
	bash tools/sim_four_state.sh $(SIM_EXE) $(ECO_SRC)/rtl $(ECO_DIR)/four_state $(ECO_SRC)/tb

# The stop and restart runs, seeds 1 to 10, on the patched RTL and on the ECO's final netlist
# must pass with the exact counts, and with every expected CORE_LOST rise skewed by one they
# must fail at every core stop that they judge.
ECO_SEEDS = 1 2 3 4 5 6 7 8 9 10
ECO_BENCH_RUNS = bash tools/bench_runs.sh $(SIM_EXE)

eco-stop-restart: $(ECO_DIR)/fc_port.final.def
	@mkdir -p $(ECO_DIR)/stop_restart
	$(ECO_BENCH_RUNS) $(ECO_SRC)/rtl $(ECO_SRC)/tb $(ECO_DIR)/stop_restart/rtl stop_restart "$(ECO_SEEDS)" \
		| tee $(ECO_DIR)/stop_restart/rtl.txt
	$(ECO_BENCH_RUNS) $(ECO_RESULTS)/6_final.v $(ECO_SRC)/tb $(ECO_DIR)/stop_restart/netlist stop_restart "$(ECO_SEEDS)" \
		| tee $(ECO_DIR)/stop_restart/netlist.txt
	$(ECO_BENCH_RUNS) $(ECO_SRC)/rtl $(ECO_SRC)/tb $(ECO_DIR)/stop_restart/skew stop_restart "$(ECO_SEEDS)" \
		"+core_lost_skew=1 +max_errors=0" | tee $(ECO_DIR)/stop_restart/skew.txt
	python3 scripts/check_bench_logs.py pass $(ECO_DIR)/stop_restart/rtl/stop_restart_*.log
	python3 scripts/check_bench_logs.py pass $(ECO_DIR)/stop_restart/netlist/stop_restart_*.log
	python3 scripts/check_bench_logs.py every-stop-fails $(ECO_DIR)/stop_restart/skew/stop_restart_*.log

# CI runs the netlist's seeds on the routed ECO database of its own flow.
eco-ci-stop-restart: $(ECO_DIR)/fc_port.route.v
	$(ECO_BENCH_RUNS) $(ECO_SRC)/rtl $(ECO_SRC)/tb $(ECO_DIR)/ci_stop_restart/rtl stop_restart "$(ECO_SEEDS)"
	$(ECO_BENCH_RUNS) $< $(ECO_SRC)/tb $(ECO_DIR)/ci_stop_restart/netlist stop_restart "$(ECO_SEEDS)"
	$(ECO_BENCH_RUNS) $(ECO_SRC)/rtl $(ECO_SRC)/tb $(ECO_DIR)/ci_stop_restart/skew stop_restart "$(ECO_SEEDS)" \
		"+core_lost_skew=1 +max_errors=0"
	python3 scripts/check_bench_logs.py pass $(ECO_DIR)/ci_stop_restart/rtl/stop_restart_*.log
	python3 scripts/check_bench_logs.py pass $(ECO_DIR)/ci_stop_restart/netlist/stop_restart_*.log
	python3 scripts/check_bench_logs.py every-stop-fails $(ECO_DIR)/ci_stop_restart/skew/stop_restart_*.log

test-bench-logs:
	sh tests/cases/bench_logs.sh $(ECO_DIR)/bench_logs_test

# The frozen table's exceptions must be the ones that the stage reports.
eco-frozen-check: $(ECO_RESULTS)/5_route.odb
	python3 scripts/eco_frozen.py $(ECO_DIR)/eco.txt $(ECO_SIGNOFF_CONFIG)

test-eco-frozen: $(ECO_RESULTS)/5_route.odb
	sh tests/cases/eco_frozen.sh $(ECO_DIR)/eco.txt $(ECO_SIGNOFF_CONFIG) $(ECO_DIR)/eco_frozen_test

# SIGN-OFF OF RELEASE 1.1

ECO_SIGNOFF_CONFIG = signoff/fc_port_eco1.toml

eco-signoff-function: $(ECO_DIR)/src.sha
	signoff run $(ECO_SIGNOFF_CONFIG) --only lock,design,bench,mutants -j $(SIGNOFF_CORES) --out build/signoff_eco_function

signoff-eco: eco-frozen-check eco-clock-check eco-views eco-stop-restart
	signoff run $(ECO_SIGNOFF_CONFIG) -j $(SIGNOFF_CORES) --out build/signoff_eco $(SIGNOFF_FLAGS)
