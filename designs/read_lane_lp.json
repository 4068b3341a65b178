{
  "top": "read_lane",
  "files": [
    "build/lp12/rtl/reschen_pkg.sv",
    "build/lp12/rtl/clock_gate.sv",
    "build/lp12/rtl/sync_2ff.sv",
    "build/lp12/rtl/reset_sync.sv",
    "build/lp12/rtl/sram_512x64.sv",
    "build/lp12/rtl/lane_input.sv",
    "build/lp12/rtl/equalizer.sv",
    "build/lp12/rtl/pr4_detector.sv",
    "build/lp12/rtl/sync_framer.sv",
    "build/lp12/rtl/decoder_8b10b.sv",
    "build/lp12/rtl/block_compare.sv",
    "build/lp12/rtl/copy_store.sv",
    "build/lp12/rtl/lane_regs.sv",
    "build/lp12/rtl/lane_output.sv",
    "build/lp12/rtl/read_lane.sv"
  ],
  "inc": [],
  "clocks": [
    {
      "port": "clk",
      "period_ns": 8.695,
      "target_ns": 8.695
    }
  ],
  "reset": {
    "port": "rst_n",
    "active": "low",
    "sync": false
  },
  "bench": {
    "top": "reschen_raw_tb",
    "files": [
      "build/lp12/rtl/write_distributor.sv",
      "build/lp12/rtl/rewrite_buffer.sv",
      "build/lp12/rtl/rewrite_output.sv",
      "build/lp12/rtl/lane_counters.sv",
      "build/lp12/rtl/ahb_slave.sv",
      "build/lp12/rtl/register_bridge.sv",
      "build/lp12/rtl/reschen_raw.sv",
      "build/lp12/tb/reschen_raw_tb.sv"
    ],
    "inc": [],
    "data": [
      "tests/cases"
    ],
    "seconds": 40,
    "instance": "dut.u_lane0",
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
  "spec": "build/lp12/doc/specification.rst",
  "model": "model/top.py",
  "macros": [
    "RM_IHPSG13_1P_512x64_c2_bm_bist"
  ],
  "platform": "ihp-sg13g2",
  "flow": {
    "config": "build/lp12/flow/read_lane/config.mk",
    "sdc": [
      "build/lp12/constraints/read_lane.func.sdc"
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
