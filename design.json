{
  "top": "lympstone_wmr",
  "files": [
    "rtl/wmr_sync.sv",
    "rtl/wmr_reset_sync.sv",
    "rtl/wmr_clock_gate.sv",
    "rtl/wmr_clock_or3.sv",
    "rtl/wmr_clock_mux2.sv",
    "rtl/wmr_core_clock_mux.sv",
    "rtl/wmr_sram_256x128.sv",
    "rtl/wmr_sram_64x256.sv",
    "rtl/wmr_sram_256x64.sv",
    "rtl/wmr_matcher_skid.sv",
    "rtl/wmr_matcher_install_queue.sv",
    "rtl/wmr_matcher.sv",
    "rtl/wmr_async_fifo.sv",
    "rtl/wmr_placement_skid.sv",
    "rtl/wmr_axi_master.sv",
    "rtl/wmr_placement.sv",
    "rtl/wmr_staging.sv",
    "rtl/wmr_mirror_tx.sv",
    "rtl/wmr_ack_tracker.sv",
    "rtl/wmr_completion_picker.sv",
    "rtl/wmr_completion.sv",
    "rtl/wmr_ring_node.sv",
    "rtl/wmr_reg_slice.sv",
    "rtl/wmr_passthrough.sv",
    "rtl/lympstone_wmr.sv"
  ],
  "inc": [],
  "clocks": [
    {
      "port": "clk_core_a",
      "period_ns": 1.066667,
      "target_ns": 1.066667
    },
    {
      "port": "clk_core_b",
      "period_ns": 2.133333,
      "target_ns": 2.133333
    },
    {
      "port": "clk_fabric",
      "period_ns": 1.0,
      "target_ns": 1.0
    },
    {
      "port": "clk_ring",
      "period_ns": 10.0,
      "target_ns": 10.0
    },
    {
      "port": "scan_clk",
      "period_ns": 10.0,
      "target_ns": 10.0
    }
  ],
  "reset": {
    "port": "core_rst_n",
    "active": "low",
    "sync": false
  },
  "more_resets": [
    {
      "port": "fabric_rst_n",
      "active": "low",
      "sync": false
    },
    {
      "port": "ring_rst_n",
      "active": "low",
      "sync": false
    }
  ],
  "bench": {
    "top": "lympstone_wmr_tb",
    "files": [
      "tb/lympstone_wmr_tb.sv"
    ],
    "inc": [],
    "data": [],
    "seconds": 40,
    "timescale": "1ns/1ps",
    "plusargs": [
      "+test=workload",
      "+test=rate_switch",
      "+test=core_reset",
      "+test=fabric_reset",
      "+test=ring_reset",
      "+test=mode_100g",
      "+test=backpressure",
      "+test=short_unaligned",
      "+test=passthrough",
      "+test=ring_access",
      "+test=review_a",
      "+test=review_b"
    ]
  },
  "spec": "doc/specification.rst",
  "model": "model/wmr_reference.py",
  "macros": [
    "fakeram_256x128",
    "fakeram7_64x256",
    "fakeram_256x64"
  ],
  "platform": "asap7",
  "flow": {
    "config": "flow/config.mk",
    "sdc": [
      "constraints/func_200g.sdc"
    ]
  },
  "goal": {
    "figure": "bench_local_beats_per_kcycle",
    "claimed": null
  },
  "lineage": {
    "kind": "own",
    "documents": []
  }
}