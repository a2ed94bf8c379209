{
  "top": "haro_fcm",
  "files": [
    "build/fix/src/rtl/fcm_sync.sv",
    "build/fix/src/rtl/fcm_reset_sync.sv",
    "build/fix/src/rtl/fcm_clock_gate.sv",
    "build/fix/src/rtl/sram_sp_512x64.sv",
    "build/fix/src/rtl/sram_sp_64x64.sv",
    "build/fix/src/rtl/sram_2p_512x32.sv",
    "build/fix/src/rtl/sram_2p_512x16.sv",
    "build/fix/src/rtl/fcm_vec_in.sv",
    "build/fix/src/rtl/fcm_seq.sv",
    "build/fix/src/rtl/fcm_match.sv",
    "build/fix/src/rtl/fcm_pin_slice.sv",
    "build/fix/src/rtl/fcm_fail_align.sv",
    "build/fix/src/rtl/fcm_compact.sv",
    "build/fix/src/rtl/fcm_frec_out.sv",
    "build/fix/src/rtl/fcm_bitmap.sv",
    "build/fix/src/rtl/fcm_regs.sv",
    "build/fix/src/rtl/fcm_cfg_port.sv",
    "build/fix/src/rtl/haro_fcm.sv"
  ],
  "inc": [],
  "clocks": [
    {
      "port": "clk_vec",
      "period_ns": 7.5,
      "target_ns": 7.5
    },
    {
      "port": "clk_cfg",
      "period_ns": 20.0,
      "target_ns": 20.0
    }
  ],
  "reset": {
    "port": "rst_vec_n",
    "active": "low",
    "sync": false
  },
  "more_resets": [
    {
      "port": "rst_cfg_n",
      "active": "low",
      "sync": false
    }
  ],
  "bench": {
    "top": "haro_fcm_tb",
    "files": [
      "build/fix/src/tb/fcm_model.sv",
      "build/fix/src/tb/haro_fcm_tb.sv"
    ],
    "inc": [],
    "data": [],
    "seconds": 40,
    "plusargs": [
      "+test=workload",
      "+test=vec_reset,cfg_reset,registers",
      "+test=match_latency,loop_entry,nested,clear_at_idle,delays_at_idle,match_at_pass_end",
      "+test=bitmap,pin_delay,records",
      "+test=random +seed=1",
      "+test=random +seed=2",
      "+test=match_vector,vec_reset_phases",
      "+test=record_full",
      "+test=bitmap_busy",
      "+test=fold,record_drops",
      "+test=replay_addr,stack_spill,issue_gap_empty,end_gap_clear,issue_gap_overflow",
      "+test=replay_ends,issue_gap,pattern_end,pattern_end_reset,pattern_end_limits,pattern_end_gaps,pattern_end_late"
    ]
  },
  "spec": "doc/interface.rst",
  "model": "build/fix/src/tb/fcm_model.sv",
  "macros": [
    "RM_IHPSG13_1P_512x64_c2_bm_bist",
    "RM_IHPSG13_1P_64x64_c2_bm_bist",
    "RM_IHPSG13_2P_512x32_c2_bm_bist",
    "RM_IHPSG13_2P_512x16_c2_bm_bist"
  ],
  "platform": "ihp-sg13g2",
  "flow": {
    "config": "flow/settings.tcl",
    "sdc": [
      "constraints/haro_fcm_func.sdc"
    ]
  },
  "goal": {
    "figure": null,
    "claimed": null
  },
  "lineage": {
    "kind": "own",
    "documents": []
  }
}
