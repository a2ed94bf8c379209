# Release 1.6: release 1.5's grade with two faults of its RTL mended, built
# again from synthesis on release 1.5's outline and pins
# signoff/haro_fcm.toml leads: modes, macros, inserted scan, port budgets,
# crossings and allowances are copied from it unchanged, and a change there
# is made here too.
include = "signoff/haro_fcm_133.limits.toml"
design = "fix/design.json"
patience = 3

# A trial layout of the grade under another build folder is signed off
# with -D flow_root=FOLDER.
[vars]
flow_root = "build/fix"

[files]
synth = "$flow_root/synth/haro_fcm.v"
def = "$flow_root/final/haro_fcm.def"
gds = "$flow_root/final/haro_fcm.gds"

# Kept from release 1.5
# The layout is new, so only what the chip top sees of it is held: the
# outline, the pins in their places and order, and the power grid's layers
# above signal routing.
[frozen]
start = "build/grade/final/haro_fcm.def"
keep = ["ports", "pins", "pin_order", "outline"]
layers = ["TopVia1", "TopMetal1", "TopVia2", "TopMetal2"]
reason = "release 1.6 drops into the chip top in place of releases 1.4 and 1.5"

# Power on the workload at 7.50 ns: release 1.4's 27.8 mW at the same energy
# a cycle would be 32.2 mW, and the goal leaves 0.8 mW for the repair that
# the shorter period asks
[[goal]]
figure = "power_mw"
max = 33.0

[[mode]]
name = "func"
sdc = ["constraints/haro_fcm_133_func.sdc"]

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
to = ["u_rst_vec.meta", "u_rst_vec.release_n"]
reason = "asserted asynchronously and released through the clk_vec reset synchronizer, the only flops that the port reaches"

[[crossing]]
scheme = "reset"
from = ["rst_cfg_n"]
to = ["u_rst_cfg.meta", "u_rst_cfg.release_n"]
reason = "asserted asynchronously and released through the clk_cfg reset synchronizer"

[[crossing]]
scheme = "synchroniser"
from = ["u_cfg_port.cross_req", "u_cfg_port.cross_ack", "u_cfg_port.cross_restart", "u_cfg_port.cross_restart_ack"]
reason = "request and acknowledge levels of the four-phase register handshake, and of the restart handshake after a vector reset, each through a two-flop synchronizer"

[[crossing]]
scheme = "qualified"
from = ["u_cfg_port.hold_we", "u_cfg_port.hold_addr", "u_cfg_port.hold_wdata"]
reason = "held from the request until the acknowledge returns, and copied on the vector side only after the synchronized request"

[[crossing]]
scheme = "qualified"
from = ["u_cfg_port.cross_rdata"]
reason = "held without reset on the vector side, written one clk_vec cycle before the acknowledge rises and not again until the agent has lowered its request or answered a restart, and copied by the agent only once the acknowledge has been synchronized back"

# Ports that the function leaves constant or unread
[[allow]]
what = "constant_output"
names = ["frec_data[56]", "frec_data[57]", "frec_data[58]", "frec_data[59]", "frec_data[60]", "frec_data[61]", "frec_data[62]", "frec_data[63]"]
reason = "bits 63:56 of a fail record are 0 (Haro-FCM interface, Fail logging)"

[[allow]]
what = "unread_input"
names = ["cfg_wdata[16]", "cfg_wdata[17]", "cfg_wdata[18]", "cfg_wdata[19]", "cfg_wdata[20]", "cfg_wdata[21]", "cfg_wdata[22]", "cfg_wdata[23]", "cfg_wdata[24]", "cfg_wdata[25]", "cfg_wdata[26]", "cfg_wdata[27]", "cfg_wdata[28]", "cfg_wdata[29]", "cfg_wdata[30]", "cfg_wdata[31]"]
reason = "no register has bits above 15, so writes ignore the upper half of the data (Haro-FCM interface, Registers)"

# Arms that a clock gate no longer clocks
# Every gate below takes scan_en as its test enable, which is 0 outside scan
# shift ([[inserted]] above). Where an enable has a reset term, the reset is
# rst_vec_sync_n from u_rst_vec, which is released at a clk_vec edge, so the
# enable latched for an edge outside reset is the functional term alone.
[[coverage.exclude]]
module = "fcm_compact"
text = ["if (rec_wr_en) begin"]
reason = "lines 191 and 203: rec_wr_addr and count_low are clocked by u_write_gate (enable rec_wr_en || !rst_n) and count_high by u_count_high_gate (enable (rec_wr_en && count_low_full) || !rst_n), so out of reset their clocks tick only with rec_wr_en high and neither else arm can be taken"

[[coverage.exclude]]
module = "fcm_compact"
text = ["if (count_low_full) begin"]
reason = "count_high is clocked by u_count_high_gate, enable (rec_wr_en && count_low_full) || !rst_n, so out of reset it ticks only with count_low_full high"

