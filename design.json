{
  "top": "bbe_top",
  "files": [
    "rtl/bbe_accumulator.sv",
    "rtl/bbe_apb_regs.sv",
    "rtl/bbe_assign.sv",
    "rtl/bbe_candidate_buffer.sv",
    "rtl/bbe_clock_gate.sv",
    "rtl/bbe_config_sync.sv",
    "rtl/bbe_desc_queue.sv",
    "rtl/bbe_engine.sv",
    "rtl/bbe_engine_sequencer.sv",
    "rtl/bbe_lane.sv",
    "rtl/bbe_line_bay.sv",
    "rtl/bbe_majority.sv",
    "rtl/bbe_output_buffer.sv",
    "rtl/bbe_pass_control.sv",
    "rtl/bbe_reset_sync.sv",
    "rtl/bbe_result.sv",
    "rtl/bbe_selector.sv",
    "rtl/bbe_sram_256x48.sv",
    "rtl/bbe_sram_256x64.sv",
    "rtl/bbe_sram_64x64.sv",
    "rtl/bbe_sync.sv",
    "rtl/bbe_window_loader.sv",
    "rtl/bbe_top.sv"
  ],
  "inc": [],
  "clocks": [
    {
      "port": "clk",
      "period_ns": 7.407,
      "target_ns": 7.407
    },
    {
      "port": "pclk",
      "period_ns": 20.0,
      "target_ns": 20.0
    }
  ],
  "reset": {
    "port": "rst_n",
    "active": "low",
    "sync": false
  },
  "more_resets": [
    {
      "port": "presetn",
      "active": "low",
      "sync": false
    }
  ],
  "bench": {
    "top": "bbe_tb",
    "files": [
      "tb/bbe_tb.sv"
    ],
    "inc": [],
    "data": [
      "tests/cases"
    ],
    "seconds": 40,
    "plusargs": [
      "+test=workload",
      "+test=random +seed=1",
      "+test=random +seed=2",
      "+test=apb",
      "+test=resets",
      "+test=malformed",
      "+test=edges",
      "+test=onesided",
      "+test=defmask",
      "+test=patterns"
    ]
  },
  "spec": "doc/interface.rst",
  "model": "model/bbe_model.py",
  "macros": [
    "RM_IHPSG13_1P_256x64_c2_bm_bist",
    "RM_IHPSG13_1P_64x64_c2_bm_bist",
    "RM_IHPSG13_1P_256x48_c2_bm_bist"
  ],
  "platform": "ihp-sg13g2",
  "flow": null,
  "goal": {
    "figure": "bench_cycles_per_block",
    "claimed": null
  },
  "lineage": {
    "kind": "own",
    "documents": []
  }
}
