{
  "top": "nantucket",
  "files": [
    "rtl/bank_arbiter.sv",
    "rtl/bucket_clear.sv",
    "rtl/bucket_lookup.sv",
    "rtl/clock_gate.sv",
    "rtl/comparator.sv",
    "rtl/config_crossing.sv",
    "rtl/counters.sv",
    "rtl/delay_line.sv",
    "rtl/dictionary_fetch.sv",
    "rtl/epoch_control.sv",
    "rtl/flow_control.sv",
    "rtl/hasher.sv",
    "rtl/input_stage.sv",
    "rtl/literal_compactor.sv",
    "rtl/match_resolver.sv",
    "rtl/nantucket.sv",
    "rtl/position_arbiter.sv",
    "rtl/promotion_engine.sv",
    "rtl/promotion_queue.sv",
    "rtl/ram_bucket.sv",
    "rtl/ram_dictionary.sv",
    "rtl/ram_sketch.sv",
    "rtl/record_buffer.sv",
    "rtl/reset_sync.sv",
    "rtl/ring_node.sv",
    "rtl/sketch_update.sv",
    "rtl/skid_buffer.sv",
    "rtl/sync_2ff.sv",
    "rtl/token_packer.sv",
    "rtl/trainer.sv",
    "rtl/trainer_port.sv",
    "rtl/training_control.sv"
  ],
  "inc": [],
  "clocks": [
    {
      "port": "clk",
      "period_ns": 1.0,
      "target_ns": 1.0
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
    "top": "nantucket_tb",
    "files": [
      "tb/ram/fakeram_256x128.v",
      "tb/ram/fakeram_256x64.v",
      "tb/ram/fakeram7_256x32.v",
      "tb/nantucket_tb_pkg.sv",
      "tb/nantucket_tb.sv"
    ],
    "inc": [
      "tb"
    ],
    "data": [],
    "seconds": 10,
    "timescale": "1ns/1ps",
    "plusargs": [
      "+test=workload",
      "+test=dips",
      "+test=stalls +seed=1",
      "+test=stalls +seed=2",
      "+test=patterns",
      "+test=record",
      "+test=epochs",
      "+test=swap_auto",
      "+test=ring,snapshot_phase",
      "+test=reset_core,reset_core_ring",
      "+test=reset_ring",
      "+test=reset_random +seed=3"
    ]
  },
  "spec": "doc/spec.rst",
  "model": "model/nantucket_model.py",
  "macros": [
    "fakeram_256x128",
    "fakeram_256x64",
    "fakeram7_256x32"
  ],
  "platform": "asap7",
  "flow": {
    "config": "flow/nantucket/config.mk",
    "sdc": [
      "constraints/func.sdc"
    ]
  },
  "goal": {
    "figure": "bench_bytes_per_cycle",
    "claimed": null
  },
  "lineage": {
    "kind": "own",
    "documents": []
  }
}
