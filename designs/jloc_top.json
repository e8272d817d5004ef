{
  "top": "jloc_top",
  "files": [
    "rtl/jloc_pkg.sv",
    "rtl/common/jloc_clock_gate.sv",
    "rtl/common/jloc_region_gate.sv",
    "rtl/common/jloc_sync.sv",
    "rtl/common/jloc_reset_sync.sv",
    "rtl/common/jloc_mbist_engine.sv",
    "rtl/common/jloc_mbist_control.sv",
    "rtl/common/jloc_sram_64x256.sv",
    "rtl/common/jloc_sram_64x28.sv",
    "rtl/common/jloc_regfile_128x64.sv",
    "rtl/common/jloc_regfile_64x64.sv",
    "rtl/common/jloc_ring_stage.sv",
    "rtl/walker/jloc_walker_input.sv",
    "rtl/walker/jloc_walker_control.sv",
    "rtl/walker/jloc_walker_scheduler.sv",
    "rtl/walker/jloc_walker_pipe.sv",
    "rtl/walker/jloc_walker_popcount.sv",
    "rtl/walker/jloc_walker_rank.sv",
    "rtl/walker/jloc_walker_mshr.sv",
    "rtl/walker/jloc_walker_fill.sv",
    "rtl/walker/jloc_walker_cache.sv",
    "rtl/walker/jloc_walker_request.sv",
    "rtl/walker/jloc_walker_sample.sv",
    "rtl/walker/jloc_walker_node.sv",
    "rtl/walker/jloc_walker.sv",
    "rtl/top/jloc_top_node.sv",
    "rtl/top/jloc_top_mbist.sv",
    "rtl/top/jloc_top_arbiter.sv",
    "rtl/top/jloc_top_engine.sv",
    "rtl/top/jloc_top_intervals.sv",
    "rtl/top/jloc_top_dispatch.sv",
    "rtl/top/jloc_top_sample_fifo.sv",
    "rtl/top/jloc_top_sample.sv",
    "rtl/top/jloc_top_reorder.sv",
    "rtl/top/jloc_top.sv"
  ],
  "inc": [],
  "clocks": [
    {
      "port": "core_clk",
      "period_ns": 1.25,
      "target_ns": 1.25
    },
    {
      "port": "ring_clk",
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
      "port": "ring_rst_n",
      "active": "low",
      "sync": false
    }
  ],
  "bench": {
    "top": "jloc_tb",
    "files": [
      "macros/fakeram7_64x256.v",
      "macros/fakeram7_64x28.v",
      "macros/fakeregfile_128x64.v",
      "macros/fakeregfile_64x64.v",
      "build/src/tb/jloc_tb_pkg.sv",
      "build/src/tb/jloc_tb_line_fabric.sv",
      "build/src/tb/jloc_tb_sample_fabric.sv",
      "build/src/tb/jloc_tb_interval_source.sv",
      "build/src/tb/jloc_tb_position_sink.sv",
      "build/src/tb/jloc_tb_ring.sv",
      "build/src/tb/jloc_tb.sv"
    ],
    "inc": [],
    "data": [
      "tests/cases",
      "tests/load"
    ],
    "seconds": 40,
    "plusargs": [
      "+test=workload",
      "+test=idle",
      "+test=one_walker",
      "+test=misses",
      "+test=short",
      "+test=errors",
      "+test=core_reset",
      "+test=ring_reset",
      "+test=switch",
      "+test=mbist +mbist_fault=u_walker2.u_data1",
      "+test=mbist +mbist_fault=u_rob0",
      "+test=miss_limit"
    ],
    "timescale": "1ns/1ps"
  },
  "spec": "doc/plan.rst",
  "model": "model/jloc_ref.py",
  "macros": [
    "fakeram7_64x256",
    "fakeram7_64x28",
    "fakeregfile_128x64",
    "fakeregfile_64x64",
    "jloc_walker"
  ],
  "platform": "asap7",
  "flow": {
    "config": "flow/top.mk",
    "sdc": [
      "constraints/jloc_top.sdc"
    ]
  },
  "goal": {
    "figure": "bench_lf_steps_per_kcycle",
    "claimed": null
  },
  "lineage": {
    "kind": "own",
    "documents": []
  }
}
