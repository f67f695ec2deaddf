{
  "top": "wlx_tile",
  "files": [
    "rtl/fp/wlx_fp_pkg.sv",
    "rtl/fp/wlx_fma.sv",
    "rtl/fp/wlx_recip_seed.sv",
    "rtl/fp/wlx_rsqrt_seed.sv",
    "rtl/lib/wlx_clock_gate.sv",
    "rtl/tile/wlx_tile_pkg.sv",
    "rtl/tile/wlx_tile.sv",
    "rtl/tile/wlx_tile_band.sv",
    "rtl/tile/wlx_tile_clip.sv",
    "rtl/tile/wlx_tile_compare.sv",
    "rtl/tile/wlx_tile_config.sv",
    "rtl/tile/wlx_tile_datapath.sv",
    "rtl/tile/wlx_tile_fix.sv",
    "rtl/tile/wlx_tile_float.sv",
    "rtl/tile/wlx_tile_order.sv",
    "rtl/tile/wlx_tile_queue.sv",
    "rtl/tile/wlx_tile_result.sv",
    "rtl/tile/wlx_tile_screen.sv",
    "rtl/tile/wlx_tile_sequencer.sv",
    "rtl/tile/wlx_tile_span.sv",
    "rtl/tile/wlx_tile_stipple.sv",
    "rtl/tile/wlx_tile_sum.sv",
    "rtl/tile/wlx_tile_unorm.sv",
    "rtl/tile/wlx_tile_wrap.sv"
  ],
  "inc": [],
  "clocks": [
    {
      "port": "clk",
      "period_ns": 0.889,
      "target_ns": 0.889
    }
  ],
  "reset": {
    "port": "rst_n",
    "active": "low",
    "sync": true
  },
  "bench": {
    "top": "wlx_tb",
    "files": [
      "rtl/lib/wlx_reset_sync.sv",
      "rtl/lib/wlx_rob_ram.sv",
      "rtl/lib/wlx_sync.sv",
      "rtl/lib/wlx_vcache_ram.sv",
      "rtl/top/wlx_ahb_slave.sv",
      "rtl/top/wlx_beat_buffer.sv",
      "rtl/top/wlx_broadcast.sv",
      "rtl/top/wlx_commit_capture.sv",
      "rtl/top/wlx_feeder.sv",
      "rtl/top/wlx_input_buffer.sv",
      "rtl/top/wlx_lane_choice.sv",
      "rtl/top/wlx_lane_queue.sv",
      "rtl/top/wlx_reorder.sv",
      "rtl/top/wlx_reset_control.sv",
      "rtl/top/wlx_result_collect.sv",
      "rtl/top/wlx_round_robin.sv",
      "rtl/top/wlx_top.sv",
      "model/wlx_model_pkg.sv",
      "tb/wlx_tb_pkg.sv",
      "tb/wlx_tb.sv"
    ],
    "inc": [
      "tb"
    ],
    "data": [],
    "instance": "dut.g_tile[0].u_tile",
    "plusargs": [
      "+test=workload",
      "+test=latency",
      "+test=core_reset",
      "+test=fabric_reset",
      "+test=ahb",
      "+test=commits",
      "+test=clip",
      "+test=lines",
      "+test=points",
      "+test=backpressure",
      "+test=long_strips",
      "+test=degenerate"
    ]
  },
  "spec": "doc/spec.rst",
  "model": "model/wlx_model_pkg.sv",
  "macros": [],
  "platform": "asap7",
  "flow": {
    "config": null,
    "sdc": [
      "constraints/wlx_tile_func.sdc"
    ]
  },
  "goal": {
    "figure": "bench_lane_segment_cycles",
    "claimed": null
  },
  "lineage": {
    "kind": "own",
    "documents": []
  }
}
