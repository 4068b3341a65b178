include = "signoff/read_lane_lp.limits.toml"
design = "designs/read_lane_lp.json"

# release 1.2, the power recovery of release 1.1, built in its own copy (lp/lp.mk)
[files]
synth = "build/lp12/build/flow/read_lane/1_synth.v"
odb = "build/lp12/build/flow/read_lane/6_final.odb"
gds = "build/lp12/build/flow/read_lane/6_final.gds"

[[mode]]
name = "func"
sdc = ["build/lp12/constraints/read_lane.func.sdc"]

[[mode]]
name = "shift"
sdc = ["build/lp12/constraints/read_lane.shift.sdc"]

[[macro]]
name = "RM_IHPSG13_1P_512x64_c2_bm_bist"

[[inserted]]
hold = { scan_en = 0, test_mode = 0 }
ports = ["scan_in*", "scan_out*"]
stage = "layout"
reason = "scan flops are swapped in after the floorplan and the chains are stitched after global placement"

# port budgets of the partition, derived in the implementation chapter
[[timing.port]]
name = ["adc_valid", "adc_data*", "wc_valid", "wc_kind*", "wc_data*", "vf_ready", "rst_n", "scan_in*"]
modes = ["func"]
input_ns = [0.0, 6.5]

[[timing.port]]
name = ["vf_valid", "vf_kind*", "vf_data*", "scan_out*"]
modes = ["func"]
output_ns = [0.0, 6.5]

[[timing.port]]
name = ["adc_valid", "adc_data*", "wc_valid", "wc_kind*", "wc_data*", "vf_ready", "rst_n", "scan_in*"]
modes = ["shift"]
input_ns = [0.0, 16.0]

[[timing.port]]
name = ["vf_valid", "vf_kind*", "vf_data*", "scan_out*"]
modes = ["shift"]
output_ns = [0.0, 16.0]
