{
  "top": "beetlehead_lsp",
  "files": [
    "build/s150/rtl/lsp_clock_gate.sv",
    "build/s150/rtl/lsp_clock_inverter.sv",
    "build/s150/rtl/lsp_sync.sv",
    "build/s150/rtl/lsp_reset_sync.sv",
    "build/s150/rtl/lsp_sram_256x16.sv",
    "build/s150/rtl/lsp_sram_256x48.sv",
    "build/s150/rtl/lsp_sram_256x64.sv",
    "build/s150/rtl/lsp_intake.sv",
    "build/s150/rtl/lsp_demodulator.sv",
    "build/s150/rtl/lsp_normalizer.sv",
    "build/s150/rtl/lsp_spot_queue.sv",
    "build/s150/rtl/lsp_calibrator.sv",
    "build/s150/rtl/lsp_position.sv",
    "build/s150/rtl/lsp_result_buffer.sv",
    "build/s150/rtl/lsp_apb_bridge.sv",
    "build/s150/rtl/lsp_registers.sv",
    "build/s150/rtl/beetlehead_lsp.sv"
  ],
  "inc": [],
  "clocks": [
    {
      "port": "clk_core",
      "period_ns": 6.667,
      "target_ns": 6.667
    },
    {
      "port": "pclk",
      "period_ns": 20,
      "target_ns": 20
    }
  ],
  "reset": {
    "port": "rst_core_n",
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
    "top": "beetlehead_lsp_tb",
    "files": [
      "build/s150/tb/beetlehead_lsp_tb.sv"
    ],
    "inc": [],
    "data": [
      "tests/cases"
    ],
    "seconds": 40,
    "plusargs": [
      "+test=workload",
      "+test=model_windows",
      "+test=windows +seed=1",
      "+test=backpressure +seed=2",
      "+test=tables +seed=3",
      "+test=order +seed=4",
      "+test=signal +seed=5",
      "+test=encoder +seed=6",
      "+test=adc_gaps +seed=7",
      "+test=reset_core +seed=8",
      "+test=reset_apb +seed=9",
      "+test=reset_both +seed=10"
    ]
  },
  "spec": "doc/specification.rst",
  "model": "model/lsp_model.py",
  "macros": [
    "RM_IHPSG13_1P_256x16_c2_bm_bist",
    "RM_IHPSG13_1P_256x48_c2_bm_bist",
    "RM_IHPSG13_1P_256x64_c2_bm_bist"
  ],
  "platform": "ihp-sg13g2",
  "flow": {
    "config": "speed150/settings.tcl",
    "sdc": [
      "speed150/func.sdc"
    ]
  },
  "goal": {
    "figure": "bench_cycles_per_16_results",
    "claimed": null
  },
  "lineage": {
    "kind": "own",
    "documents": []
  }
}
