include tools/tools.mk
include tools/views.mk
include tools/rev2.mk
include ci.mk

FLOW_DIR ?= build/flow
# A revision of the base layers runs these rules with a flow variant and settings of its own,
# which add their files to the stamps below; the release's own build leaves both as they are.
FLOW_VARIANT ?= base
FLOW_CONFIG ?= flow/config.mk
FLOW_EXTRA_INPUTS ?=
RESULTS := $(FLOW_DIR)/results/ihp-sg13g2/fc_port/$(FLOW_VARIANT)
STAMPS := $(FLOW_DIR)/stamps
LOGS := $(FLOW_DIR)/logs/ihp-sg13g2/fc_port/$(FLOW_VARIANT)
VIEWS := $(FLOW_DIR)/views
RTL_FILES ?= $(sort $(wildcard rtl/*.v))
# What synthesis reads, the RTL itself unless a revision synthesizes its units apart first.
SYNTH_FILES ?= $(RTL_FILES)
# The reference of the equivalence proof of the routed netlist.
EQUIV_FILES ?= $(RTL_FILES)
FUNC_SDC := constraints/fc_port_func.sdc

# The flow's stage targets have no order among themselves, so each call runs them one at a time,
# also under make -j.
ORFS = $(MAKE) -j1 --no-print-directory -f $(FLOW_HOME)/Makefile \
	DESIGN_CONFIG=$(CURDIR)/$(FLOW_CONFIG) WORK_HOME=$(CURDIR)/$(FLOW_DIR) \
	OPENROAD_EXE=$(PNR_EXE) $(if $(filter-out base,$(FLOW_VARIANT)),FLOW_VARIANT=$(FLOW_VARIANT))

.PHONY: all synth floorplan place cts grt route finish gds views compare-models clock-check check-global-route ci-flow \
	check-views-sdc check-abstract check-top-metal test-views test-check-views-sdc test-check-abstract \
	test-check-top-metal check-floorplan test-check-floorplan signoff integration-tables test-integration-tables \
	signoff-1.0 signoff-all clean FORCE
all: rev2

# CONTENT STAMPS

# A stage reruns only when the hash of its inputs changes. Each stamp holds the hashes and is
# rewritten only when they differ, so make sees a new date exactly then. The new hashes go to a
# file of their own, since the sub-makes of a parallel sign-off hash the same stamps.
define stamp
$(STAMPS)/$(1).sha: $(2) FORCE
	@mkdir -p $(STAMPS)
	@new=$$$$(mktemp $$@.XXXXXX) && { echo "$(TOOL_VERSIONS)"; sha256sum $(2) $(3); } > $$$$new && \
		if cmp -s $$$$new $$@; then rm $$$$new; else mv $$$$new $$@; echo "inputs of $(1) changed"; fi
endef

$(eval $(call stamp,synth,$(SYNTH_FILES) $(FUNC_SDC) $(SYNTH_SCRIPT) tools/tools.mk scripts/count_cells.tcl,))
$(eval $(call stamp,floorplan,$(FLOW_DIR)/synth/fc_port.v,flow/config.mk flow/macro_place.tcl flow/tapcell.tcl flow/scan_swap.tcl flow/pdn.tcl flow/make_tracks.tcl flow/edges.tcl $(FUNC_SDC) $(FLOW_EXTRA_INPUTS)))
$(eval $(call stamp,place,$(RESULTS)/2_floorplan.odb,flow/config.mk flow/scan_stitch.tcl flow/pins.tcl flow/edges.tcl flow/place_repair.tcl flow/write_views.tcl flow/report_timing.tcl flow/save_image.tcl $(FLOW_EXTRA_INPUTS)))
$(eval $(call stamp,cts,$(RESULTS)/3_place.odb,flow/cts.mk flow/cts_repair.tcl flow/scan_clock.tcl tools/tools.mk $(FUNC_SDC) $(FLOW_EXTRA_INPUTS)))
$(eval $(call stamp,grt,$(RESULTS)/4_cts.odb,flow/route.mk flow/macro_antennas.tcl $(FLOW_EXTRA_INPUTS)))
$(eval $(call stamp,route,$(RESULTS)/5_1_grt.odb,flow/route.mk tools/route_repair.tcl constraints/fc_port_shift.sdc $(FUNC_SDC) $(FLOW_EXTRA_INPUTS)))
$(eval $(call stamp,finish,$(RESULTS)/5_route.odb,flow/route.mk $(FLOW_EXTRA_INPUTS)))

# SYNTHESIS

synth: $(FLOW_DIR)/synth/fc_port.v

$(FLOW_DIR)/synth/fc_port.v: $(STAMPS)/synth.sha
	@mkdir -p $(FLOW_DIR)/synth $(RESULTS)
	$(SYNTH_CMD) $(FLOW_DIR)/synth $(FUNC_SDC) $(SYNTH_THREADS) $(SYNTH_FILES) > $(FLOW_DIR)/synth/synth.log 2>&1 \
		|| { tail -20 $(FLOW_DIR)/synth/synth.log; exit 1; }
	tclsh scripts/count_cells.tcl $(FLOW_DIR)/synth/fc_port.v > $(FLOW_DIR)/synth/units.txt
	cp $(FLOW_DIR)/synth/fc_port.v $(RESULTS)/1_2_yosys.v
	cp $(FUNC_SDC) $(RESULTS)/1_2_yosys.sdc
	$(ORFS) do-1_synth

# FLOORPLAN

floorplan: $(RESULTS)/2_floorplan.odb

$(RESULTS)/2_floorplan.odb: $(STAMPS)/floorplan.sha
	$(ORFS) do-floorplan

# PLACEMENT

place: $(FLOW_DIR)/fc_port.placed.def

$(FLOW_DIR)/fc_port.placed.def: $(STAMPS)/place.sha
	$(ORFS) do-place
	$(ORFS) run RUN_SCRIPT=$(CURDIR)/flow/write_views.tcl FC_VIEW_DEF=$(CURDIR)/$@
	$(ORFS) run RUN_SCRIPT=$(CURDIR)/flow/report_timing.tcl FC_TIMING_REPORT=$(CURDIR)/$(FLOW_DIR)/place_timing.txt
	FC_VIEW_DEF=$@ FC_IMAGE=$(FLOW_DIR)/fc_port.placed.png QT_QPA_PLATFORM=offscreen $(VIEWER_EXE) -no_splash -exit flow/save_image.tcl \
		> $(FLOW_DIR)/image.log 2>&1 || { tail -20 $(FLOW_DIR)/image.log; exit 1; }

# CLOCK TREE

$(RESULTS)/3_place.odb: $(FLOW_DIR)/fc_port.placed.def ;

cts: $(RESULTS)/4_cts.odb

$(RESULTS)/4_cts.odb: $(STAMPS)/cts.sha
	$(ORFS) do-cts
	$(ORFS) run RUN_SCRIPT=$(CURDIR)/flow/report_timing.tcl FC_STAGE=4_cts FC_TIMING_REPORT=$(CURDIR)/$(FLOW_DIR)/cts_timing.txt

# ROUTING

# Detailed routing starts only from a global route without overflow and with timing nearly met.
# Timing is judged on the tree stage's report: the global-route estimate of the clock nets read
# the rx tree 1.8 times slower than extraction after routing (rx setup -1.61 ns there against
# +2.09 ns routed), while data nets estimate within a few percent.
GRT_SLACK_FLOOR = -0.05
GRT_TIMING = $(FLOW_DIR)/cts_timing.txt

grt: $(RESULTS)/5_1_grt.odb

$(RESULTS)/5_1_grt.odb: $(STAMPS)/grt.sha
	$(ORFS) do-grt
	$(ORFS) run RUN_SCRIPT=$(CURDIR)/flow/report_timing.tcl FC_STAGE=5_1_grt FC_TIMING_REPORT=$(CURDIR)/$(FLOW_DIR)/grt_timing.txt

check-global-route: $(RESULTS)/5_1_grt.odb
	$(GRT_CHECK) $(LOGS)/5_1_grt.log $(GRT_TIMING) $(GRT_SLACK_FLOOR)

route: $(RESULTS)/5_route.odb

$(RESULTS)/5_route.odb: $(STAMPS)/route.sha
	$(GRT_CHECK) $(LOGS)/5_1_grt.log $(GRT_TIMING) $(GRT_SLACK_FLOOR)
	$(ORFS) do-5_2_route do-5_3_fillcell do-5_route do-5_route.sdc

# FINAL LAYOUT AND GDS

finish: $(FLOW_DIR)/fc_port.final.def

$(FLOW_DIR)/fc_port.final.def: $(STAMPS)/finish.sha
	$(ORFS) do-finish
	cp $(RESULTS)/6_final.def $@
	$(ORFS) run RUN_SCRIPT=$(CURDIR)/flow/report_timing.tcl FC_STAGE=6_final FC_TIMING_REPORT=$(CURDIR)/$(FLOW_DIR)/final_timing.txt

gds: $(FLOW_DIR)/fc_port.gds

$(FLOW_DIR)/fc_port.gds: $(FLOW_DIR)/fc_port.final.def
	rm -f $(RESULTS)/6_final.gds $(RESULTS)/6_1_merged.gds
	$(ORFS) do-gds
	$(PYTHON_EXE) scripts/check_gds_vias.py $(RESULTS)/6_final.gds $<
	cp $(RESULTS)/6_final.gds $@

# HAND-OFF VIEWS

# Each corner's model comes from a session with that corner alone, and from constraints without
# the port drivers, which would otherwise be counted into every arc of the model.
VIEW_CORNERS = slow typ fast
# LAYOUT and VIEW_RESULTS name the layout that the views and checks read, the release's by
# default; the ECO's views are made by the same rules with both set to its own.
LAYOUT ?= $(FLOW_DIR)
VIEW_RESULTS ?= $(RESULTS)
PNR_THREADS = 4
PNR_SESSION = FC_ODB=$(VIEW_RESULTS)/6_final.odb FC_SPEF=$(VIEW_RESULTS)/6_final.spef $(PNR_EXE) -exit -threads $(PNR_THREADS)
STA_EXE ?= sta
VIEW_NETLIST = $(VIEWS)/fc_port.v
VIEW_SPEF = $(VIEWS)/fc_port.spef
VIEW_SDC = $(VIEWS)/fc_port_func.sdc $(VIEWS)/fc_port_shift.sdc
VIEW_MODELS = $(VIEW_CORNERS:%=$(VIEWS)/fc_port_%.lib)
SDC_WORK ?= $(LAYOUT)/sdc_views

views: $(LAYOUT)/fc_port.gds $(VIEWS)/fc_port.lef $(VIEW_MODELS) $(VIEW_NETLIST) $(VIEW_SPEF) $(VIEW_SDC) \
	$(LAYOUT)/fc_port.routed.png check-views-sdc check-abstract check-top-metal

$(VIEW_NETLIST) $(VIEW_SPEF) &: $(LAYOUT)/fc_port.final.def
	@mkdir -p $(VIEWS)
	cp $(VIEW_RESULTS)/6_final.v $(VIEW_NETLIST)
	cp $(VIEW_RESULTS)/6_final.spef $(VIEW_SPEF)

# The budgets that follow the tree are resolved to one register of each clock, timed at every corner.
$(VIEW_SDC) &: $(VIEW_NETLIST) $(VIEW_SPEF) constraints/fc_port_func.sdc constraints/fc_port_shift.sdc \
		scripts/write_sdc_views.sh scripts/write_sdc_view.tcl scripts/clock_arrivals.tcl scripts/read_netlist.tcl
	sh scripts/write_sdc_views.sh $(STA_EXE) $(VIEW_NETLIST) $(VIEW_SPEF) $(VIEWS) $(SDC_WORK)

$(VIEWS)/fc_port.lef $(VIEW_MODELS) &: $(LAYOUT)/fc_port.final.def $(VIEWS)/fc_port_func.sdc \
		flow/write_timing_view.tcl flow/read_corner.tcl flow/corner_libs.tcl
	grep -v set_driving_cell $(VIEWS)/fc_port_func.sdc > $(LAYOUT)/fc_port_model.sdc
	for corner in $(VIEW_CORNERS); do \
		abstract=$$( [ $$corner = slow ] && echo FC_VIEW_LEF=$(VIEWS)/fc_port.lef.new ); \
		env $$abstract FC_CORNER=$$corner FC_SDC=$(LAYOUT)/fc_port_model.sdc FC_VIEW_LIB=$(VIEWS)/fc_port_$$corner.lib.new \
			$(PNR_SESSION) flow/write_timing_view.tcl > $(LAYOUT)/view_$$corner.log 2>&1 \
			|| { tail -20 $(LAYOUT)/view_$$corner.log; exit 1; }; \
		{ echo '/* Generated by flow/write_timing_view.tcl (make views) from the routed layout. */'; \
			$(STAMP_STRIP) $(VIEWS)/fc_port_$$corner.lib.new; } > $(VIEWS)/fc_port_$$corner.lib; \
		rm $(VIEWS)/fc_port_$$corner.lib.new; \
	done
	{ echo '# Generated by flow/write_timing_view.tcl (make views) from the routed layout.'; \
		$(STAMP_STRIP) $(VIEWS)/fc_port.lef.new; } > $(VIEWS)/fc_port.lef
	rm $(VIEWS)/fc_port.lef.new

$(LAYOUT)/fc_port.routed.png: $(LAYOUT)/fc_port.final.def
	FC_VIEW_DEF=$< FC_IMAGE=$@ QT_QPA_PLATFORM=offscreen \
		$(VIEWER_EXE) -no_splash -exit flow/save_image.tcl > $(LAYOUT)/image_routed.log 2>&1 \
		|| { tail -20 $(LAYOUT)/image_routed.log; exit 1; }

# Model against flat timing of the routed block at each corner, for the views' run record.
compare-models: $(VIEW_MODELS) $(VIEW_NETLIST) $(VIEW_SPEF) $(VIEW_SDC)
	sh scripts/compare_models.sh $(STA_EXE) $(VIEW_NETLIST) $(VIEW_SPEF) $(VIEWS) $(LAYOUT)/model_check

# CHECKS

# Insertion delay and skew of every domain at each corner and mode, on the final layout.
clock-check: $(LAYOUT)/fc_port.final.def
	@status=0; for corner in $(VIEW_CORNERS); do for mode in func shift; do \
		FC_CORNER=$$corner FC_MODE=$$mode FC_SDC=constraints/fc_port_$$mode.sdc \
		$(PNR_SESSION) scripts/check_clocks.tcl > $(LAYOUT)/clock_check_$${corner}_$$mode.log 2>&1 || status=1; \
		sed -n '/^corner /,$$p' $(LAYOUT)/clock_check_$${corner}_$$mode.log | grep -v '^\[' ; \
	done; done; exit $$status

# The written constraints against the source ones, in a plain session at each corner and mode.
check-views-sdc: $(VIEW_SDC) $(VIEW_NETLIST) $(VIEW_SPEF)
	sh scripts/check_sdc_views.sh $(STA_EXE) $(VIEW_NETLIST) $(VIEW_SPEF) $(VIEWS) $(SDC_WORK)

check-abstract: $(VIEWS)/fc_port.lef $(LAYOUT)/fc_port.gds
	$(PYTHON_EXE) scripts/check_abstract.py $(VIEWS)/fc_port.lef $(LAYOUT)/fc_port.final.def $(LAYOUT)/fc_port.gds

check-top-metal: $(LAYOUT)/fc_port.gds
	$(PYTHON_EXE) scripts/check_top_metal.py $<

test-views: test-check-views-sdc test-check-abstract test-check-top-metal

test-check-views-sdc: check-views-sdc
	sh tests/cases/changed_budget.sh $(STA_EXE) $(VIEW_NETLIST) $(VIEW_SPEF) $(VIEWS) $(SDC_WORK) $(LAYOUT)/check_test

test-check-abstract: $(VIEWS)/fc_port.lef $(LAYOUT)/fc_port.gds
	PYTHON_EXE=$(PYTHON_EXE) sh tests/cases/moved_pin.sh $(VIEWS)/fc_port.lef $(LAYOUT)/fc_port.final.def \
		$(LAYOUT)/fc_port.gds $(LAYOUT)/check_test

test-check-top-metal:
	PYTHON_EXE=$(PYTHON_EXE) sh tests/cases/top_metal_shape.sh $(LAYOUT)/check_test

check-floorplan: $(FLOW_DIR)/fc_port.placed.def
	FC_DEF=$< FC_CONFIG=flow/config.mk FC_SYNTH=$(FLOW_DIR)/synth $(FLOORPLAN_PENDING) $(VIEWER_EXE) -no_splash -exit scripts/check_floorplan.tcl

test-check-floorplan: $(FLOW_DIR)/fc_port.placed.def
	VIEWER_EXE=$(VIEWER_EXE) sh tests/cases/turned_macro.sh $< $(LAYOUT)/check_test
	VIEWER_EXE=$(VIEWER_EXE) sh tests/cases/low_utilization.sh $< $(LAYOUT)/check_test

# CONTINUOUS INTEGRATION FLOW

# The flow through detailed routing, then its checks at each corner and mode (layout checks and
# the routed netlist from the first session), then equivalence of that netlist with the RTL.
CI_SESSION = FC_ODB=$(RESULTS)/5_route.odb FC_DRC_REPORT=$(FLOW_DIR)/reports/ihp-sg13g2/fc_port/$(FLOW_VARIANT)/5_route_drc.rpt \
	$(PNR_EXE) -exit -threads $(PNR_THREADS)

ci-flow: route
	@rm -f $(FLOW_DIR)/fc_port.route.v; status=0; \
	for corner in slow fast; do for mode in func shift; do \
		layout=$$( [ $$corner$$mode = slowfunc ] && echo FC_LAYOUT_CHECKS=1 FC_NETLIST=$(FLOW_DIR)/fc_port.route.v ); \
		env $$layout FC_CORNER=$$corner FC_MODE=$$mode FC_SDC=constraints/fc_port_$$mode.sdc \
			$(CI_SESSION) scripts/ci_checks.tcl > $(FLOW_DIR)/ci_$${corner}_$$mode.log 2>&1 || status=1; \
		grep -E '^(FAIL|slack|  )' $(FLOW_DIR)/ci_$${corner}_$$mode.log; \
	done; done; \
	[ -s $(FLOW_DIR)/fc_port.route.v ] || { echo "FAIL: no routed netlist"; exit 1; }; \
	$(EQUIV_CMD) $(FLOW_DIR)/fc_port.route.v $(FLOW_DIR)/equiv $(EQUIV_THREADS) $(EQUIV_FILES) || status=1; \
	exit $$status

# SIGN-OFF

# The whole sign-off of the final layout, after the clock check, which fails on a domain whose
# insertion delay or skew is over its limit, after the views and their checks, and after the
# TopMetal2 check, which the chip's grid needs. SIGNOFF_FLAGS=--record writes runs/signoff.csv.
SIGNOFF_FLAGS ?=

# make signoff signs off every release whose figures runs/signoff.csv records: the release 1.0
# layout (signoff-1.0), the ECO of release 1.1 (signoff-eco, in eco/eco.mk), the spare layout of
# release 1.2 (signoff-spare, in eco/spare.mk), the metal-only change of release 1.3 (signoff-far,
# in eco/far.mk) and release 2.0 (signoff-rev2, in eco/rev2.mk), which signs off the current
# release alone. The sign-offs run two at a time, each with SIGNOFF_CORES, since three at once ran
# out of memory on this machine's 47 GB, and release 2.0 alone last. Each wave is a make of its own
# with two jobs, whatever -j the call gives, and builds its own layouts first; a failure stops the
# waves after it. make signoff-all then also runs the checks that continuous integration ran on
# releases 1.1 to 1.3 before release 2.0 (ci-releases).
signoff:
	$(MAKE) --no-print-directory -j2 signoff-1.0 signoff-eco
	$(MAKE) --no-print-directory -j2 signoff-spare signoff-far
	$(MAKE) --no-print-directory -j2 signoff-rev2

signoff-all: signoff
	$(MAKE) --no-print-directory ci-releases

signoff-1.0: clock-check views check-top-metal
	signoff run $(SIGNOFF_CONFIG) -j $(SIGNOFF_CORES) --out build/signoff $(SIGNOFF_FLAGS)

# INTEGRATION NOTES

# The pin, clock, scan and sign-off tables of the integration notes are written from the final DEF
# and the whole sign-off of that DEF. RUN names the run in every table, for example RUN=r19.
# Neither target rebuilds the layout, so they read exactly the files that were signed off.
# The sign-off script holds FINAL_DEF to the layout input named in the report's configuration
# (signoff/NAME.toml), so FINAL_DEF may be a copy of that layout anywhere, a clean checkout's too.
SIGNOFF_DIR ?= build/signoff
FINAL_DEF ?= $(FLOW_DIR)/fc_port.final.def
GENERATED := doc/generated

integration-tables:
	$(if $(RUN),,$(error give the run name, for example make integration-tables RUN=r19))
	python3 scripts/pin_tables.py $(FINAL_DEF) --run $(RUN) --pins $(GENERATED)/pins.rst --chains $(GENERATED)/scan_chains.rst
	python3 scripts/signoff_tables.py $(SIGNOFF_DIR) --def $(FINAL_DEF) --run $(RUN) \
		--timing $(GENERATED)/boundary_timing.rst --power $(GENERATED)/power.rst
	python3 -c "import docutils.core; docutils.core.publish_string(open('doc/integration.rst').read(), \
		source_path='doc/integration.rst', writer_name='null', settings_overrides={'report_level': 2, 'halt_level': 2})"

test-integration-tables:
	sh tests/cases/broken_chain.sh $(FINAL_DEF) build/integration_test
	sh tests/cases/stale_signoff.sh $(SIGNOFF_DIR) $(FINAL_DEF) build/integration_test

clean:
	rm -rf $(FLOW_DIR)
include eco/eco.mk
include eco/spare.mk
include eco/far.mk
include eco/rev2.mk
