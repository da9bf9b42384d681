# FRAMES SENT DURING A CORE STOP, RELEASE 1.3

# Release 1.3 counts in CORE_LOST the frames that the far end sends while the receive side is
# frozen or in reset. The change is made in metal alone on the release 1.2 routed database, from
# the spare cells that release 1.2 placed. Its RTL and testbench patches apply after those of
# release 1.1 to a copy of their own.
FAR_DIR = build/far
FAR_SRC = $(FAR_DIR)/src
FAR_PATCHES = eco/rtl.patch eco/tb.patch eco/far_rtl.patch $(wildcard eco/far_tb.patch)
FAR_RTL_FILES = $(addprefix $(FAR_SRC)/,$(RTL_FILES))
FAR_RESULTS = $(FLOW_DIR)/results/ihp-sg13g2/fc_port/far
FAR_SIGNOFF_CONFIG = signoff/fc_port_eco3.toml

.PHONY: far far-src far-synth far-diff far-route far-finish far-gds far-ci-flow far-check far-table far-clock-check \
	far-views far-stop-restart far-four-state far-scan-shift far-signoff-function signoff-far far-ci test-far-check test-clock-pin-slew far-strict-antenna far-image

# PATCHED SOURCES

$(FAR_DIR)/src.sha: FORCE
	@mkdir -p $(FAR_DIR) && fresh=$$(mktemp -d $(FAR_DIR)/src.XXXXXX) && \
	cp -r rtl tb $$fresh/ && \
	for patch in $(FAR_PATCHES); do patch -s -p1 -d $$fresh < $$patch || exit 1; done && \
	python3 scripts/eco_design.py design.json $(FAR_SRC) > $$fresh/design.json && \
	(cd $$fresh && find . -type f ! -name '*.orig' | sort | xargs sha256sum) > $$fresh.sha && \
	if cmp -s $$fresh.sha $@ && [ -d $(FAR_SRC) ]; then rm -rf $$fresh $$fresh.sha; \
	else rm -rf $(FAR_SRC) && mv $$fresh $(FAR_SRC) && mv $$fresh.sha $@ && cp $(FAR_SRC)/design.json $(FAR_DIR)/design.json \
		&& echo "patched sources of release 1.3 changed"; fi

far-src: $(FAR_DIR)/src.sha

# SYNTHESIS AND NETLIST DIFFERENCE

# The patched copy is synthesized with the release's script. The difference against the release
# 1.1 synthesis names the registers, macros and ports whose inputs changed, and the stage maps
# exactly those onto spare cells.
# Only the RTL of the copy counts, so a testbench change leaves the netlist alone.
$(FAR_RTL_FILES): $(FAR_DIR)/src.sha ;

$(eval $(call stamp,far_synth,$(FAR_RTL_FILES) $(FUNC_SDC) $(SYNTH_SCRIPT) tools/tools.mk,))

far-synth: $(FAR_DIR)/synth/fc_port.v

$(FAR_DIR)/synth/fc_port.v: $(STAMPS)/far_synth.sha
	@mkdir -p $(FAR_DIR)/synth
	$(SYNTH_CMD) $(FAR_DIR)/synth $(FUNC_SDC) $(SYNTH_THREADS) $(FAR_RTL_FILES) > $(FAR_DIR)/synth/synth.log 2>&1 \
		|| { tail -20 $(FAR_DIR)/synth/synth.log; exit 1; }
	tclsh scripts/count_cells.tcl $@ > $(FAR_DIR)/synth/units.txt

$(eval $(call stamp,far_diff,$(FAR_DIR)/synth/fc_port.v $(ECO_DIR)/synth/fc_port.v,scripts/far_diff.py scripts/eco_diff.py))

far-diff: $(FAR_DIR)/diff.txt

$(FAR_DIR)/diff.txt: $(STAMPS)/far_diff.sha
	python3 scripts/far_diff.py $(ECO_DIR)/synth/fc_port.v $(FAR_DIR)/synth/fc_port.v $(ECO_LIBS) --report $@

# METAL-ONLY STAGE

