source $::env(FLOW_DIR)/scripts/load_corners.tcl
set ::clock_tree_built 1
load_stage global_route
source $::env(PLATFORM_DIR)/fastroute.tcl

# The repairs run on one thread. On two or four, the first design repair
# and legalization from one global route put up to 101 cells in other
# places from run to run (four trials on T8's global route, two of them
# with address randomization off), and runs T4 and T8 went apart from
# there; with the thread count set to 1 here, two trials gave the same
# places. The antenna repair below gets the session's threads back: on one
# thread its incremental routes took a minute a round, over 20 rounds, in
# the release run T9; the routes after it run on one thread again.
set session_threads [ord::thread_count]
ord::set_thread_count 1

# TopMetal1 tracks beside the supply straps are closed for every global and
# detailed route from here on (strap_tracks.tcl); route_repair.tcl opens
# them after the last router session
source $::env(FLOW_DIR)/scripts/strap_tracks.tcl
close_strap_tracks

# the global router's settings of the route stage
set_routing_layers -signal $::env(MIN_ROUTING_LAYER)-$::env(ROUTING_CEILING) -clock Metal4-Metal5
foreach {layer adjustment} $::env(ROUTING_ADJUSTMENTS) {
  set_global_routing_layer_adjustment $layer $adjustment
}
set_global_routing_layer_adjustment $::env(ROUTING_CEILING) 1.0

# Nets between the strip and the south lanes that find the crossing of the
# channels full go round the south lanes, up to 5.9 mm, and break the
# transition limit. Placement buffered them for their shorter estimate, so
# they are repaired again on their global routes.
estimate_parasitics -global_routing
report_corners global_route_before_repair
report_check_types -max_slew -max_capacitance -max_fanout -violators > $::env(STAGE_DIR)/top_route_repair.before.rpt

# The clock buffers stay where the tree put them, the window in the centre
# channel among them, so that new buffers find rows elsewhere.
set locked {}
foreach inst [[ord::get_db_block] getInsts] {
  set output [$inst findITerm X]
  if {$output ne "NULL" && [$output getNet] ne "NULL" && [[$output getNet] getSigType] eq "CLOCK"} {
    $inst setPlacementStatus LOCKED
    lappend locked $inst
  }
}

# CHANNEL_KEEPOUT (x1 y1 x2 y2 ..., um) closes boxes to new cells while the
# repair's buffers are legalized, and opens them again after: the mouth of
# the centre channel at the north lanes crowded the lanes' pin escapes with
# the repair's buffers (run T1). The cells already in a box stay, held like
# the clock buffers, since their global routes reach them there. Empty,
# nothing is closed. On T1's input a box over the mouth (1000 2045 1075
# 2100), with or without one over the crossing, left 28 units of overflow
# against 2 without, so it is off.
set keepouts {}
if {[info exists ::env(CHANNEL_KEEPOUT)]} {
  foreach {x1 y1 x2 y2} $::env(CHANNEL_KEEPOUT) {
    set box [list [dbu $x1] [dbu $y1] [dbu $x2] [dbu $y2]]
    lappend keepouts [odb::dbBlockage_create [ord::get_db_block] {*}$box]
    set held 0
    foreach inst [[ord::get_db_block] getInsts] {
      set bbox [$inst getBBox]
      if {[$inst getPlacementStatus] eq "PLACED" && [$bbox xMax] > [lindex $box 0] && [$bbox xMin] < [lindex $box 2] &&
          [$bbox yMax] > [lindex $box 1] && [$bbox yMin] < [lindex $box 3]} {
        $inst setPlacementStatus LOCKED
        lappend locked $inst
        incr held
      }
    }
    puts "route: new cells kept out of $x1 $y1 to $x2 $y2 um while the repair's buffers are placed, $held held there"
  }
}

# A buffer on a wire over a lane lands where no row is, up to 500 um from
# the nearest one, beyond the legalizer's usual reach. The legalizer is
# given that reach first, and a repair that stops on such a buffer is
# legalized and run again.
# A repair that stops more than PASSES times fails the stage, or with
# REQUIRED 0 is left where it stopped (its buffers legalized), since a later
# round only improves on the first.
# The estimate is made again after each legalization, for the cells that it
# moved. The further repairs after the antenna repair still stop on EST-0104
# (an inconsistent estimate) in every pass, as in runs T11, T13 and T14, so
# that those rounds only route again.
proc repair_design_legalized {passes required} {
  detailed_placement -max_displacement {1200 600}
  estimate_parasitics -global_routing
  set pass 0
  while {[catch {repair_design -slew_margin $::env(ROUTE_REPAIR_SLEW_MARGIN) -cap_margin 20 -max_wire_length 10000} message]} {
    incr pass
    puts "route: repair_design stopped ($message), pass $pass"
    if {$pass == $passes} {
      if {$required} {
        error "route: repair_design stopped $pass times"
      }
      puts "route: repair_design left after $pass stops"
      break
    }
    detailed_placement -max_displacement {1200 600}
    estimate_parasitics -global_routing
  }
  detailed_placement -max_displacement {1200 600}
}
repair_design_legalized 4 1
foreach blockage $keepouts {
  odb::dbBlockage_destroy $blockage
}
check_placement -verbose

