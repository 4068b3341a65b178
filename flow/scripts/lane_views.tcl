source $::env(FLOW_DIR)/scripts/load.tcl
load_stage $::env(VIEW_STAGE)
estimate_parasitics -placement

# the top drives clk itself, so the view carries no driving cell on it
set_input_transition 0.0 [get_ports clk]
write_timing_model -library_name read_lane_$corner -cell_name read_lane \
  $::env(STAGE_DIR)/read_lane_$corner.raw.lib

if {$corner eq "slow"} {
  write_abstract_lef $::env(STAGE_DIR)/read_lane.raw.lef
}