[[coverage.exclude]]
module = "fcm_compact"
text = ["if (rec_drop) begin"]
reason = "lines 231 and 242: drops_low is clocked by u_drop_gate (enable rec_drop || !rst_n) and drops_high by u_drops_high_gate (enable (rec_drop && drops_low_full) || !rst_n), so out of reset both tick only with rec_drop high. The text also takes the if arm of line 242, which the record_drops test reaches"

[[coverage.exclude]]
module = "fcm_compact"
text = ["if (drops_low_full) begin"]
reason = "drops_high is clocked by u_drops_high_gate, enable (rec_drop && drops_low_full) || !rst_n, so out of reset it ticks only with drops_low_full high. The text also takes the if arm, which the record_drops test reaches at the 65,536th drop"

[[coverage.exclude]]
module = "fcm_frec_out"
text = ["end else if (!rec_write && rd_en) begin"]
reason = "unread is clocked by u_unread_gate, enable (rec_write != rd_en) || !rst_n, so out of reset it ticks only when rec_write and rd_en differ, and then one of the two conditions holds"

[[coverage.exclude]]
module = "fcm_frec_out"
text = ["if (rd_en) begin"]
reason = "rd_addr is clocked by u_read_gate, enable rd_en || !rst_n, so out of reset it ticks only with rd_en high"

[[coverage.exclude]]
module = "fcm_frec_out"
text = ["end else if (!rec_write && transfer) begin"]
reason = "record_level is clocked by u_level_gate, enable (rec_write != transfer) || !rst_n, so out of reset it ticks only when rec_write and transfer differ, and then one of the two conditions holds"

[[coverage.exclude]]
module = "fcm_pin_slice"
text = ["if (out_valid) begin"]
reason = "slot_lo and slot_hi are clocked by u_line_gate, enable out_valid, so they tick only with out_valid high"

[[coverage.exclude]]
module = "fcm_vec_in"
text = ["if (transfer) begin"]
reason = "input_entry is clocked by u_input_gate, enable transfer (vec_valid & vec_ready), so it ticks only in a cycle with a transfer"

[[coverage.exclude]]
module = "fcm_bitmap"
text = ["end else if (clear_start) begin"]
reason = "clear_state is clocked by u_clear_gate, enable clear_start || clear_state != CLEAR_OFF || !rst_n, which in CLEAR_OFF out of reset is clear_start alone, so the CLEAR_OFF arm with neither sweep_start nor clear_start is never taken"

[[coverage.exclude]]
module = "fcm_cfg_port"
text = ["if (agent_start) begin"]
reason = "line 135: hold_we, hold_addr and hold_wdata are clocked by u_hold_gate, enable agent_start, so they tick only with agent_start high. The text also takes line 85 of the agent state machine, whose arms are both reached"

[[coverage.exclude]]
module = "fcm_cfg_port"
text = ["if (agent_state == AGENT_REQ && ack_synced) begin"]
reason = "cfg_rdata is clocked by u_rdata_gate, whose enable is agent_state == AGENT_REQ && ack_synced, the if condition itself"

[[coverage.exclude]]
module = "fcm_cfg_port"
text = ["if (vec_state == VEC_IDLE && req_synced) begin"]
reason = "reg_we, reg_addr and reg_wdata are clocked by u_request_gate, enable (vec_state == VEC_IDLE && req_synced) || !rst_vec_n, so out of reset they tick only when the if condition holds"

[[coverage.exclude]]
module = "fcm_cfg_port"
text = ["if (vec_state == VEC_BUSY && reg_done) begin"]
reason = "cross_rdata has no reset and is clocked by u_answer_gate, whose enable is vec_state == VEC_BUSY && reg_done, the if condition itself"

[[coverage.exclude]]
module = "fcm_cfg_port"
text = ["end else if (agent_state != AGENT_REQ || !ack_synced) begin"]
reason = "line 116, else arm: u_ack_sync and u_restart_sync are equal two-flop synchronizers on clk_cfg without reset, so ack_synced and restart_synced are both 1 at an edge only if cross_ack and cross_restart were both 1 at the edge two before. cross_ack is 1 only in VEC_DONE, cross_restart only in VEC_START, and every vector reset clears both, so no input reaches the arm. The short pulses of vec_reset_phases come closest, with the restart seen at the edge after the agent takes an acknowledge from before the reset"

# Queued replay
[[coverage.exclude]]
module = "fcm_seq"
text = ["end else if (chosen.queued) begin"]
reason = "lines 522 and 550: a queued write waits only while its macro is read, and a fetch reads one index a cycle, so the index streamed last can be chosen again from the queue only after a jump away from it and straight back, or an early MATCH exit to it while its loop is still open. The first needs that vector to end one loop and start another of two or more vectors, and the second a MATCH loop still open after the fetch that streamed the vector behind its end, which closes it. Loops nest and a MATCH body holds only NEXT (Haro-FCM interface, Sequencing field), so no legal pattern reaches these arms. A crossing pattern does: a three-vector loop at indices 5 to 7 whose last vector starts a LOOP of 1,023 vectors chooses index 7 from the queue"
