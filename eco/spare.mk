# SPARE CELLS OF RELEASE 1.2

# Release 1.2 is the release 1.1 layout with clusters of spare cells in its free sites. The stage
# starts from the release 1.1 routed database under a flow variant of its own, and reruns only
# when its inputs' content does. Function, ports, pins, outline, released places and the clock
# tree stay as in release 1.1.
SPARE_DIR = build/spare
SPARE_RESULTS = $(FLOW_DIR)/results/ihp-sg13g2/fc_port/spare
SPARE_PLAN = eco/spares.txt
SPARE_SIGNOFF_CONFIG = signoff/fc_port_eco2.toml
TRIAL_SIGNOFF_CONFIG = signoff/fc_port_eco2_trial.toml
SPARE_LEFS = $(FLOW_HOME)/platforms/ihp-sg13g2/lef/sg13g2_stdcell.lef

.PHONY: spare spare-route spare-finish spare-gds spare-check test-spare-check test-spare-clock-check spare-ci spare-ci-flow \
	spare-clock-check spare-views spare-stop-restart spare-trial signoff-trial signoff-spare spare-scan-shift spare-table

# STAGE

$(eval $(call stamp,spare_stage,$(ECO_DIR)/fc_port.final.def,eco/spare.tcl $(SPARE_PLAN) tools/eco_route.tcl flow/config.mk flow/route.mk))

spare-route: $(SPARE_RESULTS)/5_route.odb

$(SPARE_RESULTS)/5_route.odb: $(STAMPS)/spare_stage.sha
	@mkdir -p $(SPARE_RESULTS) $(SPARE_DIR)
	cp $(ECO_RESULTS)/6_final.odb $(SPARE_RESULTS)/5_0_release.odb
	cp $(ECO_RESULTS)/6_final.sdc $(SPARE_RESULTS)/5_0_release.sdc
	$(ORFS) FLOW_VARIANT=spare run RUN_SCRIPT=$(CURDIR)/eco/spare.tcl RUN_LOG_NAME_STEM=5_spare \
		FC_SPARE_PLAN=$(CURDIR)/$(SPARE_PLAN) FC_SPARE_REPORT=$(CURDIR)/$(SPARE_DIR)/spare.txt \
		FC_ECO_ROUTE=$(CURDIR)/tools/eco_route.tcl > $(SPARE_DIR)/stage.log 2>&1 \
		|| { tail -20 $(SPARE_DIR)/stage.log; exit 1; }
	cp $(SPARE_RESULTS)/5_0_release.sdc $(SPARE_RESULTS)/5_route.sdc

$(eval $(call stamp,spare_finish,$(SPARE_RESULTS)/5_route.odb,flow/route.mk))

spare-finish: $(SPARE_DIR)/fc_port.final.def

$(SPARE_DIR)/fc_port.final.def: $(STAMPS)/spare_finish.sha
	$(ORFS) FLOW_VARIANT=spare do-finish > $(SPARE_DIR)/finish.log 2>&1 || { tail -20 $(SPARE_DIR)/finish.log; exit 1; }
	cp $(SPARE_RESULTS)/6_final.def $@
	$(ORFS) FLOW_VARIANT=spare run RUN_SCRIPT=$(CURDIR)/flow/report_timing.tcl FC_STAGE=6_final \
		FC_TIMING_REPORT=$(CURDIR)/$(SPARE_DIR)/final_timing.txt > $(SPARE_DIR)/final_timing.log 2>&1

spare-gds: $(SPARE_DIR)/fc_port.gds

$(SPARE_DIR)/fc_port.gds: $(SPARE_DIR)/fc_port.final.def
	rm -f $(SPARE_RESULTS)/6_final.gds $(SPARE_RESULTS)/6_1_merged.gds
	$(ORFS) FLOW_VARIANT=spare do-gds > $(SPARE_DIR)/gds.log 2>&1 || { tail -20 $(SPARE_DIR)/gds.log; exit 1; }
	$(PYTHON_EXE) scripts/check_gds_vias.py $(SPARE_RESULTS)/6_final.gds $<
	cp $(SPARE_RESULTS)/6_final.gds $@

# The release 1.2 layout: final database, DEF and GDS, and the spare check on them.
spare: $(SPARE_DIR)/fc_port.gds spare-check

# SPARE CHECK

SPARE_MACRO_LEFS = $(foreach macro,RM_IHPSG13_2P_512x32 RM_IHPSG13_1P_512x64 RM_IHPSG13_1P_256x32, \
	$(PDK_ROOT)/ihp-sg13g2/libs.ref/sg13g2_sram/lef/$(macro)_c2_bm_bist.lef)
