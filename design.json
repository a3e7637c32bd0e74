{
  "top": "gfprx",
  "files": [
    "rtl/gfprx_pkg.sv",
    "rtl/gfprx.sv",
    "rtl/gfprx_assembler.sv",
    "rtl/gfprx_buffer_bank.sv",
    "rtl/gfprx_clock_gate.sv",
    "rtl/gfprx_deskew.sv",
    "rtl/gfprx_framer.sv",
    "rtl/gfprx_gfp.sv",
    "rtl/gfprx_gfp_bytemap.sv",
    "rtl/gfprx_gfp_chain.sv",
    "rtl/gfprx_gfp_compact.sv",
    "rtl/gfprx_gfp_crc16.sv",
    "rtl/gfprx_gfp_descramble.sv",
    "rtl/gfprx_gfp_frame.sv",
    "rtl/gfprx_gfp_header.sv",
    "rtl/gfprx_gfp_sync.sv",
    "rtl/gfprx_lane_rx.sv",
    "rtl/gfprx_regfile_2p.sv",
    "rtl/gfprx_regs.sv",
    "rtl/gfprx_release_sync.sv",
    "rtl/gfprx_reset_sync.sv",
    "rtl/gfprx_ring.sv",
    "rtl/gfprx_ring_node.sv",
    "rtl/gfprx_scheduler.sv",
    "rtl/gfprx_slot.sv",
    "rtl/gfprx_stats.sv",
    "rtl/gfprx_sync.sv"
  ],
  "inc": [],
  "clocks": [
    {
      "port": "core_clk",
      "period_ns": 0.94118,
      "target_ns": 0.94118
    },
    {
      "port": "lane0_clk",
      "period_ns": 1.14286,
      "target_ns": 1.14286
    },
    {
      "port": "lane1_clk",
      "period_ns": 1.14286,
      "target_ns": 1.14286
    },
    {
      "port": "lane2_clk",
      "period_ns": 1.14286,
      "target_ns": 1.14286
    },
    {
      "port": "lane3_clk",
      "period_ns": 1.14286,
      "target_ns": 1.14286
    },
    {
      "port": "ring_clk",
      "period_ns": 4.0,
      "target_ns": 4.0
    }
  ],
  "reset": {
    "port": "rst_n",
    "active": "low",
    "sync": true
  },
  "bench": {
    "top": "gfprx_tb",
    "files": [
      "macros/ICGx1_ASAP7_75t_R.sv",
      "macros/fakeram_256x128.sv",
      "macros/fakeregfile_128x64.sv",
      "macros/fakeregfile_64x64.sv",
      "model/gfprx_model_pkg.sv",
      "tb/gfprx_tb_pkg.sv",
      "tb/gfprx_tb.sv"
    ],
    "inc": [
      "tb"
    ],
    "data": [],
    "timescale": "1ns/1ps",
    "seconds": 30,
    "plusargs": [
      "+test=workload",
      "+test=short_packets",
      "+test=deskew",
      "+test=reset",
      "+test=reset_lanes",
      "+test=errors",
      "+test=long_frames",
      "+test=backpressure",
      "+test=calendar",
      "+test=ring",
      "+test=abort",
      "+test=cuts"
    ]
  },
  "spec": "doc/spec.rst",
  "model": [
    "model/gfprx_model_pkg.sv",
    "model/gfprx_model_check.sv"
  ],
  "macros": [
    "fakeram_256x128",
    "fakeregfile_128x64",
    "fakeregfile_64x64"
  ],
  "platform": "asap7",
  "flow": {
    "config": "flow/config.mk",
    "sdc": [
      "constraints/func.sdc"
    ]
  },
  "goal": {
    "figure": "bench_throughput_pct",
    "claimed": 100
  },
  "lineage": {
    "kind": "own",
    "documents": []
  }
}
