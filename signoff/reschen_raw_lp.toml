include = ["signoff/reschen_raw_lp.limits.toml", "signoff/reschen_raw.common.toml"]
design = "designs/reschen_raw_lp.json"
patience = 4

# release 1.2, the power recovery of release 1.1, built in its own copy (lp/lp.mk)
[files]
synth = "build/lp12/build/flow/reschen_raw/1_synth.v"
odb = "build/lp12/build/flow/reschen_raw/6_final.odb"
gds = "build/lp12/build/flow/reschen_raw/6_final.gds"

# a drop-in for release 1.0's top, whose lanes may change inside it
[frozen]
start = "build/flow/reschen_raw/6_final.odb"
keep = ["ports", "pins", "pin_order", "outline"]
reason = "the chip takes release 1.2 in release 1.0's place, with the same outline, ports, pin shapes and pin order"

# the routed lane's views; CI's early run, which has only the placed lane,
# names the placed lane's views by -D
[vars]
lane_lef = "build/lp12/build/flow/read_lane/read_lane_routed.lef"
lane_slow = "build/lp12/build/flow/read_lane/read_lane_routed_slow.lib"
lane_typical = "build/lp12/build/flow/read_lane/read_lane_routed_typ.lib"
lane_fast = "build/lp12/build/flow/read_lane/read_lane_routed_fast.lib"
lane_gds = "build/lp12/build/flow/read_lane/6_final.gds"
constraints = "build/lp12/constraints"
