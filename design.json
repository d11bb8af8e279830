{
  "top": "clutter_engine",
  "files": [
    "rtl/clutter_pkg.sv",
    "rtl/sync_cell.sv",
    "rtl/reset_sync.sv",
    "rtl/clock_gate.sv",
    "rtl/gated_register.sv",
    "rtl/sram_256x128.sv",
    "rtl/bus_bridge.sv",
    "rtl/regs.sv",
    "rtl/ego_rx.sv",
    "rtl/sequencer.sv",
    "rtl/patch_fetch.sv",
    "rtl/lane.sv",
    "rtl/request_combine.sv",
    "rtl/merge.sv",
    "rtl/bank.sv",
    "rtl/map_tx.sv",
    "rtl/clutter_engine.sv"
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
    "top": "clutter_engine_tb",
    "files": [
      "tb/clutter_tb_pkg.sv",
      "tb/ahb_master.sv",
      "tb/clutter_engine_tb.sv"
    ],
    "inc": [],
    "data": [
      "tests/cases"
    ],
    "seconds": 40,
    "timescale": "1ns/1ps",
    "plusargs": [
      "+test=workload",
      "+test=random +seed=1",
      "+test=stress",
      "+test=hot",
      "+test=backpressure",
      "+test=bus",
      "+test=resets"
    ]
  },
  "spec": "doc/specification.rst",
  "model": "model/clutter_model.py",
  "macros": [
    "fakeram_256x128"
  ],
  "platform": "asap7",
  "flow": {
    "config": null,
    "sdc": [
      "constraints/func.sdc"
    ]
  },
  "goal": {
    "figure": "bench_chirp_cycles",
    "claimed": null
  },
  "lineage": {
    "kind": "own",
    "documents": []
  }
}