SPARE_CHECK = python3 scripts/check_spares.py --plan $(SPARE_PLAN) $(addprefix --lef ,$(SPARE_LEFS) $(SPARE_MACRO_LEFS))

$(SPARE_DIR)/dont_touch.txt: $(SPARE_DIR)/fc_port.final.def scripts/list_dont_touch.tcl
	FC_ODB=$(SPARE_RESULTS)/6_final.odb FC_OUT=$@ $(PNR_EXE) -exit -threads $(PNR_THREADS) scripts/list_dont_touch.tcl \
		> $(SPARE_DIR)/dont_touch.log 2>&1 || { tail -20 $(SPARE_DIR)/dont_touch.log; exit 1; }

spare-check: $(SPARE_DIR)/dont_touch.txt
	@status=0; $(SPARE_CHECK) $(SPARE_DIR)/fc_port.final.def --dont-touch $< > $(SPARE_DIR)/spare_check.txt || status=$$?; \
		cat $(SPARE_DIR)/spare_check.txt; exit $$status

test-spare-check: $(SPARE_DIR)/dont_touch.txt
	sh tests/cases/spare_check.sh "$(SPARE_CHECK)" $(SPARE_DIR)/fc_port.final.def $< $(SPARE_DIR)/check_test

# METAL-ONLY TRIAL

TRIAL_DIR = build/spare_trial
TRIAL_RESULTS = $(FLOW_DIR)/results/ihp-sg13g2/fc_port/spare_trial

$(eval $(call stamp,spare_trial,$(SPARE_DIR)/fc_port.final.def,eco/spare_trial.tcl flow/config.mk flow/route.mk))

$(TRIAL_RESULTS)/5_route.odb: $(STAMPS)/spare_trial.sha
	@mkdir -p $(TRIAL_RESULTS) $(TRIAL_DIR)
	cp $(SPARE_RESULTS)/6_final.odb $(TRIAL_RESULTS)/5_0_spare.odb
	cp $(SPARE_RESULTS)/6_final.sdc $(TRIAL_RESULTS)/5_0_spare.sdc
	$(ORFS) FLOW_VARIANT=spare_trial run RUN_SCRIPT=$(CURDIR)/eco/spare_trial.tcl RUN_LOG_NAME_STEM=5_trial \
		FC_TRIAL_REPORT=$(CURDIR)/$(TRIAL_DIR)/trial.txt > $(TRIAL_DIR)/stage.log 2>&1 \
		|| { tail -20 $(TRIAL_DIR)/stage.log; exit 1; }
	cp $(TRIAL_RESULTS)/5_0_spare.sdc $(TRIAL_RESULTS)/5_route.sdc

$(TRIAL_DIR)/fc_port.final.def: $(TRIAL_RESULTS)/5_route.odb
	$(ORFS) FLOW_VARIANT=spare_trial do-finish > $(TRIAL_DIR)/finish.log 2>&1 || { tail -20 $(TRIAL_DIR)/finish.log; exit 1; }
	cp $(TRIAL_RESULTS)/6_final.def $@

$(TRIAL_DIR)/fc_port.gds: $(TRIAL_DIR)/fc_port.final.def
	rm -f $(TRIAL_RESULTS)/6_final.gds $(TRIAL_RESULTS)/6_1_merged.gds
	$(ORFS) FLOW_VARIANT=spare_trial do-gds > $(TRIAL_DIR)/gds.log 2>&1 || { tail -20 $(TRIAL_DIR)/gds.log; exit 1; }
	$(PYTHON_EXE) scripts/check_gds_vias.py $(TRIAL_RESULTS)/6_final.gds $<
	cp $(TRIAL_RESULTS)/6_final.gds $@

spare-trial: $(TRIAL_DIR)/fc_port.gds

# The trial's sign-off: frozen base layers, routing and DRC only.
signoff-trial: spare-trial
	signoff run $(TRIAL_SIGNOFF_CONFIG) --only frozen,routing,drc -j $(SIGNOFF_CORES) --out build/signoff_trial

# CHECKS AND VIEWS OF RELEASE 1.2

# The routed 1.2 database gets the release's flow checks at each corner and mode, and its netlist
# is proved equal to the patched RTL of release 1.1.
SPARE_CI_SESSION = FC_ODB=$(SPARE_RESULTS)/5_route.odb FC_DRC_REPORT=$(FLOW_DIR)/reports/ihp-sg13g2/fc_port/spare/5_route_drc.rpt \
	$(PNR_EXE) -exit -threads $(PNR_THREADS)