# The stage starts from the release 1.2 final database under a flow variant of its own. It
# depends on the patched copy only through the difference, which must name the endpoints that the
# mapping changes.
$(eval $(call stamp,far_stage,$(FAR_DIR)/diff.txt $(SPARE_DIR)/fc_port.final.def,eco/far_stage.tcl eco/far_map.txt flow/config.mk flow/route.mk))

far-route: $(FAR_RESULTS)/5_route.odb

$(FAR_RESULTS)/5_route.odb: $(STAMPS)/far_stage.sha
	@mkdir -p $(FAR_RESULTS) $(FAR_DIR)
	cp $(SPARE_RESULTS)/6_final.odb $(FAR_RESULTS)/5_0_spare.odb
	cp $(SPARE_RESULTS)/6_final.sdc $(FAR_RESULTS)/5_0_spare.sdc
	$(ORFS) FLOW_VARIANT=far run RUN_SCRIPT=$(CURDIR)/eco/far_stage.tcl RUN_LOG_NAME_STEM=5_far \
		FC_FAR_MAP=$(CURDIR)/eco/far_map.txt FC_FAR_REPORT=$(CURDIR)/$(FAR_DIR)/far.txt > $(FAR_DIR)/stage.log 2>&1 \
		|| { tail -20 $(FAR_DIR)/stage.log; exit 1; }
	cp $(FAR_RESULTS)/5_0_spare.sdc $(FAR_RESULTS)/5_route.sdc

$(eval $(call stamp,far_finish,$(FAR_RESULTS)/5_route.odb,flow/route.mk))

far-finish: $(FAR_DIR)/fc_port.final.def

$(FAR_DIR)/fc_port.final.def: $(STAMPS)/far_finish.sha
	$(ORFS) FLOW_VARIANT=far do-finish > $(FAR_DIR)/finish.log 2>&1 || { tail -20 $(FAR_DIR)/finish.log; exit 1; }
	cp $(FAR_RESULTS)/6_final.def $@
	$(ORFS) FLOW_VARIANT=far run RUN_SCRIPT=$(CURDIR)/flow/report_timing.tcl FC_STAGE=6_final \
		FC_TIMING_REPORT=$(CURDIR)/$(FAR_DIR)/final_timing.txt > $(FAR_DIR)/final_timing.log 2>&1

far-gds: $(FAR_DIR)/fc_port.gds

$(FAR_DIR)/fc_port.gds: $(FAR_DIR)/fc_port.final.def
	rm -f $(FAR_RESULTS)/6_final.gds $(FAR_RESULTS)/6_1_merged.gds
	$(ORFS) FLOW_VARIANT=far do-gds > $(FAR_DIR)/gds.log 2>&1 || { tail -20 $(FAR_DIR)/gds.log; exit 1; }
	$(PYTHON_EXE) scripts/check_gds_vias.py $(FAR_RESULTS)/6_final.gds $<
	cp $(FAR_RESULTS)/6_final.gds $@

# CHECKS ON THE ROUTED 1.3 DATABASE

# The release's flow checks at each corner and mode, and the proof that the 1.3 netlist equals the
# patched RTL.
FAR_CI_SESSION = FC_ODB=$(FAR_RESULTS)/5_route.odb FC_DRC_REPORT=$(FLOW_DIR)/reports/ihp-sg13g2/fc_port/far/5_route_drc.rpt \
	$(PNR_EXE) -exit -threads $(PNR_THREADS)

far-ci-flow: $(FAR_RESULTS)/5_route.odb
	@rm -f $(FAR_DIR)/fc_port.route.v; status=0; \
	for corner in slow fast; do for mode in func shift; do \
		layout=$$( [ $$corner$$mode = slowfunc ] && echo FC_LAYOUT_CHECKS=1 FC_NETLIST=$(FAR_DIR)/fc_port.route.v ); \
		env $$layout FC_CORNER=$$corner FC_MODE=$$mode FC_SDC=constraints/fc_port_$$mode.sdc \
			$(FAR_CI_SESSION) scripts/ci_checks.tcl > $(FAR_DIR)/ci_$${corner}_$$mode.log 2>&1 || status=1; \
		grep -E '^(FAIL|slack|  )' $(FAR_DIR)/ci_$${corner}_$$mode.log; \
	done; done; \
	[ -s $(FAR_DIR)/fc_port.route.v ] || { echo "FAIL: no routed 1.3 netlist"; exit 1; }; \
	$(EQUIV_CMD) $(FAR_DIR)/fc_port.route.v $(FAR_DIR)/equiv $(EQUIV_THREADS) $(FAR_RTL_FILES) || status=1; \
	exit $$status

