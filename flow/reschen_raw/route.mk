# global routing

# The global router closes its top routing layer over a block whose next
# layer down is obstructed, so TopMetal2 is given to it at no capacity.
export ROUTING_CEILING = TopMetal2

# TopMetal1 tracks at its width and spacing
export TOPMETAL1_PITCH = 3.28

# The vertical layers are given half their tracks, so that the global
# router takes TopMetal1 over the north lanes rather than filling the centre
# channel and its crossing with the lanes' own channel. With every layer at
# full tracks it sent 61 nets round the lanes by the die's edges, up to
# 5.8 mm (trial on T11's clock tree database, 326 pins over the slew limit
# on the first global route); with Metal2 and Metal4 at half it sent none
# (57 pins), and TopMetal1 carried 98 nets across the north lanes, against 5.
# The horizontal layers keep their full tracks for the lanes' pin rows.
export ROUTING_ADJUSTMENTS = Metal2 0.5 Metal3 0 Metal4 0.5 Metal5 0 TopMetal1 0
export CONGESTION_ITERATIONS = 100

# hold margin (ns) of the timing repair on the global routes: run T2 went
# from +0.058 ns there to -0.019 ns at sign-off's fast corner (fmt_data[0]
# to u_write_distributor/hold_data[0])
export ROUTE_REPAIR_HOLD_MARGIN = 0.12

# antenna repair on the global routes with diodes alone (global_route.tcl)
export GLOBAL_ANTENNA_ARGS = -diode_only

# overflow left to the detailed router after the design repair on global routes
export ROUTE_REPAIR_OVERFLOW = 4

# slew margin (%) of the design repair on global routes: in run T1, at 20,
# 159 pins were over the limit at sign-off's slow corner (maximum RC) and 38
# at typical, on nets that detailed routing drew longer than their global
# routes and that carry the antenna diodes added after the repair
export ROUTE_REPAIR_SLEW_MARGIN = 35

# detailed routing: the router's 7th iteration (its first over the guides'
# tiles) ran for over an hour on one thread in an earlier try of run T1;
# -droute_end_iter 7 ends the route after that iteration (19 minutes on one
# thread, 64 violations before and after); -droute_end_iter 5 ran iterations
# 0 to 5 only
# Run T2 stops after iteration 6, since the 7th changed nothing in T1.
export DROUTE_END_ITER = 6

# The repair stages on the routed database (route_repair.tcl,
# hotspot_eco.tcl) met the guides' tiles from iteration 5 on, 15 minutes
# each on one thread for one violation fewer (88 to 87), so they stop after
# iteration 4
export REPAIR_ROUTE_END_ITER = 4

# The ECO of the final stage (route_eco.tcl) routes few nets, an iteration
# in about a minute on four threads; stopped after iteration 4, it left 18
# violations on T4's database (run T4e), where the route stage had left none
export ROUTE_ECO_END_ITER = 12

# The ECO of the final stage is on, for hold alone. On T4's database (run
# T4e) its design repair routed clean, but its incremental global route,
# which counts every routed wire as it is, sent its new nets round the full
# centre channel: 0.75 pF on the south input adc2_data[5]'s new buffer
# chain, slews up to 4.97 ns and setup -2.885 ns at slow after extraction,
# against 1.84 ns and +0.031 ns without it.
export ROUTE_ECO = 1

# The ECO repairs hold alone (route_eco.tcl). In run T11's ECO trial its
# design repair and sizing mended the hold miss but sent the new nets round
# the channels (setup -0.637 ns, 26 pins over the slew limit up to 4.11 ns);
# hold alone (run T11e) took the one miss from -0.022 to +0.035 ns by the
# flow's report with two buffers, setup +0.139 ns. The trunk-rule clock
# nets lose their wires before its router session and are drawn anew (runs
# E1 and E2).
export ROUTE_ECO_DESIGN = 0

# a cluster of the router's violations grown by this margin (um) is closed
# to cells and routed again (hotspot_eco.tcl, make top-hotspot-eco; not part
# of the route stage: in run T1 it took the violations from 211 to 13 but
# setup at slow from +0.008 to -2.068 ns)
export HOTSPOT_MARGIN = 8

# route_repair.tcl neither reroutes the last violations' nets nor repairs
# antennas at the top: in run T1 every router session on the routed database
# that followed the ECO broke clock nets (DRT-0206), and the rerouting alone
# went from 211 violations to 163 with the iteration bound; the route stage
# leaves no antenna violation
export ROUTE_REPAIR_REROUTE = 0
export ROUTE_REPAIR_ANTENNAS = 0

# timing_eco.tcl (make top-timing-eco, trial, not part of the route stage):
# in run T1 its repairs reached +0.360 ns on the final extraction, and its
# incremental global and detailed route took the violations from 211 to 25,
# but the rerouted long nets came back with slews up to 4.5 ns and setup at
# slow at -3.073 ns
export TIMING_ECO_SETUP_MARGIN = 0.5

# design repairs with a full route each after the antenna repair on the
# global routes, while pins break the transition or capacitance limit
# (top_route_repair.tcl)
export ROUTE_REPAIR_SLEW_ROUNDS = 3
