read_lef $::env(PLATFORM_DIR)/lef/sg13g2_tech.lef
read_lef $::env(PLATFORM_DIR)/lef/sg13g2_stdcell.lef
foreach lef $::env(ADDITIONAL_LEFS) {
  read_lef $lef
}

# one corner a session, slow unless FLOW_CORNER names another; the SRAM's
# fast view is characterized at -55 C
set corner [expr {[info exists ::env(FLOW_CORNER)] ? $::env(FLOW_CORNER) : "slow"}]
set views [dict get {
  slow {slow_1p08V_125C slow_1p08V_125C _slow}
  typ {typ_1p20V_25C typ_1p20V_25C _typ}
  fast {fast_1p32V_m40C fast_1p32V_m55C _fast}
} $corner]
lassign $views cell_corner sram_corner block_corner
read_liberty $::env(PLATFORM_DIR)/lib/sg13g2_stdcell_$cell_corner.lib
foreach lib $::env(ADDITIONAL_LIBS) {
  read_liberty [string map [list slow_1p08V_125C $sram_corner _slow.lib $block_corner.lib] $lib]
}

proc load_stage {name} {
  read_db $::env(STAGE_DIR)/$name.odb
  read_sdc $::env(SDC_FILE)
  source $::env(PLATFORM_DIR)/setRC.tcl
}

proc save_stage {name} {
  write_db $::env(STAGE_DIR)/$name.odb
}

proc find_insts {pattern} {
  set found {}
  foreach inst [[ord::get_db_block] getInsts] {
    if {[string match $pattern [[$inst getMaster] getName]]} {
      lappend found $inst
    }
  }
  return $found
}

proc microns {value} {
  return [ord::dbu_to_microns $value]
}

proc dbu {value} {
  return [ord::microns_to_dbu $value]
}
