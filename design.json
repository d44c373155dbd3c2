{
  "top": "nopal_fde",
  "files": [
    "rtl/nopal_pkg.sv",
    "rtl/nopal_regs_pkg.sv",
    "rtl/nopal_clamp.sv",
    "rtl/nopal_clock_gate.sv",
    "rtl/nopal_cmul.sv",
    "rtl/nopal_det.sv",
    "rtl/nopal_det_acs.sv",
    "rtl/nopal_det_branch.sv",
    "rtl/nopal_det_drain.sv",
    "rtl/nopal_det_front.sv",
    "rtl/nopal_det_llr.sv",
    "rtl/nopal_det_soft.sv",
    "rtl/nopal_eq.sv",
    "rtl/nopal_est.sv",
    "rtl/nopal_est_recip.sv",
    "rtl/nopal_fde.sv",
    "rtl/nopal_fft.sv",
    "rtl/nopal_fft_butterfly.sv",
    "rtl/nopal_fft_delay.sv",
    "rtl/nopal_fft_track.sv",
    "rtl/nopal_fft_twiddle.sv",
    "rtl/nopal_ic.sv",
    "rtl/nopal_in.sv",
    "rtl/nopal_in_slice.sv",
    "rtl/nopal_iso.sv",
    "rtl/nopal_it.sv",
    "rtl/nopal_out.sv",
    "rtl/nopal_out_slice.sv",
    "rtl/nopal_pulse_table.sv",
    "rtl/nopal_regs.sv",
    "rtl/nopal_regs_clk.sv",
    "rtl/nopal_reset_sync.sv",
    "rtl/nopal_seq.sv",
    "rtl/nopal_seq_power.sv",
    "rtl/nopal_sram_1p_256x16.sv",
    "rtl/nopal_sram_1p_256x32.sv",
    "rtl/nopal_sram_1p_256x48.sv",
    "rtl/nopal_sram_1p_256x64.sv",
    "rtl/nopal_sram_2p_256x32.sv",
    "rtl/nopal_sync.sv"
  ],
  "inc": [],
  "clocks": [
    {
      "port": "clk",
      "period_ns": 6.667,
      "target_ns": 6.667
    },
    {
      "port": "hclk",
      "period_ns": 15.0,
      "target_ns": 15.0
    }
  ],
  "reset": {
    "port": "rst_n",
    "active": "low",
    "sync": false
  },
  "more_resets": [
    {
      "port": "hresetn",
      "active": "low",
      "sync": false
    }
  ],
  "bench": {
    "top": "nopal_fde_tb",
    "files": [
      "tb/nopal_axis_source.sv",
      "tb/nopal_axis_sink.sv",
      "tb/nopal_scoreboard.sv",
      "tb/nopal_ahb_master.sv",
      "tb/nopal_power_model.sv",
      "tb/nopal_fde_tb.sv"
    ],
    "inc": [],
    "data": [
      "tests/cases"
    ],
    "timescale": "1ns/1ps",
    "plusargs": [
      "+test=workload",
      "+test=sbs",
      "+test=power",
      "+test=power +seed=2",
      "+test=reset_clk",
      "+test=reset_hclk",
      "+test=stalls",
      "+test=long_stall",
      "+test=ack_fall",
      "+test=one_block",
      "+test=framing",
      "+test=registers"
    ]
  },
  "spec": "doc/specification.rst",
  "model": "model/nopal_model/block.py",
  "macros": [
    "RM_IHPSG13_1P_256x16_c2_bm_bist",
    "RM_IHPSG13_1P_256x32_c2_bm_bist",
    "RM_IHPSG13_1P_256x48_c2_bm_bist",
    "RM_IHPSG13_1P_256x64_c2_bm_bist",
    "RM_IHPSG13_2P_256x32_c2_bm_bist"
  ],
  "platform": "ihp-sg13g2",
  "flow": {
    "config": null,
    "sdc": [
      "constraints/nopal_fde_func.sdc"
    ]
  },
  "goal": null,
  "lineage": {
    "kind": "own",
    "documents": []
  }
}
