source $::env(FLOW_DIR)/scripts/load.tcl
read_db $::env(STAGE_DIR)/6_final.odb

# write_timing_model counts the clock port's driving cell into every arc, so
# the SDC's driving cell is kept off clk in this session and the top drives
# clk itself
rename set_driving_cell sdc_set_driving_cell
proc set_driving_cell {args} {
  set ports [lindex $args end]
  set kept [lmap port $ports {expr {[get_name $port] eq "clk" ? [continue] : $port}}]
  sdc_set_driving_cell {*}[lrange $args 0 end-1] $kept
}
set ::clock_tree_built 1
read_sdc $::env(SDC_FILE)
rename set_driving_cell {}
rename sdc_set_driving_cell set_driving_cell
set_input_transition 0.0 [get_ports clk]
source $::env(PLATFORM_DIR)/setRC.tcl
read_spef $::env(STAGE_DIR)/6_final.spef

puts [format "timing routed %s: setup WNS %.3f ns, TNS %.2f ns, hold WNS %.3f ns, TNS %.2f ns" $corner \
  [sta::worst_slack -max] [sta::total_negative_slack -max] [sta::worst_slack -min] [sta::total_negative_slack -min]]
puts [format "timing routed %s: mean register arrival %.3f ns" $corner [mean_clock_arrival clk]]

write_timing_model -library_name read_lane_$corner -cell_name read_lane \
  $::env(STAGE_DIR)/read_lane_routed_$corner.lib
if {$corner eq "slow"} {
  write_abstract_lef $::env(STAGE_DIR)/read_lane_routed.raw.lef
}
