include = ["signoff/reschen_raw_compact.limits.toml", "signoff/reschen_raw.common.toml"]
design = "designs/reschen_raw_lp.json"
patience = 4

# release 3.0, release 1.2's design in the controller's slot, built in
# release 1.2's copy on its lane (compact/compact.mk)
[files]
synth = "build/lp12/build/compact/reschen_raw/1_synth.v"
odb = "build/lp12/build/compact/reschen_raw/6_final.odb"
gds = "build/lp12/build/compact/reschen_raw/6_final.gds"

# not a drop-in for release 1.0's top: a new outline, with its ports and pin
# order
[frozen]
start = "build/flow/reschen_raw/6_final.odb"
keep = ["ports", "pin_order"]
reason = "release 3.0 keeps release 1.0's ports and pin order in an outline of its own"

# the routed lane's views; CI's early run, which has only the placed lane,
# names the placed lane's views by -D
[vars]
lane_lef = "build/lp12/build/flow/read_lane/read_lane_routed.lef"
lane_slow = "build/lp12/build/flow/read_lane/read_lane_routed_slow.lib"
lane_typical = "build/lp12/build/flow/read_lane/read_lane_routed_typ.lib"
lane_fast = "build/lp12/build/flow/read_lane/read_lane_routed_fast.lib"
lane_gds = "build/lp12/build/flow/read_lane/6_final.gds"
constraints = "build/lp12/constraints"
