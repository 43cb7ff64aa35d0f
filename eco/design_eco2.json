{
  "top": "sldc",
  "files": [
    "build/src/rtl/sldc_pkg.sv",
    "build/src/rtl/sldc_sync.sv",
    "build/src/rtl/sldc_reset_sync.sv",
    "build/src/rtl/sldc_clock_gate.sv",
    "build/src/rtl/sldc_history_ram.sv",
    "build/src/rtl/sldc_tape_buffer.sv",
    "build/src/rtl/sldc_parser.sv",
    "build/src/rtl/sldc_token_queue.sv",
    "build/src/rtl/sldc_copy_engine.sv",
    "build/src/rtl/sldc_verifier.sv",
    "build/src/rtl/sldc_out_packer.sv",
    "build/src/rtl/sldc_mbist.sv",
    "build/src/rtl/sldc_lane_counters.sv",
    "build/src/rtl/sldc_lane.sv",
    "build/src/rtl/sldc_distributor.sv",
    "build/src/rtl/sldc_out_arbiter.sv",
    "build/src/rtl/sldc_status.sv",
    "build/src/rtl/sldc_ring_segment.sv",
    "build/src/rtl/sldc_ring.sv",
    "build/src/rtl/sldc_ring_core.sv",
    "build/src/rtl/sldc.sv"
  ],
  "inc": [],
  "clocks": [
    {
      "port": "clk",
      "period_ns": 7.5,
      "target_ns": 7.5
    },
    {
      "port": "ring_clk",
      "period_ns": 40.0,
      "target_ns": 40.0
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
    "top": "sldc_tb",
    "files": [
      "build/src/tb/sldc_tb_pkg.sv",
      "build/src/tb/sldc_tb.sv"
    ],
    "inc": [],
    "data": [
      "tests/cases"
    ],
    "timescale": "1ns/1ps",
    "seconds": 10,
    "plusargs": [
      "+test=workload",
      "+test=backpressure +case=workload +seed=1",
      "+test=distances",
      "+test=tokens",
      "+test=errors",
      "+test=filemarks",
      "+test=disable +case=tokens",
      "+test=core_reset +case=tokens",
      "+test=ring_reset +case=errors",
      "+test=mbist +case=short_dataset",
      "+test=ring_crossings",
      "+test=backpressure +case=long_dataset +seed=2"
    ]
  },
  "spec": "doc/specification.rst",
  "model": "model/generate_cases.py",
  "macros": [
    "RM_IHPSG13_2P_256x32_c2_bm_bist"
  ],
  "platform": "ihp-sg13g2",
  "flow": {
    "config": "flow/config.mk",
    "sdc": [
      "constraints/sldc_func.sdc"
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
