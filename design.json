{
  "top": "galena_ime",
  "files": [
    "rtl/galena_clock_gate.sv",
    "rtl/galena_sync.sv",
    "rtl/galena_reset_sync.sv",
    "rtl/galena_clear_flop.sv",
    "rtl/galena_ram_256x128.sv",
    "rtl/galena_ram_256x64.sv",
    "rtl/ime_csa_tree.sv",
    "rtl/ime_lane.sv",
    "rtl/ime_lanes.sv",
    "rtl/ime_prefix_adder.sv",
    "rtl/ime_precoder.sv",
    "rtl/ime_residual_fetch.sv",
    "rtl/ime_sequencer.sv",
    "rtl/ime_signal_averager.sv",
    "rtl/ime_writeback.sv",
    "rtl/ime_engine.sv",
    "rtl/ime_record_queue.sv",
    "rtl/ime_sinr_mac.sv",
    "rtl/ime_sinr.sv",
    "rtl/ime_egress.sv",
    "rtl/ime_result.sv",
    "rtl/ime_ce_ingest.sv",
    "rtl/ime_cim_ingest.sv",
    "rtl/ime_ring.sv",
    "rtl/ime_config.sv",
    "rtl/galena_ime.sv"
  ],
  "inc": [],
  "clocks": [
    {
      "port": "clk",
      "period_ns": 0.941,
      "target_ns": 0.941
    },
    {
      "port": "ring_clk",
      "period_ns": 10.0,
      "target_ns": 10.0
    }
  ],
  "reset": {
    "port": "rst_n",
    "active": "low",
    "sync": false
  },
  "more_resets": [
    {
      "port": "ring_rst_n",
      "active": "low",
      "sync": false
    }
  ],
  "bench": {
    "top": "galena_ime_tb",
    "files": [
      "tb/galena_ime_tb.sv"
    ],
    "inc": [],
    "data": [
      "tests/cases"
    ],
    "seconds": 40,
    "timescale": "1ns/1ps",
    "plusargs": [
      "+test=workload",
      "+test=basic",
      "+test=single",
      "+test=saturate",
      "+test=errors",
      "+test=late",
      "+test=backpressure",
      "+test=ring",
      "+test=core_reset",
      "+test=ring_reset",
      "+test=missing",
      "+test=power_up"
    ]
  },
  "spec": "doc/spec.rst",
  "model": "model/galena_model.py",
  "macros": [
    "fakeram_256x128",
    "fakeram_256x64"
  ],
  "platform": "asap7",
  "flow": {
    "config": "flow/config.mk",
    "sdc": [
      "constraints/func.sdc"
    ]
  },
  "goal": {
    "figure": "bench_vector_interval",
    "claimed": null
  },
  "lineage": {
    "kind": "own",
    "documents": []
  }
}
