include = "signoff/reschen_raw.limits.toml"
design = "designs/reschen_raw.json"
patience = 4

[files]
synth = "build/flow/reschen_raw/1_synth.v"
odb = "build/flow/reschen_raw/6_final.odb"
gds = "build/flow/reschen_raw/6_final.gds"

[[mode]]
name = "func"
sdc = ["constraints/reschen_raw.func.sdc"]

[[mode]]
name = "shift"
sdc = ["constraints/reschen_raw.shift.sdc"]

[[macro]]
name = "RM_IHPSG13_1P_512x64_c2_bm_bist"

[[macro]]
name = "read_lane"
lef = "build/flow/read_lane/read_lane.lef"
gds = "build/flow/read_lane/6_final.gds"
lib = { slow = "build/flow/read_lane/read_lane_slow.lib", typical = "build/flow/read_lane/read_lane_typ.lib", fast = "build/flow/read_lane/read_lane_fast.lib" }

[[inserted]]
hold = { scan_en = 0, test_mode = 0 }
ports = ["scan_in*", "scan_out*"]
stage = "layout"
reason = "scan flops are swapped in after the floorplan and the chains are stitched after global placement"
