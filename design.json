{
  "top": "ruse_ish",
  "files": [
    "rtl/ruse_ish.v",
    "rtl/ruse_ish_admission.v",
    "rtl/ruse_ish_admission_step.v",
    "rtl/ruse_ish_bridge_core.v",
    "rtl/ruse_ish_clock_gate.v",
    "rtl/ruse_ish_crossbar.v",
    "rtl/ruse_ish_crossbar_slice.v",
    "rtl/ruse_ish_extra_match.v",
    "rtl/ruse_ish_header_fifo.v",
    "rtl/ruse_ish_inserter.v",
    "rtl/ruse_ish_lookup.v",
    "rtl/ruse_ish_output_stage.v",
    "rtl/ruse_ish_packet_fifo.v",
    "rtl/ruse_ish_reset_sync.v",
    "rtl/ruse_ish_sram_256x32.v",
    "rtl/ruse_ish_sram_256x64.v",
    "rtl/ruse_ish_sync_bit.v",
    "rtl/ruse_ish_table_port.v"
  ],
  "inc": [],
  "clocks": [
    {
      "port": "core_clk",
      "period_ns": 0.943,
      "target_ns": 0.943
    },
    {
      "port": "fab_clk",
      "period_ns": 2.5,
      "target_ns": 2.5
    }
  ],
  "reset": {
    "port": "core_rst_n",
    "active": "low",
    "sync": false
  },
  "more_resets": [
    {
      "port": "fab_rst_n",
      "active": "low",
      "sync": true
    }
  ],
  "bench": {
    "top": "ruse_ish_tb",
    "files": [
      "model/ruse_ish_model_pkg.sv",
      "tb/ruse_ish_tb.sv"
    ],
    "inc": [],
    "data": [],
    "seconds": 40,
    "timescale": "1ns/1ps",
    "plusargs": [
      "+test=workload",
      "+test=lag2",
      "+test=latency",
      "+test=idle_burst",
      "+test=tables",
      "+test=crossbar",
      "+test=backpressure",
      "+test=core_reset",
      "+test=fab_reset",
      "+test=random +seed=1",
      "+test=random +seed=2",
      "+test=random +seed=3"
    ]
  },
  "spec": "doc/interface.rst",
  "model": "model/ruse_ish_model_pkg.sv",
  "macros": [
    "fakeram_256x64",
    "fakeram7_256x32"
  ],
  "platform": "asap7",
  "flow": {
    "config": "flow/config.mk",
    "sdc": [
      "flow/ruse_ish_func.sdc"
    ]
  },
  "goal": {
    "figure": null,
    "claimed": null
  },
  "lineage": {
    "kind": "own",
    "documents": []
  }
}
