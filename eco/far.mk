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

.PHONY: far far-src far-synth far-diff far-route far-finish far-gds far-ci-flow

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
$(eval $(call stamp,far_synth,$(FAR_DIR)/src.sha $(FUNC_SDC) $(SYNTH_SCRIPT) tools/tools.mk,))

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
