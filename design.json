{
  "top": "haro_fcm",
  "files": [
    "rtl/fcm_sync.sv",
    "rtl/fcm_reset_sync.sv",
    "rtl/fcm_clock_gate.sv",
    "rtl/sram_sp_512x64.sv",
    "rtl/sram_sp_64x64.sv",
    "rtl/sram_2p_512x32.sv",
    "rtl/sram_2p_512x16.sv",
    "rtl/fcm_vec_in.sv",
    "rtl/fcm_seq.sv",
    "rtl/fcm_match.sv",
    "rtl/fcm_pin_slice.sv",
    "rtl/fcm_fail_align.sv",
    "rtl/fcm_compact.sv",
    "rtl/fcm_frec_out.sv",
    "rtl/fcm_bitmap.sv",
    "rtl/fcm_regs.sv",
    "rtl/fcm_cfg_port.sv",
    "rtl/haro_fcm.sv"
  ],
  "inc": [],
  "clocks": [
    {"port": "clk_vec", "period_ns": 8.70, "target_ns": 8.70},
    {"port": "clk_cfg", "period_ns": 20.0, "target_ns": 20.0}
  ],
  "reset": {"port": "rst_vec_n", "active": "low", "sync": false},
  "more_resets": [{"port": "rst_cfg_n", "active": "low", "sync": false}],
  "bench": {
    "top": "haro_fcm_tb",
    "files": ["tb/fcm_model.sv", "tb/haro_fcm_tb.sv"],
    "inc": [],
    "data": [],
    "seconds": 40,
    "plusargs": ["+test=workload", "+test=vec_reset,cfg_reset,registers", "+test=match_latency,loop_entry,nested", "+test=bitmap,pin_delay,records", "+test=random +seed=1", "+test=random +seed=2", "+test=match_vector", "+test=record_full", "+test=bitmap_busy", "+test=fold", "+test=replay_addr", "+test=replay_ends,issue_gap"]
  },
  "spec": "doc/interface.rst",
  "model": "tb/fcm_model.sv",
  "macros": [
    "RM_IHPSG13_1P_512x64_c2_bm_bist",
    "RM_IHPSG13_1P_64x64_c2_bm_bist",
    "RM_IHPSG13_2P_512x32_c2_bm_bist",
    "RM_IHPSG13_2P_512x16_c2_bm_bist"
  ],
  "platform": "ihp-sg13g2",
  "flow": {"config": "flow/settings.tcl", "sdc": ["constraints/haro_fcm_func.sdc"]},
  "goal": {"figure": null, "claimed": null},
  "lineage": {"kind": "own", "documents": []}
}
