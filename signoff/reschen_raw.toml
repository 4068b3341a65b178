include = ["signoff/reschen_raw.limits.toml", "signoff/reschen_raw.common.toml"]
design = "designs/reschen_raw.json"
patience = 4

[files]
synth = "build/flow/reschen_raw/1_synth.v"
odb = "build/flow/reschen_raw/6_final.odb"
gds = "build/flow/reschen_raw/6_final.gds"

# the routed lane's views; CI's early run, which has only the placed lane,
# names the placed lane's views by -D
[vars]
lane_lef = "build/flow/read_lane/read_lane_routed.lef"
lane_slow = "build/flow/read_lane/read_lane_routed_slow.lib"
lane_typical = "build/flow/read_lane/read_lane_routed_typ.lib"
lane_fast = "build/flow/read_lane/read_lane_routed_fast.lib"
lane_gds = "build/flow/read_lane/6_final.gds"
constraints = "constraints"