# Each repair is followed by a new global route of every net with the route
# stage's settings (half a minute), not by an incremental one: in run T4
# the incremental route after the second repair sent 40 nets through the
# gcells between the die's edge and the lanes, where no horizontal track
# is, and the one after the timing repair then stopped on that congestion
# (GRT-0232), while every full route had left none.
# The new buffers may leave a unit or two of overflow where nets jog from
# TopMetal1 over a lane into the centre channel's window, which the detailed
# router clears, so up to ROUTE_REPAIR_OVERFLOW units pass.
# The router writes the report only where it leaves overflow, so an
# earlier run's report is removed first and a missing one counts as none.
# The report's name is kept in a global variable: the antenna repair's own
# routes write to the last name given, and a name held only by the
# procedure was freed with it, so that a report of run T10 landed in the
# checkout under a name of garbage bytes.
proc route_all {name} {
  set ::route_congestion_report $::env(STAGE_DIR)/top_route_repair.$name.congestion.rpt
  set congestion $::route_congestion_report
  file delete -force $congestion
  global_route -congestion_iterations $::env(CONGESTION_ITERATIONS) -congestion_report_file $::route_congestion_report \
    -verbose -allow_congestion
  set overflow 0
  if {[file exists $congestion]} {
    set file [open $congestion]
    set text [read $file]
    close $file
    foreach {match units} [regexp -all -inline {overflow:(\d+)} $text] {
      incr overflow $units
    }
    if {[regexp -all {violation type} $text] && !$overflow} {
      error "route: $congestion lists congestion but no overflow could be read from it"
    }
  }
  puts "route: global route overflow $overflow after the $name"
  if {$overflow > $::env(ROUTE_REPAIR_OVERFLOW)} {
    error "route: global route overflow $overflow after the $name is more than $::env(ROUTE_REPAIR_OVERFLOW)"
  }
  estimate_parasitics -global_routing
}
route_all design_repair

# The new routes differ from those that the repair saw, and in run T2 left
# 73 pins over the slew limit at slow; a second repair works on them.
report_check_types -max_slew -max_capacitance -max_fanout -violators > $::env(STAGE_DIR)/top_route_repair.round2.rpt
# in run T3 it stopped four times on buffers over the lanes
repair_design_legalized 8 0
foreach inst $locked {
  $inst setPlacementStatus PLACED
}
check_placement -verbose
route_all second_design_repair
report_corners global_route_repaired_design
repair_timing -setup -setup_margin $::env(SETUP_SLACK_MARGIN) -sequence "sizeup,swap"
repair_timing -hold -hold_margin $::env(ROUTE_REPAIR_HOLD_MARGIN) -setup_margin 0.0
detailed_placement -max_displacement {1200 600}
check_placement -verbose
route_all timing_repair

ord::set_thread_count $session_threads

# In run T8 the antenna repair's own legalization stopped on a repair
# buffer that its diodes displaced (DPL-0036 on wire13611); the cells are
# then legalized with the wider reach and every net routed again.
# A full route on one thread follows either way: after an antenna repair
# that ends normally the parasitic estimate finds no global routes
# (EST-0005, in the first try of run T11).
set stopped [catch {repair_antennas sg13g2_antennanp -iterations 5 -ratio_margin 30 {*}$::env(GLOBAL_ANTENNA_ARGS)} message]
ord::set_thread_count 1
if {$stopped} {
  puts "route: antenna repair stopped on placement ($message), legalized with the wider reach"
  detailed_placement -max_displacement {1200 600}
}
route_all antenna_repair
check_placement -verbose

# Each full route sends some nets round the channels again, so pins go over
# the transition limit after the last repair: in run T10 the repairs left
# 369, 108 and then 14 violations of the limits after their routes (u_lane0's
# wc_data[2] at 6.26 ns), and the detailed route kept 29 of them (2.67 ns at
# sign-off). Up to ROUTE_REPAIR_SLEW_ROUNDS more design repairs, each with a
# full route, run while the routes break a limit.
estimate_parasitics -global_routing
set slew_round 0
while {1} {
  set violations [expr {[sta::max_slew_violation_count] + [sta::max_capacitance_violation_count]}]
  puts "route: $violations slew and capacitance violations after $slew_round further design repairs"
  if {!$violations || $slew_round >= $::env(ROUTE_REPAIR_SLEW_ROUNDS)} {
    break
  }
  incr slew_round
  foreach inst $locked {
    $inst setPlacementStatus LOCKED
  }
  repair_design_legalized 8 0
  foreach inst $locked {
    $inst setPlacementStatus PLACED
  }
  check_placement -verbose
  route_all slew_repair_$slew_round
}
ord::set_thread_count $session_threads

global_connect
check_antennas

estimate_parasitics -global_routing
report_corners global_route_repaired_timing
report_check_types -max_slew -max_capacitance -max_fanout -violators > $::env(STAGE_DIR)/top_route_repair.after.rpt
report_design_area
source $::env(FLOW_DIR)/scripts/lane_edge_obstructions.tcl
save_stage global_route
