{
  "top": "read_lane",
  "files": [
    "build/g125/rtl/reschen_pkg.sv",
    "build/g125/rtl/clock_gate.sv",
    "build/g125/rtl/sync_2ff.sv",
    "build/g125/rtl/reset_sync.sv",
    "build/g125/rtl/sram_512x64.sv",
    "build/g125/rtl/lane_input.sv",
    "build/g125/rtl/equalizer.sv",
    "build/g125/rtl/pr4_detector.sv",
    "build/g125/rtl/sync_framer.sv",
    "build/g125/rtl/decoder_8b10b.sv",
    "build/g125/rtl/block_compare.sv",
    "build/g125/rtl/copy_store.sv",
    "build/g125/rtl/lane_regs.sv",
    "build/g125/rtl/lane_output.sv",
    "build/g125/rtl/read_lane.sv"
  ],
  "inc": [],
  "clocks": [
    {
      "port": "clk",
      "period_ns": 8.0,
      "target_ns": 8.0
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
      "build/g125/rtl/write_distributor.sv",
      "build/g125/rtl/rewrite_buffer.sv",
      "build/g125/rtl/rewrite_output.sv",
      "build/g125/rtl/lane_counters.sv",
      "build/g125/rtl/ahb_slave.sv",
      "build/g125/rtl/register_bridge.sv",
      "build/g125/rtl/reschen_raw.sv",
      "build/g125/tb/reschen_raw_tb.sv"
    ],
    "inc": [],
    "data": [
      "tests/cases"
    ],
    "seconds": 40,
    "instance": "dut.u_lane0",
    "plusargs": [
      "+test=workload +period_ns=8.0",
      "+test=gaps +period_ns=8.0",
      "+test=missed +period_ns=8.0",
      "+test=noise +period_ns=8.0",
      "+test=overflow +period_ns=8.0",
      "+test=chanreset +period_ns=8.0",
      "+test=ahbreset +period_ns=8.0",
      "+test=bridge +period_ns=8.0",
      "+test=resets +verilator+rand+reset+2 +verilator+seed+7 +period_ns=8.0",
      "+test=equalizer +period_ns=8.0",
      "+test=framing +period_ns=8.0",
      "+test=testmode +period_ns=8.0"
    ]
  },
  "spec": "build/g125/doc/specification.rst",
  "model": "model/top.py",
  "macros": [
    "RM_IHPSG13_1P_512x64_c2_bm_bist"
  ],
  "platform": "ihp-sg13g2",
  "flow": {
    "config": "build/g125/flow/read_lane/config.mk",
    "sdc": [
      "build/g125/constraints/read_lane.func.sdc"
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