spare-ci-flow: $(SPARE_RESULTS)/5_route.odb
	@rm -f $(SPARE_DIR)/fc_port.route.v; status=0; \
	for corner in slow fast; do for mode in func shift; do \
		layout=$$( [ $$corner$$mode = slowfunc ] && echo FC_LAYOUT_CHECKS=1 FC_NETLIST=$(SPARE_DIR)/fc_port.route.v ); \
		env $$layout FC_CORNER=$$corner FC_MODE=$$mode FC_SDC=constraints/fc_port_$$mode.sdc \
			$(SPARE_CI_SESSION) scripts/ci_checks.tcl > $(SPARE_DIR)/ci_$${corner}_$$mode.log 2>&1 || status=1; \
		grep -E '^(FAIL|slack|  )' $(SPARE_DIR)/ci_$${corner}_$$mode.log; \
	done; done; \
	[ -s $(SPARE_DIR)/fc_port.route.v ] || { echo "FAIL: no routed 1.2 netlist"; exit 1; }; \
	$(EQUIV_CMD) $(SPARE_DIR)/fc_port.route.v $(SPARE_DIR)/equiv $(EQUIV_THREADS) $(ECO_RTL_FILES) || status=1; \
	exit $$status

SPARE_LAYOUT = LAYOUT=$(SPARE_DIR) VIEW_RESULTS=$(SPARE_RESULTS) VIEWS=$(SPARE_DIR)/views

spare-clock-check: $(SPARE_DIR)/fc_port.final.def
	$(MAKE) --no-print-directory clock-check $(SPARE_LAYOUT)

spare-views: $(SPARE_DIR)/fc_port.gds $(SPARE_DIR)/fc_port_spares.png
	$(MAKE) --no-print-directory views $(SPARE_LAYOUT)

$(SPARE_DIR)/fc_port_spares.png: $(SPARE_DIR)/fc_port.gds scripts/spare_image.py
	$(PYTHON_EXE) scripts/spare_image.py $< $(SPARE_DIR)/fc_port.final.def $@

# The stop and restart seeds on the 1.2 netlist, judged as those of release 1.1.
spare-stop-restart: $(SPARE_DIR)/fc_port.final.def
	$(ECO_BENCH_RUNS) $(SPARE_RESULTS)/6_final.v $(ECO_SRC)/tb $(SPARE_DIR)/stop_restart stop_restart "$(ECO_SEEDS)" \
		| tee $(SPARE_DIR)/stop_restart.txt
	python3 scripts/check_bench_logs.py pass $(SPARE_DIR)/stop_restart/stop_restart_*.log

# SIGN-OFF OF RELEASE 1.2

# SPARE_SIGNOFF_FLAGS=--record writes the figures of this configuration alone to runs/signoff.csv.
SPARE_SIGNOFF_FLAGS ?= $(SIGNOFF_FLAGS)

signoff-spare: spare spare-clock-check spare-views spare-stop-restart
	signoff run $(SPARE_SIGNOFF_CONFIG) -j $(SIGNOFF_CORES) --out build/signoff_spare $(SPARE_SIGNOFF_FLAGS)

test-spare-clock-check: $(SPARE_DIR)/fc_port.final.def
	sh tests/cases/touchable_spare_clock.sh "$(PNR_EXE) -exit -threads $(PNR_THREADS)" $(SPARE_RESULTS)/6_final.odb \
		$(SPARE_DIR)/check_test

# CONTINUOUS INTEGRATION OF RELEASE 1.2

# CI runs the spare stage on the ECO database that it routes itself, the flow checks and the
# equivalence proof on the result, the spare check with its failing cases, and the scan flush.
spare-scan-shift: $(SPARE_DIR)/fc_port.route.v
	bash tools/scan_shift.sh $(SIM_EXE) $(VIEWER_EXE) $< $(SPARE_DIR)/scan_shift

spare-ci: spare-ci-flow spare-check test-spare-check test-spare-clock-check spare-scan-shift

# The spare table of the integration notes, from the final DEF; RUN names the run.
spare-table: $(SPARE_DIR)/dont_touch.txt
	$(if $(RUN),,$(error give the run name, for example make spare-table RUN=r22))
	$(SPARE_CHECK) $(SPARE_DIR)/fc_port.final.def --dont-touch $< --run $(RUN) --table $(GENERATED)/spares.rst > /dev/null
