# TOOLS

SYNTH_EXE = gatesyn
PNR_EXE = /usr/local/bin/laypnr
SIM_EXE = poppy
EQUIV_EXE = eqcheck
VIEWER_EXE = openroad

# SYNTHESIS

SYNTH_THREADS = 4
SYNTH_SCRIPT = tools/synth.tcl
SYNTH_CMD = $(SYNTH_EXE) $(SYNTH_SCRIPT)
TOOL_VERSIONS = $(shell $(SYNTH_EXE) --version; $(PNR_EXE) --version 2>&1 | tail -1)
