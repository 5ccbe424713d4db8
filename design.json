{
  "top": "pasubio_tf",
  "files": [
    "rtl/tf_pkg.sv",
    "rtl/tf_mul.sv",
    "rtl/tf_sync.sv",
    "rtl/tf_reset_sync.sv",
    "rtl/tf_clock_gate.sv",
    "rtl/tf_sram_256x32.sv",
    "rtl/tf_sram_256x64.sv",
    "rtl/tf_sram_64x256.sv",
    "rtl/tf_ingress.sv",
    "rtl/tf_preest.sv",
    "rtl/tf_transform.sv",
    "rtl/tf_fit_column.sv",
    "rtl/tf_fit_array.sv",
    "rtl/tf_time_lane.sv",
    "rtl/tf_time_fit.sv",
    "rtl/tf_selector.sv",
    "rtl/tf_ahb_slave.sv",
    "rtl/tf_bridge.sv",
    "rtl/tf_regs.sv",
    "rtl/pasubio_tf.sv"
  ],
  "inc": [],
  "clocks": [
    {
      "port": "clk",
      "period_ns": 0.943,
      "target_ns": 0.943
    },
    {
      "port": "hclk",
      "period_ns": 4.0,
      "target_ns": 4.0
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
    "top": "pasubio_tf_tb",
    "files": [
      "tb/tf_tb_pkg.sv",
      "tb/tf_tb_ahb.sv",
      "tb/pasubio_tf_tb.sv"
    ],
    "inc": [],
    "data": [
      "tests/cases"
    ],
    "seconds": 40,
    "timescale": "1ns/1ps",
    "plusargs": [
      "+test=workload",
      "+test=spacing",
      "+test=fill",
      "+test=ties",
      "+test=cuts",
      "+test=reload",
      "+test=busy",
      "+test=counters",
      "+test=ahb",
      "+test=resets",
      "+test=reset_sweep",
      "+test=fabric_reset"
    ]
  },
  "spec": "doc/specification.rst",
  "model": "model/tf_model.py",
  "macros": [
    "fakeram7_256x32",
    "fakeram_256x64",
    "fakeram7_64x256"
  ],
  "platform": "asap7",
  "flow": {
    "config": "flow/config.mk",
    "sdc": [
      "constraints/func.sdc"
    ]
  },
  "goal": {
    "figure": "fits_per_us",
    "claimed": null
  },
  "lineage": {
    "kind": "own",
    "documents": [
      "A High-performance Track Fitter for Use in Ultra-fast Electronics"
    ]
  }
}
