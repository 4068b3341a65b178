read_lef $::env(PLATFORM_DIR)/lef/sg13g2_tech.lef
read_lef $::env(PLATFORM_DIR)/lef/sg13g2_stdcell.lef
foreach lef $::env(ADDITIONAL_LEFS) {
  read_lef $lef
}

# slow and fast in one session for repair; views and sign-off take one
# corner a session, and the SRAM's fast view is characterized at -55 C
define_corners slow fast
foreach {corner cell_corner sram_corner} {
  slow slow_1p08V_125C slow_1p08V_125C
  fast fast_1p32V_m40C fast_1p32V_m55C
} {
  read_liberty -corner $corner $::env(PLATFORM_DIR)/lib/sg13g2_stdcell_$cell_corner.lib
  foreach lib $::env(ADDITIONAL_LIBS) {
    read_liberty -corner $corner [string map [list slow_1p08V_125C $sram_corner _slow.lib _$corner.lib] $lib]
  }
}

# Without -corner the platform's wire and layer values reach only one
# corner, and estimates on global routes then crash in the other, so the
# file is read once a corner with the corner added to each command.
# Sign-off times the slow corner with maximum RC and the fast one with
# minimum RC, about 12% of capacitance either side of nominal (run T1: wire
# capacitance 379 pF at slow, 339 pF at typical, 298 pF at fast; the flow's
# extraction of T1 scaled by 1.12 in capacitance alone gave sign-off's setup
# at slow exactly). Every estimate and repair from the clock tree on takes
# the same factors, and corner_spef.tcl writes the final extraction so.
set ::rc_capacitance_factor {slow 1.12 fast 0.88}
proc read_rc {} {
  foreach corner {slow fast} {
    set factor [dict get $::rc_capacitance_factor $corner]
    foreach command {set_layer_rc set_wire_rc} {
      rename ::$command ::corner_$command
      proc ::$command {args} "
        set at \[lsearch -exact \$args -capacitance\]
        if {\$at >= 0} {
          lset args \[expr {\$at + 1}\] \[expr {\[lindex \$args \[expr {\$at + 1}\]\] * $factor}\]
        }
        ::corner_$command {*}\$args -corner $corner
      "
    }
    source $::env(PLATFORM_DIR)/setRC.tcl
    foreach command {set_layer_rc set_wire_rc} {
      rename ::$command {}
      rename ::corner_$command ::$command
    }
  }
}

proc load_stage {name} {
  read_db $::env(STAGE_DIR)/$name.odb
  read_sdc $::env(SDC_FILE)
  read_rc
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

proc report_corners {stage} {
  foreach corner {slow fast} {
    puts [format "timing %s %s: setup WNS %.3f ns, TNS %.2f ns, hold WNS %.3f ns, TNS %.2f ns" $stage $corner \
      [sta::worst_slack -corner $corner -max] [sta::total_negative_slack -corner $corner -max] \
      [sta::worst_slack -corner $corner -min] [sta::total_negative_slack -corner $corner -min]]
  }
}
