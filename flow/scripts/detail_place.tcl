source $::env(FLOW_DIR)/scripts/load.tcl
source $::env(FLOW_DIR)/scripts/report.tcl
load_stage global_place
set block [ord::get_db_block]

# memory read registers onto the SRAM pins
foreach sram [find_insts RM_IHPSG13_1P_512x64*] {
  set bbox [$sram getBBox]
  set pin_side [expr {[$sram getOrient] eq "MX" ? [$bbox yMax] : [$bbox yMin]}]
  set offset [ord::microns_to_dbu [expr {$::env(MACRO_HALO) + 2.0}]]
  set row_y [expr {[$sram getOrient] eq "MX" ? $pin_side + $offset : $pin_side - $offset - [dbu 3.78]}]
  foreach iterm [$sram getITerms] {
    if {![string match {A_DOUT*} [[$iterm getMTerm] getName]] || [$iterm getNet] eq "NULL"} {
      continue
    }
    lassign [$iterm getAvgXY] found x y
    foreach load [[$iterm getNet] getITerms] {
      set inst [$load getInst]
      if {$inst ne $sram && [string match sg13g2_sdf* [[$inst getMaster] getName]]} {
        $inst setLocation $x $row_y
      }
    }
  }
}

# electrical repair and legal placement, with the test inputs free so that
# the resizer also buffers the scan enable and reset bypass nets
set test_ports [get_ports {scan_en test_mode}]
unset_case_analysis $test_ports
estimate_parasitics -placement
repair_design -slew_margin 10 -cap_margin 10
read_sdc $::env(SDC_FILE)
estimate_parasitics -placement
puts [format "timing repair_design: setup WNS %.3f ns" [sta::time_sta_ui [sta::worst_slack_cmd max]]]

# ABC's area script leaves the long paths in minimum sizes, so they are sized
# up before legalization, without new buffers, which the resizer strings along
# side paths here
repair_timing -setup -setup_margin 0.0 -sequence "sizeup,swap"
detailed_placement
check_placement -verbose
global_connect
estimate_parasitics -placement
report_stage detail_place
save_stage placed
