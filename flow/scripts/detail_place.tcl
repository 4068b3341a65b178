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

# Input buffers beside their ports when they stand farther than
# PORT_BUFFERS_AT_PORTS um (Manhattan) from them; 0 or unset, none is
# moved. A port buffer's one load is often a lane pin far from the port,
# and the placer may leave the buffer anywhere on the line between them: in
# run T4 the south inputs' buffers (adc2_data, adc3_data) stood at the
# middle lanes' pins, 1,040 um from their ports at the foot of the centre
# channel, with no cell to drive that wire but the port (slew up to
# 1.84 ns at slow after routing). Beside the port, the buffer drives the
# long wire and the repair below sizes or buffers it. Run T5 moved all 340
# port buffers, inputs and outputs, and its global route came out 3 ns
# worse; run T10 moves only the inputs farther than the distance.
if {[info exists ::env(PORT_BUFFERS_AT_PORTS)] && $::env(PORT_BUFFERS_AT_PORTS) > 0} {
  set reach [dbu $::env(PORT_BUFFERS_AT_PORTS)]
  set core [$block getCoreArea]
  set moved 0
  foreach bterm [$block getBTerms] {
    set net [$bterm getNet]
    if {$net eq "NULL" || [$net getSigType] in {POWER GROUND CLOCK} || [$bterm getIoType] ne "INPUT"} {
      continue
    }
    set port [$bterm getBBox]
    set px [expr {([$port xMin] + [$port xMax]) / 2}]
    set py [expr {([$port yMin] + [$port yMax]) / 2}]
    foreach iterm [$net getITerms] {
      set inst [$iterm getInst]
      if {![regexp {^input[0-9]+$} [$inst getName]]} {
        continue
      }
      lassign [$inst getLocation] ix iy
      if {abs($ix - $px) + abs($iy - $py) <= $reach} {
        continue
      }
      set master [$inst getMaster]
      set x [expr {min(max($px, [$core xMin]), [$core xMax] - [$master getWidth])}]
      set y [expr {min(max($py, [$core yMin]), [$core yMax] - [$master getHeight])}]
      $inst setLocation $x $y
      incr moved
    }
  }
  puts "place: $moved input buffers farther than $::env(PORT_BUFFERS_AT_PORTS) um from their ports moved beside them"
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
