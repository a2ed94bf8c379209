# Release 1.4, release 1.3's RTL and layout signed off with the extended
# testbench of "Haro-FCM specification, Verification"
# signoff/haro_fcm.toml leads: modes, macros, inserted scan, port budgets,
# crossings and allowances are copied from it unchanged, and a change there
# is made here too.
include = "signoff/haro_fcm.limits.toml"
design = "ver/design.json"
patience = 3

[files]
synth = "build/pwr/synth/haro_fcm.v"
def = "build/pwr/final/haro_fcm.def"
gds = "build/pwr/final/haro_fcm.gds"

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
# Scan mode takes each reset straight from its port, past its synchronizer
[[crossing]]
scheme = "other"
modes = ["shift"]
from = ["rst_vec_n", "rst_cfg_n"]
reason = "in scan mode the resets bypass their synchronizers, and the tester holds them steady while shifting"

[[crossing]]
scheme = "reset"
from = ["rst_vec_n"]
to = ["u_rst_vec.meta", "u_rst_vec.release_n", "u_cfg_port.u_rst_vec_copy.meta", "u_cfg_port.u_rst_vec_copy.release_n"]
reason = "asserted asynchronously and released through a reset synchronizer in each domain, the clk_cfg copy clearing the acknowledge path"

[[crossing]]
scheme = "reset"
from = ["rst_cfg_n"]
to = ["u_rst_cfg.meta", "u_rst_cfg.release_n"]
reason = "asserted asynchronously and released through the clk_cfg reset synchronizer"

[[crossing]]
scheme = "synchroniser"
from = ["u_cfg_port.cross_req", "u_cfg_port.cross_ack"]
reason = "request and acknowledge levels of the four-phase register handshake, each through a two-flop synchronizer"

[[crossing]]
scheme = "qualified"
from = ["u_cfg_port.hold_we", "u_cfg_port.hold_addr", "u_cfg_port.hold_wdata"]
reason = "held from the request until the acknowledge returns, and copied on the vector side only after the synchronized request"

[[crossing]]
scheme = "qualified"
from = ["u_cfg_port.cross_rdata"]
reason = "held on the vector side, and copied by the agent only once the acknowledge has been synchronized back"

# Ports that the function leaves constant or unread
[[allow]]
what = "constant_output"
names = ["frec_data[56]", "frec_data[57]", "frec_data[58]", "frec_data[59]", "frec_data[60]", "frec_data[61]", "frec_data[62]", "frec_data[63]"]
reason = "bits 63:56 of a fail record are 0 (Haro-FCM interface, Fail logging)"

[[allow]]
what = "unread_input"
names = ["cfg_wdata[16]", "cfg_wdata[17]", "cfg_wdata[18]", "cfg_wdata[19]", "cfg_wdata[20]", "cfg_wdata[21]", "cfg_wdata[22]", "cfg_wdata[23]", "cfg_wdata[24]", "cfg_wdata[25]", "cfg_wdata[26]", "cfg_wdata[27]", "cfg_wdata[28]", "cfg_wdata[29]", "cfg_wdata[30]", "cfg_wdata[31]"]
reason = "no register has bits above 15, so writes ignore the upper half of the data (Haro-FCM interface, Registers)"
