include = "signoff/fc_port.limits.toml"
design = "design.json"
patience = 4

[files]
synth = "build/flow/synth/fc_port.v"
def = "build/flow/fc_port.final.def"
gds = "build/flow/fc_port.final.gds"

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

# SCAN

[[inserted]]
hold = { scan_en = 0, test_mode = 0 }
ports = ["scan_in*", "scan_out*"]
stage = "layout"
reason = "scan flops are swapped in after the floorplan and the chains are stitched after global placement"
