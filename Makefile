include tools/tools.mk
include ci.mk

FLOW_DIR ?= build/flow
RESULTS := $(FLOW_DIR)/results/ihp-sg13g2/fc_port/base
STAMPS := $(FLOW_DIR)/stamps
RTL_FILES ?= $(sort $(wildcard rtl/*.v))
FUNC_SDC := constraints/fc_port_func.sdc

ORFS = $(MAKE) --no-print-directory -f $(FLOW_HOME)/Makefile \
	DESIGN_CONFIG=$(CURDIR)/flow/config.mk WORK_HOME=$(CURDIR)/$(FLOW_DIR) \
	OPENROAD_EXE=$(PNR_EXE)

.PHONY: all synth floorplan place cts route gds check-floorplan test-check-floorplan clean FORCE
all: place

# CONTENT STAMPS

# A stage reruns only when the hash of its inputs changes. Each stamp holds the hashes and is
# rewritten only when they differ, so make sees a new date exactly then.
define stamp
$(STAMPS)/$(1).sha: $(2) FORCE
	@mkdir -p $(STAMPS)
	@{ echo "$(TOOL_VERSIONS)"; sha256sum $(2) $(3); } > $$@.new
	@if cmp -s $$@.new $$@; then rm $$@.new; else mv $$@.new $$@; echo "inputs of $(1) changed"; fi
endef

$(eval $(call stamp,synth,$(RTL_FILES) $(FUNC_SDC) $(SYNTH_SCRIPT) tools/tools.mk scripts/count_cells.tcl,))
$(eval $(call stamp,floorplan,$(FLOW_DIR)/synth/fc_port.v,flow/config.mk flow/macro_place.tcl flow/tapcell.tcl flow/scan_swap.tcl flow/pdn.tcl flow/make_tracks.tcl flow/edges.tcl $(FUNC_SDC)))
$(eval $(call stamp,place,$(RESULTS)/2_floorplan.odb,flow/config.mk flow/scan_stitch.tcl flow/pins.tcl flow/edges.tcl flow/place_repair.tcl flow/write_views.tcl flow/report_timing.tcl flow/save_image.tcl))

# SYNTHESIS

synth: $(FLOW_DIR)/synth/fc_port.v

$(FLOW_DIR)/synth/fc_port.v: $(STAMPS)/synth.sha
	@mkdir -p $(FLOW_DIR)/synth $(RESULTS)
	$(SYNTH_CMD) $(FLOW_DIR)/synth $(FUNC_SDC) $(SYNTH_THREADS) $(RTL_FILES) > $(FLOW_DIR)/synth/synth.log 2>&1 \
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

# LATER STAGES

cts route gds:
	@echo "$@ is not part of the flow yet"; exit 1

# CHECKS

check-floorplan: $(FLOW_DIR)/fc_port.placed.def
	FC_DEF=$< FC_CONFIG=flow/config.mk FC_SYNTH=$(FLOW_DIR)/synth $(VIEWER_EXE) -no_splash -exit scripts/check_floorplan.tcl

test-check-floorplan: $(FLOW_DIR)/fc_port.placed.def
	VIEWER_EXE=$(VIEWER_EXE) sh tests/cases/turned_macro.sh $< $(FLOW_DIR)/check_test

clean:
	rm -rf $(FLOW_DIR)
