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

# CLOCK TREE

# The tree builder copies clock gates, root muxes included, where it helps the tree; a copied
# root mux leaves the scan clock trunk with two muxes for one domain, so no copies are made.
export FC_CTS_TOOL_ARGS = -no_gate_clones

# CHECKS ON THE TOOLS' OWN OUTPUT

GRT_CHECK = tclsh tools/check_global_route.tcl

# EQUIVALENCE

EQUIV_THREADS = 4
EQUIV_CMD = sh tools/equiv.sh
