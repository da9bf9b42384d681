# RELEASE 2.0, A REVISION OF THE BASE LAYERS

# Release 2.0 has the function of release 1.3, with the changes of releases 1.1 and 1.3 in
# synthesized logic, and clock gates that synthesis infers from the register enables. Its copy
# takes every patch up to release 1.3 and then its own RTL patches (eco/rev2_rtl.patch,
# eco/rev2_cut_rtl.patch and eco/rev2_sof_rtl.patch), which mend six faults seen at the ports,
# and the whole layout is built again from synthesis of that copy, by the release's own rules
# under the flow variant rev2. One of the mends moves the rule of the core stop count for a frame
# counted in RX_LOST, so the copy's testbench takes that rule too (eco/rev2_tb.patch). The
# outline, pins and pin order stay those of release 1.0, so the block is a drop-in for 1.3.
REV2_DIR = build/rev2
REV2_SRC = $(REV2_DIR)/src
REV2_PATCHES = eco/rtl.patch eco/tb.patch eco/far_rtl.patch eco/far_tb.patch eco/rev2_rtl.patch eco/rev2_cut_rtl.patch \
	eco/rev2_sof_rtl.patch eco/rev2_tb.patch
REV2_RTL_FILES = $(addprefix $(REV2_SRC)/,$(sort $(wildcard rtl/*.v)))
REV2_FLOW = $(REV2_DIR)/flow
REV2_RESULTS = $(REV2_FLOW)/results/ihp-sg13g2/fc_port/rev2
REV2_SIGNOFF_CONFIG = signoff/fc_port_rev2.toml
REV2_FLOW_INPUTS = eco/rev2_config.mk eco/rev2_floorplan.tcl eco/rev2_pre_cts.tcl eco/rev2_post_cts.tcl \
	eco/rev2_pins.tcl tools/rev2_route_repair.tcl $(RESULTS)/3_2_place_iop.tcl

# UNITS

# Synthesis infers no clock gate where a register's asynchronous reset comes from another register
# of the block or passes the test_mode bypass, which holds for every unit at the top. Each gated
# unit is therefore synthesized alone first, with its reset and clocks as ports, and the top then
# takes the units' gated netlists. An entry is MODULE/PARAMETERS/CLOCK_PORT:PERIOD,../UNGATED,
# where UNGATED lists the registers that keep their enable multiplexer: those that take held data
# from another domain, whose enable would otherwise decode the other domain's address or data
# (review row G1), the crossbar port registers, whose clock arrival the chip's budgets rest on
# (G3), the rx half of the ingress buffer, and the ingress read FIFO and the schedule slots, whose
# 8-bit banks the placer spreads over up to 1.6 mm, so that their gates' branches came 0.3 ns
# after the rest of the core tree. The rx, tx and time domains are left ungated, since
# their gated trees missed the skew, slew and scan insertion limits (run record of release 2.0),
# so rx_frame, tx_frame, time_base and rst_ctrl are synthesized with the top as before.
INGRESS_RX_REGISTERS = commit_count_q commit_gray_q commit_line_q commit_lines_q commit_pending_q \
	end_delay_q end_event_q free_lines_q freed_q freeze_ack_q lost_q offset_q open_q overflow_event_q \
	overflow_q owed_q room_ok_q rrdy_count_q rrdy_gray_q running_q stop_ack_q stored_q write_addr_q \
	write_data_even_q write_data_odd_q write_enable_q writing_q
REV2_EMPTY :=
REV2_COMMA := ,
REV2_LIST = $(subst $(REV2_EMPTY) $(REV2_EMPTY),$(REV2_COMMA),$(strip $(1)))
REV2_UNITS = buf_mgr/NUM_QUEUES=20/clk:7.843/- \
	cfg_unit/NUM_QUEUES=20/clk:7.843/answer_cuts_q,rsp_data_q \
	fabric_in/NUM_QUEUES=20/clk:7.843/credit_q,in_data_q,in_eof_q,in_qid_q,in_sof_q,in_be_q,in_valid_q \
	fabric_out/-/clk:7.843/be_q,data_q,eof_q,qid_q,ready_q,sof_q,valid_q \
	ingress_buf/-/core_clk:7.843,rx_clk:9.410/$(call REV2_LIST,$(INGRESS_RX_REGISTERS) fifo_data_q) \
	out_queue/-/clk:7.843/- \
	policer/-/clk:7.843/- \
	queue_select/NUM_QUEUES=20/clk:7.843/- \
	sched_walk/NUM_QUEUES=20/clk:7.843/event_tick_q,slot_q \
	tx_feed/-/clk:7.843/-
REV2_UNIT_DIR = $(REV2_DIR)/units
REV2_UNIT_NAMES = $(foreach unit,$(REV2_UNITS),$(firstword $(subst /, ,$(unit))))
REV2_UNIT_NETLISTS = $(foreach name,$(REV2_UNIT_NAMES),$(REV2_UNIT_DIR)/$(name)/$(name).v)
REV2_TOP_RTL = $(filter-out $(addprefix $(REV2_SRC)/rtl/,$(addsuffix .v,$(REV2_UNIT_NAMES))),$(REV2_RTL_FILES))

# The release's rules, run on the copy with the variant's settings and synthesis script. The
# routed netlist is proved equal to the top's RTL with the units' gated netlists, each of which is
# proved equal to its own RTL (rev2-equiv-units), so that together they prove it equal to the RTL.
REV2_MAKE = $(MAKE) --no-print-directory FLOW_DIR=$(REV2_FLOW) FLOW_VARIANT=rev2 FLOW_CONFIG=eco/rev2_config.mk \
	SYNTH_SCRIPT=$(REV2_SYNTH_SCRIPT) RTL_FILES="$(REV2_RTL_FILES)" SYNTH_FILES="$(REV2_TOP_RTL) $(REV2_UNIT_NETLISTS)" \
	EQUIV_FILES="$(REV2_TOP_RTL) $(REV2_UNIT_NETLISTS)" FLOW_EXTRA_INPUTS="$(REV2_FLOW_INPUTS)"

ifeq ($(FLOW_VARIANT),base)

.PHONY: rev2 rev2-src rev2-units rev2-synth rev2-place rev2-cts rev2-grt rev2-route rev2-finish rev2-layout \
	rev2-check-floorplan rev2-equiv-units test-rev2-unit-equiv rev2-ci-flow rev2-spare-check rev2-spared \
	rev2-clock-check rev2-views rev2-stop-restart rev2-m1 rev2-four-state rev2-scan-shift rev2-signoff-function \
	rev2-faults rev2-faults-netlist test-rev2-faults far-m1 far-idle \
	rev2-signoff-early signoff-rev2 rev2-idle test-idle-power test-rev2-gate-check rev2-port-arrival test-port-arrival rev2-ci rev2-strict-antenna

# PATCHED SOURCES

$(REV2_DIR)/src.sha: FORCE
	@mkdir -p $(REV2_DIR) && fresh=$$(mktemp -d $(REV2_DIR)/src.XXXXXX) && \
	cp -r rtl tb $$fresh/ && \
	for patch in $(REV2_PATCHES); do patch -s -p1 -d $$fresh < $$patch || exit 1; done && \
	python3 scripts/eco_design.py design.json $(REV2_SRC) > $$fresh/design.json && \
	(cd $$fresh && find . -type f ! -name '*.orig' | sort | xargs sha256sum) > $$fresh.sha && \
	if cmp -s $$fresh.sha $@ && [ -d $(REV2_SRC) ]; then rm -rf $$fresh $$fresh.sha; \
	else rm -rf $(REV2_SRC) && mv $$fresh $(REV2_SRC) && mv $$fresh.sha $@ && cp $(REV2_SRC)/design.json $(REV2_DIR)/design.json \
		&& echo "patched sources of release 2.0 changed"; fi

rev2-src: $(REV2_DIR)/src.sha

# The copy's RTL files are written by the rule above, so make waits for it, also under make -j.
$(REV2_RTL_FILES): $(REV2_DIR)/src.sha ;

# LAYOUT

# Each stage reruns only when its inputs' content changes, as in the release's build.
$(eval $(call stamp,rev2_units,$(REV2_RTL_FILES) constraints/fc_port_unit.sdc $(REV2_UNIT_SCRIPT) tools/rev2.mk,))

$(REV2_UNIT_DIR)/units.txt: $(STAMPS)/rev2_units.sha
	@rm -rf $(REV2_UNIT_DIR) && mkdir -p $(REV2_UNIT_DIR)
	echo $(REV2_UNITS) | tr ' ' '\n' | tr '/' ' ' | xargs -P $(REV2_UNIT_JOBS) -L 1 sh -c \
		'$(REV2_UNIT_CMD) $(REV2_UNIT_DIR)/$$0 constraints/fc_port_unit.sdc $(REV2_UNIT_THREADS) $$0 $$1 $$2 $$3 \
			$(REV2_RTL_FILES) > $(REV2_UNIT_DIR)/$$0.log 2>&1 || { tail -20 $(REV2_UNIT_DIR)/$$0.log; exit 255; }'
	for name in $(REV2_UNIT_NAMES); do grep -h $(REV2_UNIT_GATES) $(REV2_UNIT_DIR)/$$name.log; done > $@

$(REV2_UNIT_NETLISTS): $(REV2_UNIT_DIR)/units.txt ;

rev2-units: $(REV2_UNIT_DIR)/units.txt

rev2-synth: rev2-src rev2-units
	$(REV2_MAKE) synth

# The pins come from the release 1.0 placement, which the release's own rules build.
$(RESULTS)/3_2_place_iop.tcl: $(FLOW_DIR)/fc_port.placed.def ;

rev2-place: rev2-synth $(RESULTS)/3_2_place_iop.tcl
	$(REV2_MAKE) place

rev2-cts: rev2-place
	$(REV2_MAKE) cts

rev2-grt: rev2-cts
	$(REV2_MAKE) grt

rev2-route: rev2-grt
	$(REV2_MAKE) route

rev2-finish: rev2-route
	$(REV2_MAKE) finish

# SPARE CELLS

# The spare clusters of release 1.2, same count and mix (eco/rev2_spares.txt), go into the free
# sites of the routed 2.0 database by the release 1.2 stage, under a variant of their own. Every
# cell of the layout stays in place, and only the tie nets are routed.
REV2_SPARE_RESULTS = $(REV2_FLOW)/results/ihp-sg13g2/fc_port/rev2_spare
REV2_ORFS = $(MAKE) -j1 --no-print-directory -f $(FLOW_HOME)/Makefile \
	DESIGN_CONFIG=$(CURDIR)/eco/rev2_config.mk WORK_HOME=$(CURDIR)/$(REV2_FLOW) OPENROAD_EXE=$(PNR_EXE)

REV2_SPARE_PLAN = eco/rev2_spares.txt
REV2_SPARE_CHECK = python3 scripts/check_spares.py --plan $(REV2_SPARE_PLAN) $(addprefix --lef ,$(SPARE_LEFS) $(SPARE_MACRO_LEFS))

# The routed 2.0 DEF is written by the release's rules in a make of their own (rev2-finish), so
# the spare stage waits for that make, also under make -j.
$(REV2_FLOW)/fc_port.final.def: rev2-finish ;

$(eval $(call stamp,rev2_spare_stage,$(REV2_FLOW)/fc_port.final.def,eco/spare.tcl $(REV2_SPARE_PLAN) tools/eco_route.tcl $(REV2_FLOW_INPUTS) flow/config.mk flow/route.mk))

$(REV2_SPARE_RESULTS)/5_route.odb: $(STAMPS)/rev2_spare_stage.sha
	@mkdir -p $(REV2_SPARE_RESULTS)
	cp $(REV2_RESULTS)/6_final.odb $(REV2_SPARE_RESULTS)/5_0_release.odb
	cp $(REV2_RESULTS)/6_final.sdc $(REV2_SPARE_RESULTS)/5_0_release.sdc
	$(REV2_ORFS) FLOW_VARIANT=rev2_spare run RUN_SCRIPT=$(CURDIR)/eco/spare.tcl RUN_LOG_NAME_STEM=5_spare \
		FC_SPARE_PLAN=$(CURDIR)/$(REV2_SPARE_PLAN) FC_SPARE_REPORT=$(CURDIR)/$(REV2_DIR)/spare.txt \
		FC_ECO_ROUTE=$(CURDIR)/tools/eco_route.tcl > $(REV2_DIR)/spare_stage.log 2>&1 \
		|| { tail -20 $(REV2_DIR)/spare_stage.log; exit 1; }
	cp $(REV2_SPARE_RESULTS)/5_0_release.sdc $(REV2_SPARE_RESULTS)/5_route.sdc

$(eval $(call stamp,rev2_spare_finish,$(REV2_SPARE_RESULTS)/5_route.odb,flow/route.mk))

$(REV2_DIR)/fc_port.final.def: $(STAMPS)/rev2_spare_finish.sha
	$(REV2_ORFS) FLOW_VARIANT=rev2_spare do-finish > $(REV2_DIR)/finish.log 2>&1 || { tail -20 $(REV2_DIR)/finish.log; exit 1; }
	cp $(REV2_SPARE_RESULTS)/6_final.def $@
	$(REV2_ORFS) FLOW_VARIANT=rev2_spare run RUN_SCRIPT=$(CURDIR)/flow/report_timing.tcl FC_STAGE=6_final \
		FC_TIMING_REPORT=$(CURDIR)/$(REV2_DIR)/final_timing.txt > $(REV2_DIR)/final_timing.log 2>&1

$(REV2_DIR)/fc_port.gds: $(REV2_DIR)/fc_port.final.def
	rm -f $(REV2_SPARE_RESULTS)/6_final.gds $(REV2_SPARE_RESULTS)/6_1_merged.gds
	$(REV2_ORFS) FLOW_VARIANT=rev2_spare do-gds > $(REV2_DIR)/gds.log 2>&1 || { tail -20 $(REV2_DIR)/gds.log; exit 1; }
	$(PYTHON_EXE) scripts/check_gds_vias.py $(REV2_SPARE_RESULTS)/6_final.gds $<
	cp $(REV2_SPARE_RESULTS)/6_final.gds $@

# SPARE CHECK

$(REV2_DIR)/dont_touch.txt: $(REV2_DIR)/fc_port.final.def scripts/list_dont_touch.tcl
	FC_ODB=$(REV2_SPARE_RESULTS)/6_final.odb FC_OUT=$@ $(PNR_EXE) -exit -threads $(PNR_THREADS) scripts/list_dont_touch.tcl \
		> $(REV2_DIR)/dont_touch.log 2>&1 || { tail -20 $(REV2_DIR)/dont_touch.log; exit 1; }

rev2-spare-check: $(REV2_DIR)/dont_touch.txt
	@status=0; $(REV2_SPARE_CHECK) $(REV2_DIR)/fc_port.final.def --dont-touch $< > $(REV2_DIR)/spare_check.txt || status=$$?; \
		cat $(REV2_DIR)/spare_check.txt; exit $$status

# The release 2.0 layout: final database, DEF and GDS with the spares, and the spare check.
rev2: rev2-spared

rev2-spared: $(REV2_DIR)/fc_port.gds rev2-spare-check

rev2-layout: rev2

# The outline is release 1.0's, so the smaller gated synthesis starts the core under 62%; that miss
# stands in signoff/pending, which the check reads here.
rev2-check-floorplan: rev2-place
	$(REV2_MAKE) check-floorplan FLOORPLAN_PENDING=FC_PENDING=signoff/pending

# Each unit's gated netlist against its RTL, with the unit's synthesis stages as hints.
rev2-equiv-units: rev2-units
	@status=0; for unit in $(REV2_UNITS); do \
		set -- $$(echo $$unit | tr '/' ' '); \
		mkdir -p $(REV2_DIR)/equiv_units; \
		$(REV2_UNIT_EQUIV) $(REV2_UNIT_DIR)/$$1 $$1 $$2 $$3 $(REV2_DIR)/equiv_units/$$1 $(EQUIV_THREADS) $(REV2_RTL_FILES) \
			> $(REV2_DIR)/equiv_units/$$1.log 2>&1 || status=1; \
		tail -1 $(REV2_DIR)/equiv_units/$$1.log; \
	done; exit $$status

# A unit netlist with one gate's enable cut must fail its proof.
test-rev2-unit-equiv: rev2-units
	sh tests/cases/unit_equiv.sh "$(REV2_UNIT_EQUIV)" $(REV2_UNIT_DIR)/cfg_unit $(REV2_DIR)/equiv_test $(REV2_RTL_FILES)

rev2-ci-flow: rev2-route rev2-equiv-units
	$(REV2_MAKE) ci-flow

# CHECKS, VIEWS AND SIMULATIONS OF RELEASE 2.0

REV2_LAYOUT = LAYOUT=$(REV2_DIR) VIEW_RESULTS=$(REV2_SPARE_RESULTS) VIEWS=$(REV2_DIR)/views

rev2-clock-check: $(REV2_DIR)/fc_port.final.def
	$(MAKE) --no-print-directory clock-check $(REV2_LAYOUT)

# The clock check judges the local gates too; a gate with test_mode as its test enable must fail it.
test-rev2-gate-check: $(REV2_DIR)/fc_port.final.def
	sh tests/cases/gate_test_enable.sh "$(PNR_EXE) -exit -threads $(PNR_THREADS)" $(REV2_SPARE_RESULTS)/6_final.odb \
		$(REV2_DIR)/check_test

rev2-views: $(REV2_DIR)/fc_port.gds
	$(MAKE) --no-print-directory views $(REV2_LAYOUT)

# The stop and restart seeds on the 2.0 RTL and netlist must pass with the exact counts, and with
# every expected CORE_LOST rise skewed by one they must fail at every core stop that they judge.
rev2-stop-restart: $(REV2_DIR)/fc_port.final.def
	@mkdir -p $(REV2_DIR)/stop_restart
	$(ECO_BENCH_RUNS) $(REV2_SRC)/rtl $(REV2_SRC)/tb $(REV2_DIR)/stop_restart/rtl stop_restart "$(ECO_SEEDS)" \
		| tee $(REV2_DIR)/stop_restart/rtl.txt
	$(ECO_BENCH_RUNS) $(REV2_SPARE_RESULTS)/6_final.v $(REV2_SRC)/tb $(REV2_DIR)/stop_restart/netlist stop_restart "$(ECO_SEEDS)" \
		| tee $(REV2_DIR)/stop_restart/netlist.txt
	$(ECO_BENCH_RUNS) $(REV2_SRC)/rtl $(REV2_SRC)/tb $(REV2_DIR)/stop_restart/skew stop_restart "$(ECO_SEEDS)" \
		"+core_lost_skew=1 +max_errors=0" | tee $(REV2_DIR)/stop_restart/skew.txt
	python3 scripts/check_bench_logs.py pass $(REV2_DIR)/stop_restart/rtl/stop_restart_*.log
	python3 scripts/check_bench_logs.py pass $(REV2_DIR)/stop_restart/netlist/stop_restart_*.log
	python3 scripts/check_bench_logs.py every-stop-fails $(REV2_DIR)/stop_restart/skew/stop_restart_*.log

# The directed case of review row M1, a loss of sync inside the far window during a port disable,
# on the 2.0 RTL and netlist, with its failing case. far-m1 runs it on the release 1.3 RTL and
# netlist, which the 2.0 layout does not need.
M1_RUN = $(BENCH_FILE_RUN)

rev2-m1: $(REV2_DIR)/fc_port.final.def
	@mkdir -p $(REV2_DIR)/m1
	$(M1_RUN) $(REV2_SRC)/rtl $(REV2_DIR)/m1/rtl_2.0 tests/bench/m1_tb.sv fc_port_m1_tb
	$(M1_RUN) $(REV2_SPARE_RESULTS)/6_final.v $(REV2_DIR)/m1/netlist_2.0 tests/bench/m1_tb.sv fc_port_m1_tb
	sh tests/cases/m1_skew.sh $(SIM_EXE) $(REV2_SRC)/rtl $(REV2_DIR)/m1/skew

far-m1: far
	@mkdir -p $(FAR_DIR)/m1
	$(M1_RUN) $(FAR_SRC)/rtl $(FAR_DIR)/m1/rtl_1.3 tests/bench/m1_tb.sv fc_port_m1_tb
	$(M1_RUN) $(FAR_RESULTS)/6_final.v $(FAR_DIR)/m1/netlist_1.3 tests/bench/m1_tb.sv fc_port_m1_tb

# The directed cases of the six faults seen at the ports of release 2.0, which the copy's RTL
# patches mend, on the 2.0 RTL and netlist. Each case must fail on a copy without those patches
# (test-rev2-faults).
REV2_FAULT_CASES = tests/bench/rx_faults_tb.sv:fc_port_rx_faults_tb:arrival_tick \
	tests/bench/rx_faults_tb.sv:fc_port_rx_faults_tb:stored_count \
	tests/bench/rx_faults_tb.sv:fc_port_rx_faults_tb:late_cut \
	tests/bench/rx_faults_tb.sv:fc_port_rx_faults_tb:read_cut \
	tests/bench/rx_faults_tb.sv:fc_port_rx_faults_tb:reset_sof \
	tests/bench/rx_faults_tb.sv:fc_port_rx_faults_tb:far_edge \
	tests/bench/core_faults_tb.sv:fc_port_core_faults_tb:cut_request \
	tests/bench/core_faults_tb.sv:fc_port_core_faults_tb:state_write \
	tests/bench/core_faults_tb.sv:fc_port_core_faults_tb:tx_record
REV2_FAULT_JOBS = 9

# release_sof finds the release edge of the rx working half at its reset synchronizer, which the
# netlist does not keep by name, so it runs on the RTL alone.
REV2_RTL_FAULT_CASES = tests/bench/rx_faults_tb.sv:fc_port_rx_faults_tb:release_sof
REV2_FAULT_RUN = echo $(REV2_FAULT_CASES) | tr ' ' '\n' | tr ':' ' ' | xargs -P $(REV2_FAULT_JOBS) -L 1 sh -c \
	'$(BENCH_FILE_RUN) $$0 $(REV2_DIR)/faults/$$1/$$4 $$2 $$3 +case=$$4'

rev2-faults: $(REV2_DIR)/src.sha
	@rm -rf $(REV2_DIR)/faults/rtl && mkdir -p $(REV2_DIR)/faults
	$(REV2_FAULT_RUN) $(REV2_SRC)/rtl rtl
	$(BENCH_FILE_RUN) $(REV2_SRC)/rtl $(REV2_DIR)/faults/rtl/release_sof tests/bench/rx_faults_tb.sv \
		fc_port_rx_faults_tb +case=release_sof

rev2-faults-netlist: $(REV2_DIR)/fc_port.final.def
	@rm -rf $(REV2_DIR)/faults/netlist && mkdir -p $(REV2_DIR)/faults
	$(REV2_FAULT_RUN) $(REV2_SPARE_RESULTS)/6_final.v netlist

# The copy's testbench takes the core stop count rule of the mends, so its stop and restart run
# must find the frame that an rx stop cuts before edge R-2 missing from CORE_LOST without them.
# The cut counted until an answer shows it (eco/rev2_cut_rtl.patch) replaces a hold that ended at
# a fixed edge after the rx restart, and read_cut must fail with that hold alone. That count covers
# a SOF word taken in the rx reset only with eco/rev2_sof_rtl.patch, and reset_sof, far_edge
# and release_sof must fail without it.
REV2_MENDS = eco/rev2_rtl.patch eco/rev2_cut_rtl.patch eco/rev2_sof_rtl.patch

test-rev2-faults: $(REV2_DIR)/src.sha
	sh tests/cases/port_faults.sh $(SIM_EXE) $(REV2_DIR)/faults_unmended \
		$(filter-out $(REV2_MENDS),$(REV2_PATCHES)) -- $(REV2_FAULT_CASES)
	sh tests/cases/port_faults.sh $(SIM_EXE) $(REV2_DIR)/faults_timed_hold \
		$(filter-out eco/rev2_cut_rtl.patch eco/rev2_sof_rtl.patch,$(REV2_PATCHES)) \
		-- tests/bench/rx_faults_tb.sv:fc_port_rx_faults_tb:read_cut
	sh tests/cases/port_faults.sh $(SIM_EXE) $(REV2_DIR)/faults_cuts_only \
		$(filter-out eco/rev2_sof_rtl.patch,$(REV2_PATCHES)) -- tests/bench/rx_faults_tb.sv:fc_port_rx_faults_tb:reset_sof \
		tests/bench/rx_faults_tb.sv:fc_port_rx_faults_tb:far_edge $(REV2_RTL_FAULT_CASES)
	$(ECO_BENCH_RUNS) $(REV2_DIR)/faults_unmended/src/rtl $(REV2_SRC)/tb $(REV2_DIR)/faults_unmended/stop_restart \
		stop_restart 3
	@grep -q "CORE_LOST rose by 0, expected 1" $(REV2_DIR)/faults_unmended/stop_restart/stop_restart_3.log \
		&& echo "stop_restart seed 3: the cut before edge R-2 is missed without the mends, as expected" \
		|| { echo "FAIL: stop_restart seed 3 did not miss the cut frame without the mends"; exit 1; }

rev2-four-state: $(REV2_DIR)/src.sha
	bash tools/sim_four_state.sh $(SIM_EXE) $(REV2_SRC)/rtl $(REV2_DIR)/four_state $(REV2_SRC)/tb

rev2-scan-shift: rev2-ci-flow
	bash tools/scan_shift.sh $(SIM_EXE) $(VIEWER_EXE) $(REV2_FLOW)/fc_port.route.v $(REV2_DIR)/scan_shift

# IDLE POWER

# The idle figure of release 2.0 must be at most 60% of release 1.3's, both from the sign-off's own
# power analysis on the idle testbench's window: link up, idle words both ways, no frames, and the
# configuration done. Each release gets a design description with that bench in place of its own.
# Release 1.3's figure, 81.387 mW, comes from make far-idle (run r24), which needs the release 1.3
# layout and so stays outside the 2.0 build.
IDLE_BENCH = tests/bench/idle_tb.sv tests/bench/fc_port_bench.svh
REV2_IDLE_REFERENCE = 81.387

$(FAR_DIR)/design_idle.json: $(FAR_DIR)/src.sha scripts/idle_design.py $(IDLE_BENCH)
	python3 scripts/idle_design.py $(FAR_DIR)/design.json --out $@

$(REV2_DIR)/design_idle.json: $(REV2_DIR)/src.sha scripts/idle_design.py $(IDLE_BENCH)
	python3 scripts/idle_design.py $(REV2_DIR)/design.json --out $@

far-idle: $(FAR_DIR)/design_idle.json far
	signoff run signoff/fc_port_eco3_idle.toml --only power -j $(SIGNOFF_CORES) --out build/signoff_idle13
	python3 scripts/idle_power.py build/signoff_idle13 --max-mw 1000

rev2-idle: $(REV2_DIR)/design_idle.json $(REV2_DIR)/fc_port.final.def
	signoff run signoff/fc_port_rev2_idle.toml --only power -j $(SIGNOFF_CORES) --out build/signoff_idle_rev2
	python3 scripts/idle_power.py build/signoff_idle_rev2 --reference-mw $(REV2_IDLE_REFERENCE) --share 60% --breakdown

test-idle-power:
	sh tests/cases/idle_power.sh build/signoff_rev2 $(REV2_DIR)/idle_test

# CONTINUOUS INTEGRATION OF RELEASE 2.0

# The whole layout from synthesis of the copy, with the floorplan and scan check, the early
# sign-off of the placed layout, the flow checks at both corners and modes, the proofs of the
# units and of the routed netlist, the spare check, the clock check's failing case on a gate, the
# four-state runs of the copy, the scan flush of the routed netlist, and the directed cases of the
# port faults on the copy's RTL with and without its mends.
rev2-ci: rev2-check-floorplan rev2-signoff-early rev2-ci-flow test-rev2-unit-equiv rev2 test-rev2-gate-check \
	rev2-four-state rev2-scan-shift rev2-faults test-rev2-faults

# The stricter copy of the kit's antenna deck (far.mk) on the 2.0 GDS, alone.
rev2-strict-antenna: $(REV2_DIR)/fc_port.gds
	@mkdir -p $(REV2_DIR)/strict_antenna
	sed -e 's/area(d) > 0.16 ? 1 : 0/0/; s/{ var =>/{ "d" => diode, var =>/; s/area(#{var})/area(d) > 0.16 ? 0 : &/' \
		-e "s|^ *script_dir = .*|script_dir = '$(ANTENNA_DECKS)'|" $(ANTENNA_DECKS)/antenna.drc > $(REV2_DIR)/strict_antenna/strict.drc
	klayout -b -r $(REV2_DIR)/strict_antenna/strict.drc -rd input=$(CURDIR)/$< -rd topcell=fc_port \
		-rd report=$(CURDIR)/$(REV2_DIR)/strict_antenna/antenna.lyrdb > $(REV2_DIR)/strict_antenna/run.log 2>&1
	$(PYTHON_EXE) -c "import sys, xml.etree.ElementTree as tree; \
		items = tree.parse(sys.argv[1]).getroot().find('items'); \
		print('strict antenna deck:', 0 if items is None else len(items), 'markers')" $(REV2_DIR)/strict_antenna/antenna.lyrdb

# SIGN-OFF OF RELEASE 2.0

REV2_SIGNOFF_FLAGS ?= $(SIGNOFF_FLAGS)

rev2-signoff-function: $(REV2_DIR)/src.sha
	signoff run $(REV2_SIGNOFF_CONFIG) --only lock,design,bench,mutants,coverage -j $(SIGNOFF_CORES) \
		--out build/signoff_rev2_function

rev2-signoff-early: rev2-place
	signoff run $(REV2_SIGNOFF_CONFIG) --early $(REV2_FLOW)/fc_port.placed.def -j $(SIGNOFF_CORES) \
		--out build/signoff_rev2_early

# The chip's crossbar budgets rest on the mean core clock arrival at the fab_ port registers of
# release 1.3's sign-off (run r23), which release 2.0 must keep within 0.1 ns at each corner. A
# miss that signoff/pending lists leaves the item open rather than stopping the run.
REV2_ARRIVAL_REFERENCE = 1.7893,1.1433,0.7810

rev2-port-arrival:
	@python3 scripts/check_port_arrival.py build/signoff_rev2 $(REV2_ARRIVAL_REFERENCE) \
		|| { grep -q '^port_arrival ' signoff/pending && echo "port arrival: open, as signoff/pending lists it"; }

test-port-arrival:
	sh tests/cases/port_arrival.sh build/signoff_rev2 $(REV2_DIR)/arrival_test

# The frozen table starts from the release 1.0 final DEF, which is built first.
signoff-rev2: $(FLOW_DIR)/fc_port.final.def rev2 rev2-clock-check rev2-views rev2-stop-restart rev2-m1 rev2-faults \
	rev2-faults-netlist test-rev2-faults rev2-idle
	signoff run $(REV2_SIGNOFF_CONFIG) -j $(SIGNOFF_CORES) --out build/signoff_rev2 $(REV2_SIGNOFF_FLAGS)
	$(MAKE) --no-print-directory rev2-port-arrival

endif
