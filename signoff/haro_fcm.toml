include = "signoff/haro_fcm.limits.toml"
design = "design.json"
patience = 3

[files]
synth = "build/synth/haro_fcm.v"
def = "build/final/haro_fcm.def"
gds = "build/final/haro_fcm.gds"

[[mode]]
name = "func"
sdc = ["constraints/haro_fcm_func.sdc"]

[[mode]]
name = "shift"
sdc = ["constraints/haro_fcm_shift.sdc"]

[[macro]]
name = "RM_IHPSG13_1P_512x64_c2_bm_bist"

[[macro]]
name = "RM_IHPSG13_1P_64x64_c2_bm_bist"

[[macro]]
name = "RM_IHPSG13_2P_512x32_c2_bm_bist"

[[macro]]
name = "RM_IHPSG13_2P_512x16_c2_bm_bist"

[[inserted]]
hold = { scan_en = 0, scan_mode = 0 }
ports = ["scan_in*", "scan_out*"]
stage = "layout"
reason = "scan chains are stitched by location after the first placement"
