source $::env(FLOW_DIR)/scripts/load.tcl
read_db $::env(STAGE_DIR)/6_final.odb

# write_timing_model counts the clock port's driving cell into every arc, so
# the SDC's driving cell is kept off the clock ports in this session and the
# level above drives them itself
set clock_ports {clk hclk}
rename set_driving_cell sdc_set_driving_cell
proc set_driving_cell {args} {
  set ports [lindex $args end]
  set kept [lmap port $ports {expr {[get_name $port] in $::clock_ports ? [continue] : $port}}]
  sdc_set_driving_cell {*}[lrange $args 0 end-1] $kept
}
set ::clock_tree_built 1
read_sdc $::env(SDC_FILE)
rename set_driving_cell {}
rename sdc_set_driving_cell set_driving_cell
set_input_transition 0.0 [get_ports -quiet $clock_ports]
source $::env(PLATFORM_DIR)/setRC.tcl
# the corner's extraction (corner_spef.tcl), nominal at typical
read_spef $::env(STAGE_DIR)/6_final[expr {$corner eq "typ" ? "" : "_$corner"}].spef

puts [format "timing routed %s: setup WNS %.3f ns, TNS %.2f ns, hold WNS %.3f ns, TNS %.2f ns" $corner \
  [sta::worst_slack -max] [sta::total_negative_slack -max] [sta::worst_slack -min] [sta::total_negative_slack -min]]
foreach clock [get_clocks *] {
  puts [format "timing routed %s: mean register arrival %.3f ns on %s" $corner \
    [mean_clock_arrival [get_name $clock]] [get_name $clock]]
}

set name $::env(DESIGN_NAME)
write_timing_model -library_name ${name}_$corner -cell_name $name $::env(STAGE_DIR)/${name}_routed_$corner.lib
if {$corner eq "slow"} {
  write_abstract_lef $::env(STAGE_DIR)/${name}_routed.raw.lef
}
