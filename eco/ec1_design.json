{
  "top": "beetlehead_lsp",
  "files": [
    "build/ec1/rtl/lsp_clock_gate.sv",
    "build/ec1/rtl/lsp_clock_inverter.sv",
    "build/ec1/rtl/lsp_sync.sv",
    "build/ec1/rtl/lsp_reset_sync.sv",
    "build/ec1/rtl/lsp_sram_256x16.sv",
    "build/ec1/rtl/lsp_sram_256x48.sv",
    "build/ec1/rtl/lsp_sram_256x64.sv",
    "build/ec1/rtl/lsp_intake.sv",
    "build/ec1/rtl/lsp_demodulator.sv",
    "build/ec1/rtl/lsp_normalizer.sv",
    "build/ec1/rtl/lsp_spot_queue.sv",
    "build/ec1/rtl/lsp_calibrator.sv",
    "build/ec1/rtl/lsp_position.sv",
    "build/ec1/rtl/lsp_result_buffer.sv",
    "build/ec1/rtl/lsp_apb_bridge.sv",
    "build/ec1/rtl/lsp_registers.sv",
    "build/ec1/rtl/beetlehead_lsp.sv"
  ],
  "inc": [],
  "clocks": [
    {
      "port": "clk_core",
      "period_ns": 7.5,
      "target_ns": 7.5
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
      "build/ec1/tb/beetlehead_lsp_tb.sv"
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
    "config": "flow/settings.tcl",
    "sdc": [
      "constraints/func.sdc"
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