# SPARE CHECK, CLOCK CHECK AND VIEWS OF RELEASE 1.3

# The spare check holds the unused spares to the plan and the used ones to the stage's report.
FAR_CHECK = $(SPARE_CHECK) --used $(FAR_DIR)/far.txt

$(FAR_DIR)/dont_touch.txt: $(FAR_DIR)/fc_port.final.def scripts/list_dont_touch.tcl
	FC_ODB=$(FAR_RESULTS)/6_final.odb FC_OUT=$@ $(PNR_EXE) -exit -threads $(PNR_THREADS) scripts/list_dont_touch.tcl \
		> $(FAR_DIR)/dont_touch.log 2>&1 || { tail -20 $(FAR_DIR)/dont_touch.log; exit 1; }

far-check: $(FAR_DIR)/dont_touch.txt
	@status=0; $(FAR_CHECK) $(FAR_DIR)/fc_port.final.def --dont-touch $< > $(FAR_DIR)/spare_check.txt || status=$$?; \
		cat $(FAR_DIR)/spare_check.txt; exit $$status

# The table of the used spares in the integration notes, from the final DEF; RUN names the run.
far-table: $(FAR_DIR)/dont_touch.txt
	$(if $(RUN),,$(error give the run name, for example make far-table RUN=r23))
	$(FAR_CHECK) $(FAR_DIR)/fc_port.final.def --dont-touch $< --run $(RUN) --used-table $(GENERATED)/far_spares.rst > /dev/null

# The release 1.3 layout: final database, DEF and GDS, and the spare check on them.
far: $(FAR_DIR)/fc_port.gds far-check

FAR_LAYOUT = LAYOUT=$(FAR_DIR) VIEW_RESULTS=$(FAR_RESULTS) VIEWS=$(FAR_DIR)/views

far-clock-check: $(FAR_DIR)/fc_port.final.def
	$(MAKE) --no-print-directory clock-check $(FAR_LAYOUT)

far-views: $(FAR_DIR)/fc_port.gds
	$(MAKE) --no-print-directory views $(FAR_LAYOUT)

# SIMULATIONS OF RELEASE 1.3

# The stop and restart seeds on the patched RTL and on the final 1.3 netlist must pass with the
# exact counts, and with every expected CORE_LOST rise skewed by one they must fail at every core
# stop that they judge.
far-stop-restart: $(FAR_DIR)/fc_port.final.def
	@mkdir -p $(FAR_DIR)/stop_restart
	$(ECO_BENCH_RUNS) $(FAR_SRC)/rtl $(FAR_SRC)/tb $(FAR_DIR)/stop_restart/rtl stop_restart "$(ECO_SEEDS)" \
		| tee $(FAR_DIR)/stop_restart/rtl.txt
	$(ECO_BENCH_RUNS) $(FAR_RESULTS)/6_final.v $(FAR_SRC)/tb $(FAR_DIR)/stop_restart/netlist stop_restart "$(ECO_SEEDS)" \
		| tee $(FAR_DIR)/stop_restart/netlist.txt
	$(ECO_BENCH_RUNS) $(FAR_SRC)/rtl $(FAR_SRC)/tb $(FAR_DIR)/stop_restart/skew stop_restart "$(ECO_SEEDS)" \
		"+core_lost_skew=1 +max_errors=0" | tee $(FAR_DIR)/stop_restart/skew.txt
	python3 scripts/check_bench_logs.py pass $(FAR_DIR)/stop_restart/rtl/stop_restart_*.log
	python3 scripts/check_bench_logs.py pass $(FAR_DIR)/stop_restart/netlist/stop_restart_*.log
	python3 scripts/check_bench_logs.py every-stop-fails $(FAR_DIR)/stop_restart/skew/stop_restart_*.log

