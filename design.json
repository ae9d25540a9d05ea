{
  "top": "tdi_feeder",
  "files": [
    "rtl/sync_2ff.v",
    "rtl/reset_sync.v",
    "rtl/clock_gate.v",
    "rtl/sram_64x256.v",
    "rtl/regfile_32x46.v",
    "rtl/link_input.v",
    "rtl/row_fifo.v",
    "rtl/row_reader.v",
    "rtl/gearbox.v",
    "rtl/step_sequencer.v",
    "rtl/apb_slave.v",
    "rtl/apb_bridge.v",
    "rtl/core_registers.v",
    "rtl/corrector_lane.v",
    "rtl/dose_corrector.v",
    "rtl/tdi_slice.v",
    "rtl/tdi_feeder.v"
  ],
  "inc": [
    "rtl"
  ],
  "clocks": [
    {
      "port": "clk",
      "period_ns": 1.0,
      "target_ns": 1.0
    },
    {
      "port": "link_clk",
      "period_ns": 1.333,
      "target_ns": 1.333
    },
    {
      "port": "pclk",
      "period_ns": 10,
      "target_ns": 10
    }
  ],
  "reset": {
    "port": "rst_n",
    "active": "low",
    "sync": false
  },
  "more_resets": [
    {
      "port": "link_rst_n",
      "active": "low",
      "sync": false
    },
    {
      "port": "presetn",
      "active": "low",
      "sync": false
    }
  ],
  "bench": {
    "top": "tdi_feeder_tb",
    "files": [
      "model/tdi_model_pkg.sv",
      "tb/tdi_feeder_pins.sv",
      "tb/tdi_bench_pkg.sv",
      "tb/tdi_feeder_tb.sv"
    ],
    "inc": [
      "rtl"
    ],
    "data": [],
    "seconds": 40,
    "plusargs": [
      "+test=workload",
      "+test=spacing",
      "+test=stripes",
      "+test=underrun",
      "+test=access",
      "+test=core_reset",
      "+test=link_reset",
      "+test=apb_reset",
      "+test=resets +seed=1",
      "+test=resets +seed=2"
    ]
  },
  "spec": "doc/specification.rst",
  "model": "model/tdi_model_pkg.sv",
  "macros": [
    "fakeregfile_32x46",
    "fakeram7_64x256",
    "tdi_slice",
    "dose_corrector"
  ],
  "platform": "asap7",
  "flow": {
    "config": "flow/tdi_feeder/config.mk",
    "sdc": [
      "constraints/tdi_feeder.func.sdc"
    ]
  },
  "goal": {
    "figure": "bench_cycles_per_row",
    "claimed": null
  },
  "lineage": {
    "kind": "own",
    "documents": []
  }
}
