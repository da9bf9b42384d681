FC_ROOT := $(abspath $(dir $(DESIGN_CONFIG))..)
SRAM_DIR = $(PDK_ROOT)/ihp-sg13g2/libs.ref/sg13g2_sram
SRAM_MACROS = RM_IHPSG13_2P_512x32_c2_bm_bist RM_IHPSG13_1P_512x64_c2_bm_bist RM_IHPSG13_1P_256x32_c2_bm_bist

# DESIGN

export DESIGN_NAME = fc_port
export DESIGN_NICKNAME = fc_port
export PLATFORM = ihp-sg13g2
export SDC_FILE = $(FC_ROOT)/constraints/fc_port_func.sdc
export SYNTH_NETLIST_FILES = $(WORK_HOME)/synth/fc_port.v
export NUM_CORES ?= 4

export ADDITIONAL_LEFS = $(foreach macro,$(SRAM_MACROS),$(SRAM_DIR)/lef/$(macro).lef)
export ADDITIONAL_SLOW_LIBS = $(foreach macro,$(SRAM_MACROS),$(SRAM_DIR)/lib/$(macro)_slow_1p08V_125C.lib)
# The kit has no SRAM view at -40 C, so the fast corner takes the one at -55 C.
export ADDITIONAL_FAST_LIBS = $(foreach macro,$(SRAM_MACROS),$(SRAM_DIR)/lib/$(macro)_fast_1p32V_m55C.lib)
export ADDITIONAL_TYP_LIBS = $(foreach macro,$(SRAM_MACROS),$(SRAM_DIR)/lib/$(macro)_typ_1p20V_25C.lib)
export CORNERS = slow fast

# FLOORPLAN

# Core of 2677.44 x 1912.68 um (5578 sites, 506 rows) on the site grid inside a 10 um margin, sized
# in the floorplan note for 62.5% starting utilization at 1.4:1.
export DIE_AREA = 0 0 2697.60 1934.04
export CORE_AREA = 10.08 11.34 2687.52 1924.02
export FC_MACRO_HALO = 20
export FC_MACRO_GAP = 20
export FC_CHANNEL_MIN = 100
export FC_BAND_MIN = 150
export MACRO_PLACE_HALO = $(FC_MACRO_HALO) $(FC_MACRO_HALO)
export MACRO_PLACEMENT_TCL = $(FC_ROOT)/flow/macro_place.tcl
export TAPCELL_TCL = $(FC_ROOT)/flow/tapcell.tcl
export POST_FLOORPLAN_TCL = $(FC_ROOT)/flow/scan_swap.tcl
export PDN_TCL = $(FC_ROOT)/flow/pdn.tcl
export MAKE_TRACKS = $(FC_ROOT)/flow/make_tracks.tcl

# ROUTING LAYERS

export MIN_ROUTING_LAYER = Metal2
export MAX_ROUTING_LAYER = Metal5
export IO_PLACER_H = Metal3
export IO_PLACER_V = Metal2

# PLACEMENT

export PLACE_DENSITY = 0.60
export POST_GLOBAL_PLACE_SKIP_IO_TCL = $(FC_ROOT)/flow/scan_stitch.tcl
export PRE_IO_PLACEMENT_TCL = $(FC_ROOT)/flow/pins.tcl
export POST_RESIZE_TCL = $(FC_ROOT)/flow/place_repair.tcl
export FC_SCAN_CHAINS = core 5 rx 1 tx 1 time 1

# REPAIR MARGINS

# Sign-off reads the slow corner with 12% more wire capacitance than the flow's nominal
# extraction. That cost a long core_clk wire 0.4 ns in the first routed run and put an SRAM
# enable 4% over its slew limit, so every repair keeps 0.1 ns of setup and 10% of slew and load
# in hand. The floorplan, placement and routing stages all read these.
export SETUP_SLACK_MARGIN = 0.1
export SLEW_MARGIN = 10
export CAP_MARGIN = 10

# LATER STAGES

# The clock tree and the routing have files of their own, so that a change there leaves the
# placement as it is.
include $(FC_ROOT)/flow/cts.mk $(FC_ROOT)/flow/route.mk