far-four-state: $(FAR_DIR)/src.sha
	bash tools/sim_four_state.sh $(SIM_EXE) $(FAR_SRC)/rtl $(FAR_DIR)/four_state $(FAR_SRC)/tb

far-scan-shift: $(FAR_DIR)/fc_port.route.v
	bash tools/scan_shift.sh $(SIM_EXE) $(VIEWER_EXE) $< $(FAR_DIR)/scan_shift

# SIGN-OFF OF RELEASE 1.3

FAR_SIGNOFF_FLAGS ?= $(SIGNOFF_FLAGS)

far-signoff-function: $(FAR_DIR)/src.sha
	signoff run $(FAR_SIGNOFF_CONFIG) --only lock,design,bench,mutants,coverage -j $(SIGNOFF_CORES) \
		--out build/signoff_far_function

signoff-far: far far-clock-check far-views far-stop-restart
	signoff run $(FAR_SIGNOFF_CONFIG) -j $(SIGNOFF_CORES) --out build/signoff_far $(FAR_SIGNOFF_FLAGS)

# CONTINUOUS INTEGRATION OF RELEASE 1.3

# CI runs the 1.3 stage on the spare database that it routes itself, the flow checks and the
# equivalence proof on the result, the spare check and the scan flush.
far-ci: far-ci-flow far-check test-far-check test-clock-pin-slew far-scan-shift far-four-state

test-far-check: $(FAR_DIR)/dont_touch.txt
	sh tests/cases/far_spare_check.sh "$(SPARE_CHECK)" $(FAR_DIR)/fc_port.final.def $< $(FAR_DIR)/far.txt $(FAR_DIR)/check_test

test-clock-pin-slew: $(FAR_DIR)/fc_port.final.def
	sh tests/cases/clock_pin_slew.sh "$(PNR_EXE) -exit -threads $(PNR_THREADS)" $(FAR_RESULTS)/6_final.odb $(FAR_DIR)/check_test

# STRICTER ANTENNA DECK

# The kit's antenna deck passes a gate whose driver only a higher metal joins. A run-time copy of
# the deck that counts such a gate as unprotected reads the 1.3 GDS once; it runs alone, since it
# needs most of the machine's memory.
ANTENNA_DECKS = $(PDK_ROOT)/ihp-sg13g2/libs.tech/klayout/tech/drc/rule_decks

far-strict-antenna: $(FAR_DIR)/fc_port.gds
	@mkdir -p $(FAR_DIR)/strict_antenna
	sed -e 's/area(d) > 0.16 ? 1 : 0/0/; s/{ var =>/{ "d" => diode, var =>/; s/area(#{var})/area(d) > 0.16 ? 0 : &/' \
		-e "s|^ *script_dir = .*|script_dir = '$(ANTENNA_DECKS)'|" $(ANTENNA_DECKS)/antenna.drc > $(FAR_DIR)/strict_antenna/strict.drc
	klayout -b -r $(FAR_DIR)/strict_antenna/strict.drc -rd input=$(CURDIR)/$< -rd topcell=fc_port \
		-rd report=$(CURDIR)/$(FAR_DIR)/strict_antenna/antenna.lyrdb > $(FAR_DIR)/strict_antenna/run.log 2>&1
	$(PYTHON_EXE) -c "import sys, xml.etree.ElementTree as tree; \
		items = tree.parse(sys.argv[1]).getroot().find('items'); \
		print('strict antenna deck:', 0 if items is None else len(items), 'markers')" $(FAR_DIR)/strict_antenna/antenna.lyrdb

# The picture of the 1.3 layout: the clusters whose spares the change uses in blue.
far-image: $(FAR_DIR)/fc_port_far.png

$(FAR_DIR)/fc_port_far.png: $(FAR_DIR)/fc_port.gds scripts/spare_image.py
	$(PYTHON_EXE) scripts/spare_image.py $< $(FAR_DIR)/fc_port.final.def $@ $(FAR_DIR)/far.txt
