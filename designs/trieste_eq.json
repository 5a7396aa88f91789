{
  "top": "trieste_eq",
  "files": [
    "rtl/eq_pkg.sv",
    "rtl/eq_clock_gate.sv",
    "rtl/eq_sync.sv",
    "rtl/eq_tile_compress.sv",
    "rtl/eq_tile_error.sv",
    "rtl/eq_tile_sum.sv",
    "rtl/eq_tile_tap.sv",
    "rtl/eq_tile.sv",
    "rtl/eq_ahb_slave.sv",
    "rtl/eq_capture.sv",
    "rtl/eq_capture_mem.sv",
    "rtl/eq_coef_mem.sv",
    "rtl/eq_crossing.sv",
    "rtl/eq_feeder.sv",
    "rtl/eq_input.sv",
    "rtl/eq_output.sv",
    "rtl/eq_regs.sv",
    "rtl/eq_reset_sync.sv",
    "rtl/eq_sequencer.sv",
    "rtl/trieste_eq.sv"
  ],
  "inc": [],
  "clocks": [
    {
      "port": "clk",
      "period_ns": 1.0,
      "target_ns": 1.0
    },
    {
      "port": "hclk",
      "period_ns": 2.5,
      "target_ns": 2.5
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
      "sync": true
    }
  ],
  "bench": {
    "top": "trieste_eq_tb",
    "files": [
      "tb/trieste_eq_tb.sv"
    ],
    "inc": [],
    "data": [
      "tests/cases"
    ],
    "seconds": 60,
    "plusargs": [
      "+test=case +case=qpsk_startup +seed=1",
      "+test=case +case=qam16_mma +seed=2",
      "+test=case +case=commands +seed=3",
      "+test=case +case=capture +seed=4",
      "+test=case +case=wrap +case2=neg32 +seed=5",
      "+test=workload +case=workload +seed=6",
      "+test=reset_compute +seed=7",
      "+test=reset_fabric +case=qpsk_startup +seed=8",
      "+test=reset_min +seed=9",
      "+test=reset_sweep +reset=compute +seed=10",
      "+test=reset_sweep +reset=fabric +seed=11",
      "+test=reset_sweep +reset=both +seed=12"
    ],
    "timescale": "1ns/1ps"
  },
  "spec": "doc/interface.rst",
  "model": "model/trieste_eq_model.py",
  "macros": [
    "fakeram_256x64",
    "fakeram7_128x64",
    "eq_tile"
  ],
  "platform": "asap7",
  "flow": {
    "config": "flow/trieste_eq/config.mk",
    "sdc": [
      "constraints/trieste_eq.sdc"
    ]
  },
  "goal": {
    "figure": "bench_symbols_per_kcycle",
    "claimed": null
  },
  "lineage": {
    "kind": "own",
    "documents": []
  }
}