{
  "top": "xfb",
  "files": [
    "rtl/xfb_pkg.sv",
    "rtl/xfb_clock_mux.sv",
    "rtl/xfb_clock_gate.sv",
    "rtl/xfb_sync.sv",
    "rtl/xfb_reset_sync.sv",
    "rtl/xfb_mbist_collar.sv",
    "rtl/xfb_sram_64x256.sv",
    "rtl/xfb_sram_32x46.sv",
    "rtl/xfb_mbist.sv",
    "rtl/xfb_ahb_slave.sv",
    "rtl/xfb_registers.sv",
    "rtl/xfb_vertex_input.sv",
    "rtl/xfb_patch_tracker.sv",
    "rtl/xfb_splitter.sv",
    "rtl/xfb_primitive_buffer.sv",
    "rtl/xfb_commit.sv",
    "rtl/xfb_stream_state.sv",
    "rtl/xfb_write_combiner.sv",
    "rtl/xfb_combine_lane.sv",
    "rtl/xfb_write_arbiter.sv",
    "rtl/xfb_write_path.sv",
    "rtl/xfb.sv"
  ],
  "inc": [],
  "clocks": [
    {
      "port": "core_clk",
      "period_ns": 0.833,
      "target_ns": 0.833
    },
    {
      "port": "fabric_clk",
      "period_ns": 2.0,
      "target_ns": 2.0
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
    }
  ],
  "bench": {
    "top": "xfb_tb",
    "files": [
      "sim/macros/xfb_macro_pkg.sv",
      "tb/xfb_model_pkg.sv",
      "tb/xfb_vertex_source.sv",
      "tb/xfb_axi_memory.sv",
      "tb/xfb_ahb_master.sv",
      "tb/xfb_tb.sv"
    ],
    "inc": [],
    "data": [],
    "seconds": 40,
    "plusargs": [
      "+test=workload",
      "+test=latency",
      "+test=strips",
      "+test=overflow",
      "+test=backpressure",
      "+test=link_errors",
      "+test=registers",
      "+test=bist",
      "+test=bist_fault +sram_fault=fakeram_32x46,fakeram7_64x256",
      "+test=resets",
      "+test=single_stream",
      "+test=commit"
    ],
    "timescale": "1ns/1ps"
  },
  "spec": "doc/specification.rst",
  "model": "tb/xfb_model_pkg.sv",
  "macros": [
    "fakeram7_64x256",
    "fakeram_32x46"
  ],
  "platform": "asap7",
  "flow": {
    "config": "flow/flow.mk",
    "sdc": [
      "constraints/xfb_func.sdc"
    ]
  },
  "goal": {
    "figure": "bench_cycles_per_triangle",
    "claimed": null
  },
  "lineage": {
    "kind": "own",
    "documents": []
  }
}