{
  "top": "reschen_raw",
  "files": [
    "build/eco1/src/rtl/reschen_pkg.sv",
    "build/eco1/src/rtl/clock_gate.sv",
    "build/eco1/src/rtl/sync_2ff.sv",
    "build/eco1/src/rtl/reset_sync.sv",
    "build/eco1/src/rtl/sram_512x64.sv",
    "build/eco1/src/rtl/lane_input.sv",
    "build/eco1/src/rtl/equalizer.sv",
    "build/eco1/src/rtl/pr4_detector.sv",
    "build/eco1/src/rtl/sync_framer.sv",
    "build/eco1/src/rtl/decoder_8b10b.sv",
    "build/eco1/src/rtl/block_compare.sv",
    "build/eco1/src/rtl/copy_store.sv",
    "build/eco1/src/rtl/lane_regs.sv",
    "build/eco1/src/rtl/lane_output.sv",
    "build/eco1/src/rtl/read_lane.sv",
    "build/eco1/src/rtl/write_distributor.sv",
    "build/eco1/src/rtl/rewrite_buffer.sv",
    "build/eco1/src/rtl/rewrite_output.sv",
    "build/eco1/src/rtl/lane_counters.sv",
    "build/eco1/src/rtl/ahb_slave.sv",
    "build/eco1/src/rtl/register_bridge.sv",
    "build/eco1/src/rtl/reschen_raw.sv"
  ],
  "inc": [],
  "clocks": [
    {
      "port": "clk",
      "period_ns": 8.695,
      "target_ns": 8.695
    },
    {
      "port": "hclk",
      "period_ns": 20.0,
      "target_ns": 20.0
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
      "sync": false
    }
  ],
  "bench": {
    "top": "reschen_raw_tb",
    "files": [
      "build/eco1/src/tb/reschen_raw_tb.sv"
    ],
    "inc": [],
    "data": [
      "tests/cases"
    ],
    "seconds": 40,
    "plusargs": [
      "+test=workload",
      "+test=gaps",
      "+test=missed",
      "+test=noise",
      "+test=overflow",
      "+test=chanreset",
      "+test=ahbreset",
      "+test=bridge",
      "+test=resets +verilator+rand+reset+2 +verilator+seed+7",
      "+test=equalizer",
      "+test=framing",
      "+test=testmode"
    ]
  },
  "spec": "build/eco1/src/doc/specification.rst",
  "model": "model/top.py",
  "macros": [
    "RM_IHPSG13_1P_512x64_c2_bm_bist",
    "read_lane"
  ],
  "platform": "ihp-sg13g2",
  "flow": {
    "config": "flow/reschen_raw/config.mk",
    "sdc": [
      "constraints/reschen_raw.func.sdc"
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
