include = ["signoff/reschen_raw_125.limits.toml", "signoff/reschen_raw.common.toml"]
design = "designs/reschen_raw_125.json"
patience = 4

# release 2.0, the 125 MHz grade, built in its own copy (grade/grade.mk)
[files]
synth = "build/g125/build/flow/reschen_raw/1_synth.v"
odb = "build/g125/build/flow/reschen_raw/6_final.odb"
gds = "build/g125/build/flow/reschen_raw/6_final.gds"

# a drop-in for release 1.0's top, whose lanes may change inside it
[frozen]
start = "build/flow/reschen_raw/6_final.odb"
keep = ["ports", "pins", "pin_order", "outline"]
reason = "the chip takes the grade in release 1.0's place, with the same outline, ports, pin shapes and pin order"

# the routed lane's views; CI's early run, which has only the placed lane,
# names the placed lane's views by -D
[vars]
lane_lef = "build/g125/build/flow/read_lane/read_lane_routed.lef"
lane_slow = "build/g125/build/flow/read_lane/read_lane_routed_slow.lib"
lane_typical = "build/g125/build/flow/read_lane/read_lane_routed_typ.lib"
lane_fast = "build/g125/build/flow/read_lane/read_lane_routed_fast.lib"
lane_gds = "build/g125/build/flow/read_lane/6_final.gds"
constraints = "build/g125/constraints"
