include = "signoff/zel.limits.toml"
design = "design.json"
patience = 4

[files]
synth = "build/synth/zel_synth.v"
def = "build/zel/final/zel.def"
gds = "build/zel/final/zel.gds"

[[macro]]
name = "RM_IHPSG13_1P_1024x32_c2_bm_bist"

[[macro]]
name = "RM_IHPSG13_1P_256x32_c2_bm_bist"

[[macro]]
name = "RM_IHPSG13_2P_512x32_c2_bm_bist"

[[mode]]
name = "func"
sdc = ["constraints/zel_func.sdc"]

[[mode]]
name = "shift"
sdc = ["constraints/zel_shift.sdc"]

[[inserted]]
hold = { scan_enable = 0, test_mode = 0 }
ports = ["scan_in*", "scan_out*"]
stage = "layout"
reason = "scan chains are stitched by location after the first global placement; scan_enable and test_mode are 0 in functional operation"

[decks]
extra_rules = false
