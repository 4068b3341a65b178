{
  "top": "read_lane",
  "files": [
    "rtl/reschen_pkg.sv",
    "rtl/clock_gate.sv",
    "rtl/sync_2ff.sv",
    "rtl/reset_sync.sv",
    "rtl/sram_512x64.sv",
    "rtl/lane_input.sv",
    "rtl/equalizer.sv",
    "rtl/pr4_detector.sv",
    "rtl/sync_framer.sv",
    "rtl/decoder_8b10b.sv",
    "rtl/block_compare.sv",
    "rtl/copy_store.sv",
    "rtl/lane_regs.sv",
    "rtl/lane_output.sv",
    "rtl/read_lane.sv"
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
      "rtl/write_distributor.sv",
      "rtl/rewrite_buffer.sv",
      "rtl/rewrite_output.sv",
      "rtl/lane_counters.sv",
      "rtl/ahb_slave.sv",
      "rtl/register_bridge.sv",
      "rtl/reschen_raw.sv",
      "tb/reschen_raw_tb.sv"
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
  "spec": "doc/specification.rst",
  "model": "model/top.py",
  "macros": [
    "RM_IHPSG13_1P_512x64_c2_bm_bist"
  ],
  "platform": "ihp-sg13g2",
  "flow": {
    "config": "flow/read_lane/config.mk",
    "sdc": [
      "constraints/read_lane.func.sdc"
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