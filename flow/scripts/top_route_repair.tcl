source $::env(FLOW_DIR)/scripts/load_corners.tcl
set ::clock_tree_built 1
load_stage global_route
source $::env(PLATFORM_DIR)/fastroute.tcl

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

global_route -start_incremental
# Buffers that split a long wire would land over a lane, where no row is,
# so only the slew and load repairs buffer, beside drivers and loads.
repair_design -slew_margin 20 -cap_margin 20 -max_wire_length 10000
repair_timing -setup -setup_margin $::env(SETUP_SLACK_MARGIN) -sequence "sizeup,swap"
repair_timing -hold -hold_margin $::env(HOLD_SLACK_MARGIN) -setup_margin 0.0

# Buffers on wires over a lane are placed in its middle, up to 500 um from
# the nearest row.
detailed_placement -max_displacement {1200 600}
foreach inst $locked {
  $inst setPlacementStatus PLACED
}
global_route -end_incremental -congestion_report_file $::env(STAGE_DIR)/top_route_repair.congestion.rpt

repair_antennas sg13g2_antennanp -iterations 5 -ratio_margin 30
check_placement -verbose
global_connect
check_antennas

estimate_parasitics -global_routing
report_corners global_route_repaired_design
report_check_types -max_slew -max_capacitance -max_fanout -violators > $::env(STAGE_DIR)/top_route_repair.after.rpt
report_design_area
source $::env(FLOW_DIR)/scripts/lane_edge_obstructions.tcl
save_stage global_route
