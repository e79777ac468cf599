{
  "top": "obelisk_ofm",
  "files": [
    "rtl/ofm_sync.sv",
    "rtl/ofm_clock_gate.sv",
    "rtl/ofm_sram_512x64.sv",
    "rtl/ofm_sram_256x64.sv",
    "rtl/ofm_clock_reset.sv",
    "rtl/ofm_video_fifo.sv",
    "rtl/ofm_line_writer.sv",
    "rtl/ofm_block_scheduler.sv",
    "rtl/ofm_window_fetch.sv",
    "rtl/ofm_template.sv",
    "rtl/ofm_sad_lane.sv",
    "rtl/ofm_best_merge.sv",
    "rtl/ofm_flow_predictor.sv",
    "rtl/ofm_vote.sv",
    "rtl/ofm_outlier_log.sv",
    "rtl/ofm_axi_regs.sv",
    "rtl/obelisk_ofm.sv"
  ],
  "inc": [],
  "clocks": [
    {
      "port": "clk_core",
      "period_ns": 8.5106,
      "target_ns": 8.5106
    },
    {
      "port": "clk_video",
      "period_ns": 13.468,
      "target_ns": 13.468
    }
  ],
  "reset": {
    "port": "rst_core_n",
    "active": "low",
    "sync": false
  },
  "more_resets": [
    {
      "port": "rst_video_n",
      "active": "low",
      "sync": false
    }
  ],
  "bench": {
    "top": "ofm_tb",
    "files": [
      "tb/ofm_tb_pkg.sv",
      "tb/ofm_tb_stream.sv",
      "tb/ofm_tb_axi.sv",
      "tb/ofm_tb.sv"
    ],
    "inc": [],
    "data": [
      "tests/cases"
    ],
    "seconds": 50,
    "plusargs": [
      "+test=workload",
      "+test=back_to_back",
      "+test=misaligned",
      "+test=reset_core",
      "+test=reset_video",
      "+test=reset_both",
      "+test=streams",
      "+test=axi",
      "+test=samples",
      "+test=classes",
      "+test=stale_limit"
    ]
  },
  "spec": "doc/spec.rst",
  "model": "model/ofm_model.py",
  "macros": [
    "RM_IHPSG13_1P_512x64_c2_bm_bist",
    "RM_IHPSG13_1P_256x64_c2_bm_bist"
  ],
  "platform": "ihp-sg13g2",
  "flow": {
    "config": "flow/config.mk",
    "sdc": [
      "constraints/func.sdc"
    ]
  },
  "goal": {
    "figure": "bench_block_cycles",
    "claimed": null
  },
  "lineage": {
    "kind": "own",
    "documents": []
  }
}
