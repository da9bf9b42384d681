include = "signoff/fc_port.limits.toml"
design = "build/eco/design.json"
patience = 4

[files]
synth = "build/eco/synth/fc_port.v"
def = "build/spare_trial/fc_port.final.def"
gds = "build/spare_trial/fc_port.gds"

# FROZEN LAYOUT

# A metal-only trial on the release 1.2 layout: the input of one weak spare buffer in each clock
# region joins a nearby register's output net, and its output stays open. Every cell and every
# fill cell stays where it is, so only metal and via layers differ.
[frozen]
start = "build/spare/fc_port.final.def"
keep = ["base_layers", "ports", "pins", "outline"]

# MODES

[[mode]]
name = "func"
sdc = ["constraints/fc_port_func.sdc"]

[[mode]]
name = "shift"
sdc = ["constraints/fc_port_shift.sdc"]

# MACROS

[[macro]]
name = "RM_IHPSG13_2P_512x32_c2_bm_bist"

[[macro]]
name = "RM_IHPSG13_1P_512x64_c2_bm_bist"

[[macro]]
name = "RM_IHPSG13_1P_256x32_c2_bm_bist"
