include = ["signoff/reschen_raw.limits.toml", "signoff/reschen_raw.common.toml"]
design = "designs/reschen_raw_eco1.json"
patience = 4

# release 1.1: the patched RTL's synthesis and the ECO's layout
[files]
synth = "build/eco1/1_synth.v"
odb = "build/eco1/6_final.odb"
gds = "build/eco1/6_final.gds"

# Release 1.0's top, of which the ECO may change only the metal of the
# nets that it reconnects and of the trunk-rule clock nets, drawn anew in
# the router's session
[frozen]
start = "build/flow/reschen_raw/6_final.odb"
keep = ["ports", "pins", "pin_order", "outline", "placement", "base_layers", "clock_tree"]
reason = "a metal-only ECO on release 1.0's routed top, built from its spare cells"

[[goal]]
figure = "cells_added"
max = 0

[[goal]]
figure = "cells_removed"
max = 0

[[goal]]
figure = "cells_moved"
max = 0

[[goal]]
figure = "nets_rerouted"

# the routed lane's views; CI's early run, which has only the placed lane,
# names the placed lane's views by -D
[vars]
lane_lef = "build/flow/read_lane/read_lane_routed.lef"
lane_slow = "build/flow/read_lane/read_lane_routed_slow.lib"
lane_typical = "build/flow/read_lane/read_lane_routed_typ.lib"
lane_fast = "build/flow/read_lane/read_lane_routed_fast.lib"
lane_gds = "build/flow/read_lane/6_final.gds"
constraints = "constraints"
