{
  "top": "tdi_slice",
  "files": [
    "rtl/clock_gate.v",
    "rtl/sram_64x256.v",
    "rtl/tdi_slice.v"
  ],
  "inc": [
    "rtl"
  ],
  "clocks": [
    {
      "port": "clk",
      "period_ns": 1.0,
      "target_ns": 1.0
    }
  ],
  "reset": {
    "port": "rst_n",
    "active": "low",
    "sync": true
  },
  "bench": {
    "top": "tdi_feeder_tb",
    "files": [
      "rtl/sync_2ff.v",
      "rtl/reset_sync.v",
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
      "rtl/tdi_feeder.v",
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
    "instance": "dut.u_slice_0",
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
    "fakeram7_64x256"
  ],
  "platform": "asap7",
  "flow": {
    "config": "flow/tdi_slice/config.mk",
    "sdc": [
      "constraints/tdi_slice.func.sdc"
    ]
  },
  "goal": {
    "figure": "logic_cells",
    "claimed": null
  },
  "lineage": {
    "kind": "own",
    "documents": []
  }
}
