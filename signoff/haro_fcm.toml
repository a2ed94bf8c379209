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

# Ports that the specification gives no budget. Scan is timed in both modes,
# and shift keeps the functional budgets against its 40 ns clocks.
[[timing.port]]
name = "scan_*"
modes = ["func"]
input_ns = [0.0, 2.0]
output_ns = [0.0, 2.0]
driver = "sg13g2_buf_4"
load_ff = 20

[[timing.port]]
name = "clk_*"
modes = ["func", "shift"]
driver = "sg13g2_buf_4"
load_ff = 20

[[timing.port]]
name = "rst_*"
modes = ["func", "shift"]
driver = "sg13g2_buf_4"
load_ff = 20

[[timing.port]]
name = "pch_*"
modes = ["shift"]
input_ns = [0.0, 3.1]
output_ns = [0.0, 3.1]
driver = "sg13g2_buf_4"
load_ff = 10

[[timing.port]]
name = "vec_*"
modes = ["shift"]
input_ns = [0.0, 3.9]
output_ns = [0.0, 3.9]
driver = "sg13g2_buf_4"
load_ff = 20

[[timing.port]]
name = "frec_*"
modes = ["shift"]
input_ns = [0.0, 4.3]
output_ns = [0.0, 4.3]
driver = "sg13g2_buf_4"
load_ff = 20

[[timing.port]]
name = "cfg_*"
modes = ["shift"]
input_ns = [0.0, 10.0]
output_ns = [0.0, 10.0]
driver = "sg13g2_buf_4"
load_ff = 20

[[timing.port]]
name = "scan_*"
modes = ["shift"]
input_ns = [0.0, 10.0]
output_ns = [0.0, 10.0]
driver = "sg13g2_buf_4"
load_ff = 20
