source $::env(FLOW_DIR)/scripts/load_corners.tcl
set ::clock_tree_built 1
load_stage cts
source $::env(PLATFORM_DIR)/fastroute.tcl

# global route
set start [clock seconds]
pin_access
global_route -congestion_iterations 30 -congestion_report_file $::env(STAGE_DIR)/global_route.congestion.rpt \
  -verbose
puts "route: global route in [expr {[clock seconds] - $start}] s"
estimate_parasitics -global_routing
report_corners global_route

# setup and hold on the global routes, repaired only where they miss
repair_timing -setup -setup_margin $::env(SETUP_SLACK_MARGIN) -sequence "sizeup,swap"
repair_timing -hold -hold_margin $::env(HOLD_SLACK_MARGIN) -setup_margin 0.0
global_route -start_incremental
detailed_placement
global_route -end_incremental -congestion_report_file $::env(STAGE_DIR)/global_route.repair_congestion.rpt

# antennas
repair_antennas sg13g2_antennanp -iterations 5 -ratio_margin 30
check_placement -verbose
global_connect
check_antennas

estimate_parasitics -global_routing
report_corners global_route_repaired
set report $::env(STAGE_DIR)/global_route.timing.rpt
report_checks -path_delay max -format end -group_path_count 20 > $report
report_checks -path_delay min -format end -group_path_count 20 >> $report
report_checks -path_delay max -fields {slew cap fanout} -digits 3 >> $report
report_check_types -max_slew -max_capacitance -max_fanout -violators >> $report
report_design_area
save_stage global_route
