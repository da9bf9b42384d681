# RELEASE 2.0

# Release 2.0 is synthesized with clock gates inferred from the register enables, so it has a
# synthesis script of its own; the release script stays as it was for releases 1.0 to 1.3.
REV2_SYNTH_SCRIPT = tools/rev2_synth.tcl

# Each unit is synthesized alone with clock gating, a few at a time, before the top.
REV2_UNIT_SCRIPT = tools/rev2_unit_synth.tcl
REV2_UNIT_CMD = $(SYNTH_EXE) $(REV2_UNIT_SCRIPT)
REV2_UNIT_JOBS = 4
REV2_UNIT_THREADS = 2
# The synthesis note that counts a unit's clock gates and the bits behind them.
REV2_UNIT_GATES = SEQ-011

# Each unit's gated netlist is proved against its RTL with the hints of its synthesis stages.
REV2_UNIT_EQUIV = sh tools/rev2_unit_equiv.sh

# A testbench file of the project's own on RTL or a netlist; the simulator exits 0 on a failing
# bench, so the script judges the log.
BENCH_FILE_RUN = bash tools/bench_file.sh $(SIM_EXE)
