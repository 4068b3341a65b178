# Parasitics of the final database at each corner, as sign-off takes them:
# the slow corner with maximum RC and the fast one with minimum RC, which on
# this kit are the nominal extraction with its capacitance, coupling and
# ground alike, scaled by the factors of load_corners.tcl (resistance as
# nominal). 6_final.spef (finish.tcl) stays the nominal, typical extraction.
source $::env(FLOW_DIR)/scripts/load_corners.tcl
read_db $::env(STAGE_DIR)/6_final.odb
define_process_corner -ext_model_index 0 X
foreach corner {slow fast} {
  set factor [dict get $::rc_capacitance_factor $corner]
  extract_parasitics -ext_model_file $::env(PLATFORM_DIR)/rcx_patterns.rules
  adjust_rc -res_factor 1.0 -cc_factor $factor -gndc_factor $factor
  write_spef $::env(STAGE_DIR)/6_final_$corner.spef
  puts "parasitics: 6_final_$corner.spef written, capacitance x$factor"
}
