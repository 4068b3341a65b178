source $::env(FLOW_DIR)/scripts/load_corners.tcl
set ::clock_tree_built 1
load_stage detail_route

# The SPEF reader misses the port buffers whose names carry the port's
# index (scan_in[0]_buffer), so those are renamed.
foreach inst [[ord::get_db_block] getInsts] {
  set name [$inst getName]
  if {[regexp {^[^/]*\[[0-9]+\\?\]_buffer$} $name]} {
    $inst rename [string map {"\\\[" _ "\\\]" "" "\[" _ "\]" ""} $name]
  }
}

# final database, written before extraction, which drops the router's patches
global_connect
save_stage 6_final
write_def $::env(STAGE_DIR)/6_final.def
write_verilog $::env(STAGE_DIR)/6_final.v
report_design_area

# extraction
define_process_corner -ext_model_index 0 X
extract_parasitics -ext_model_file $::env(PLATFORM_DIR)/rcx_patterns.rules
write_spef $::env(STAGE_DIR)/6_final.spef
