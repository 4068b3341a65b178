source $::env(FLOW_DIR)/scripts/load_corners.tcl
set ::clock_tree_built 1
load_stage cts
source $::env(PLATFORM_DIR)/fastroute.tcl
set block [ord::get_db_block]

# The global router closes its top routing layer over a block whose next
# layer down is obstructed, which would shut TopMetal1 over the lanes. It is
# given one layer more at no capacity, so that TopMetal1 stays open there and
# no signal reaches the layer above.
# TopMetal1 wires stand at their width and spacing apart. On the platform's
# closer tracks the global router also takes TopMetal1 for a fat-via layer
# and halves its tracks over the lanes.
if {[info exists ::env(TOPMETAL1_PITCH)]} {
  set layer [[[ord::get_db] getTech] findLayer TopMetal1]
  odb::dbTrackGrid_destroy [$block findTrackGrid $layer]
  set pitch $::env(TOPMETAL1_PITCH)
  make_tracks TopMetal1 -x_offset [expr {$pitch / 2}] -x_pitch $pitch -y_offset [expr {$pitch / 2}] -y_pitch $pitch
}
if {[info exists ::env(ROUTING_ADJUSTMENTS)]} {
  foreach {layer adjustment} $::env(ROUTING_ADJUSTMENTS) {
    set_global_routing_layer_adjustment $layer $adjustment
  }
}
if {[info exists ::env(ROUTING_CEILING)]} {
  set_routing_layers -signal $::env(MIN_ROUTING_LAYER)-$::env(ROUTING_CEILING) -clock Metal4-Metal5
  set_global_routing_layer_adjustment $::env(ROUTING_CEILING) 1.0
}

# The hardened blocks' abstracts carry no antenna values, so a diode goes
# beside each block input and beside each gate that a block output drives.
set diode_master [[ord::get_db] findMaster sg13g2_antennanp]
set diodes 0
foreach inst [$block getInsts] {
  if {![[$inst getMaster] isBlock] || [string match RM_IHPSG13_* [[$inst getMaster] getName]]} {
    continue
  }
  set box [$inst getBBox]
  foreach iterm [$inst getITerms] {
    set net [$iterm getNet]
    if {$net eq "NULL" || [$net getSigType] in {POWER GROUND}} {
      continue
    }
    set targets {}
    if {[$iterm getIoType] eq "INPUT"} {
      lappend targets $iterm
    } else {
      foreach load [$net getITerms] {
        if {[$load getIoType] eq "INPUT" && ![[[$load getInst] getMaster] isBlock]} {
          lappend targets $load
        }
      }
    }
    foreach target $targets {
      lassign [lrange [$target getAvgXY] 1 2] x y
      if {[$target getInst] eq $inst} {
        set x [expr {$x <= [$box xMin] ? $x - [dbu 4] : $x >= [$box xMax] ? $x + [dbu 2] : $x}]
        set y [expr {$y <= [$box yMin] ? $y - [dbu 8] : $y >= [$box yMax] ? $y + [dbu 4] : $y}]
      }
      set diode [odb::dbInst_create $block $diode_master block_diode_$diodes]
      [$diode findITerm A] connect $net
      $diode setLocation $x $y
      $diode setPlacementStatus PLACED
      incr diodes
    }
  }
}
if {$diodes} {
  puts "route: $diodes diodes beside the hardened blocks' pins"
  detailed_placement
  check_placement -verbose
  global_connect
}

# global route
set start [clock seconds]
pin_access
set iterations [expr {[info exists ::env(CONGESTION_ITERATIONS)] ? $::env(CONGESTION_ITERATIONS) : 30}]
set congestion $::env(STAGE_DIR)/global_route.congestion.rpt

global_route -congestion_iterations $iterations -congestion_report_file $congestion -verbose
puts "route: global route in [expr {[clock seconds] - $start}] s"
estimate_parasitics -global_routing
report_corners global_route
report_checks -path_delay max -fields {slew cap fanout} -digits 3 > $::env(STAGE_DIR)/global_route.before_repair.rpt

# setup and hold on the global routes, repaired only where they miss
repair_timing -setup -setup_margin $::env(SETUP_SLACK_MARGIN) -sequence "sizeup,swap"
repair_timing -hold -hold_margin $::env(HOLD_SLACK_MARGIN) -setup_margin 0.0
# The lane of run T19 stopped here on GRT-0116 in the incremental route: three nets of a resized gate kept
# guides that missed its moved pins. The repaired cells are legalized and every net is routed again instead.
detailed_placement
global_route -congestion_iterations $iterations -congestion_report_file $::env(STAGE_DIR)/global_route.repair_congestion.rpt

# antennas
# GLOBAL_ANTENNA_ARGS: the top repairs with diodes alone, since in run T2
# the parasitic estimate after the repair crashed (signal 11 in
# MakeWireParasitics::layerRC) on the global routes that the jumpers changed
set antenna_args [expr {[info exists ::env(GLOBAL_ANTENNA_ARGS)] ? $::env(GLOBAL_ANTENNA_ARGS) : {}}]
repair_antennas sg13g2_antennanp -iterations 5 -ratio_margin 30 {*}$antenna_args
check_placement -verbose
global_connect
check_antennas

estimate_parasitics -global_routing
report_corners global_route_repaired
set report $::env(STAGE_DIR)/global_route.timing.rpt
report_checks -path_delay max -format end -group_path_count 20 > $report
report_checks -path_delay min -format end -group_path_count 20 >> $report
report_checks -path_delay max -fields {slew cap fanout} -digits 3 >> $report
report_check_types -max_slew -max_capacitance -max_fanout -violators >> $report
report_design_area
save_stage global_route
