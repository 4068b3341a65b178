source $::env(FLOW_DIR)/scripts/load_corners.tcl
set ::clock_tree_built 1
load_stage clock_tree
estimate_parasitics -placement
report_corners clock_tree_shift

# hold in shift, where the chains and the reset bypass are timed
repair_timing -hold -hold_margin $::env(HOLD_SLACK_MARGIN) -setup_margin 0.0
detailed_placement
check_placement -verbose
global_connect
estimate_parasitics -placement
report_corners cts_shift
save_stage cts
