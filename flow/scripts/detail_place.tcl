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

# Port buffers beside their ports (PORT_BUFFERS_AT_PORTS = 1). A port
# buffer's one load or driver is often a lane pin far from the port, and the
# placer may leave the buffer anywhere on the line between them: in run T4
# the south inputs' buffers stood at the lanes' pins, 1,040 um from their
# ports, with no cell to drive that wire but the port (slew up to 1.84 ns
# at slow after routing). Beside the port, the buffer drives the long wire
# and the repair below buffers it.
if {[info exists ::env(PORT_BUFFERS_AT_PORTS)] && $::env(PORT_BUFFERS_AT_PORTS)} {
  set core [$block getCoreArea]
  set moved 0
  foreach bterm [$block getBTerms] {
    set net [$bterm getNet]
    if {$net eq "NULL" || [$net getSigType] in {POWER GROUND CLOCK}} {
      continue
    }
    set port [$bterm getBBox]
    foreach iterm [$net getITerms] {
      set inst [$iterm getInst]
      if {![regexp {^(input|output)[0-9]+$} [$inst getName]]} {
        continue
      }
      set master [$inst getMaster]
      set x [expr {min(max(([$port xMin] + [$port xMax]) / 2, [$core xMin]), [$core xMax] - [$master getWidth])}]
      set y [expr {min(max(([$port yMin] + [$port yMax]) / 2, [$core yMin]), [$core yMax] - [$master getHeight])}]
      $inst setLocation $x $y
      incr moved
    }
  }
  puts "place: $moved port buffers moved beside their ports"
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
