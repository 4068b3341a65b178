source $::env(FLOW_DIR)/scripts/load.tcl
load_stage floorplan

# the kit's flops take their scan twins before the grid exists
set_dft_config -max_chains $::env(SCAN_CHAINS) -clock_mixing no_mix
scan_replace

set flops [find_insts sg13g2_sdf*]
puts "scan: [llength $flops] scan flops"
foreach inst [find_insts sg13g2_df*] {
  puts "scan: [$inst getName] has no scan twin"
}

save_stage scan
