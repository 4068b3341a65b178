source $::env(FLOW_DIR)/scripts/load_corners.tcl
load_stage placed
set block [ord::get_db_block]

# The memories leave the tree here and get a branch of their own below,
# which the tree builder would otherwise balance to the register leaves.
set srams [find_insts RM_IHPSG13_1P_512x64*]
foreach sram $srams {
  [$sram findITerm A_CLK] disconnect
}

# clock tree, fanout 8 at most on every level
set start [clock seconds]
clock_tree_synthesis -buf_list {sg13g2_buf_4 sg13g2_buf_8} -root_buf sg13g2_buf_8 \
  -sink_clustering_enable -sink_clustering_size $::env(CTS_CLUSTER_SIZE) \
  -sink_clustering_max_diameter $::env(CTS_CLUSTER_DIAMETER) \
  -distance_between_buffers $::env(CTS_BUF_DISTANCE) -apply_ndr none -repair_clock_nets
puts "cts: tree built in [expr {[clock seconds] - $start}] s"

set ::clock_tree_built 1
read_sdc $::env(SDC_FILE)
estimate_parasitics -placement
set leaf_mean [mean_clock_arrival clk slow]
puts [format "cts: mean register arrival %.3f ns slow, %.3f ns fast" $leaf_mean [mean_clock_arrival clk fast]]

proc slow_arrival {pin} {
  sta::worst_slack -max
  set times [::clock_arrival::at_vertex [lindex [[get_pins $pin] vertices] 0] rise 1]
  if {![dict exists $times clk slow]} {
    return {}
  }
  return [sta::time_sta_ui [dict get $times clk slow]]
}

proc distance {first second} {
  lassign $first x1 y1
  lassign $second x2 y2
  return [expr {abs($x1 - $x2) + abs($y1 - $y2)}]
}

# ungated tree nets, each with its driver's slow arrival and position
set taps {}
foreach inst [$block getInsts] {
  set master [[$inst getMaster] getName]
  if {![string match sg13g2_buf_* $master]} {
    continue
  }
  set output [$inst findITerm X]
  set net [$output getNet]
  if {$net eq "NULL" || [$net getSigType] ne "CLOCK"} {
    continue
  }
  set arrival [slow_arrival [$inst getName]/X]
  if {$arrival eq ""} {
    continue
  }
  lappend taps [list $net $arrival [lrange [$output getAvgXY] 1 2]]
}

# Each SRAM gets a buffer at its clock pin, fed from the nearest tree net
# that brings the pin ADVANCE ahead of the mean register arrival. Its input
# hold at the slow corner needs the advance, and its read path the time.
set advance $::env(SRAM_CLOCK_ADVANCE)
set buffer_delay $::env(SRAM_CLOCK_BUFFER_DELAY)
set buffer_master [[ord::get_db] findMaster sg13g2_buf_4]
set halo [dbu $::env(MACRO_HALO)]
foreach sram $srams {
  set pin [$sram findITerm A_CLK]
  set pin_xy [lrange [$pin getAvgXY] 1 2]
  set wanted [expr {$leaf_mean - $advance - $buffer_delay}]
  set best {}
  foreach tap $taps {
    lassign $tap net arrival xy
    if {abs($arrival - $wanted) > 0.08} {
      continue
    }
    set cost [distance $xy $pin_xy]
    if {$best eq "" || $cost < [lindex $best 0]} {
      set best [list $cost $net $arrival]
    }
  }
  if {$best eq ""} {
    error "cts: no tree net near [format %.2f $wanted] ns for [$sram getName]"
  }
  lassign $best cost net arrival

  set name [string map {/ _ \\ {} [ {} ] {}} [$sram getName]]
  set buffer [odb::dbInst_create $block $buffer_master ${name}_clock_buffer]
  set branch [odb::dbNet_create $block ${name}_clock]
  $branch setSigType CLOCK
  [$buffer findITerm A] connect $net
  [$buffer findITerm X] connect $branch
  $pin connect $branch
  lassign $pin_xy x y
  set row_y [expr {[$sram getOrient] eq "MX" ? $y + $halo : $y - $halo - [dbu 3.78]}]
  $buffer setLocation $x $row_y
  $buffer setPlacementStatus PLACED
  puts [format "cts: %s fed from %s (%.3f ns, %.0f um away)" [$sram getName] [$net getName] \
    $arrival [microns $cost]]
}
global_connect
detailed_placement
estimate_parasitics -placement
foreach sram $srams {
  set arrival [slow_arrival [$sram getName]/A_CLK]
  puts [format "cts: %s clock at %.3f ns slow, %.3f ns ahead of the registers" [$sram getName] \
    $arrival [expr {$leaf_mean - $arrival}]]
}
report_corners tree

# trunks, every clock net that drives no register, gate or memory

# The platform's rule names only Metal4 and Metal5, and parasitic estimates
# on global routes crash on a trunk's pin stubs below them, so the rule gets
# the minimum width and spacing of Metal1 to Metal3.
set tech [[ord::get_db] getTech]
set rule [$tech findNonDefaultRule CLOCK_TRUNK]
foreach name {Metal1 Metal2 Metal3} {
  set layer [$tech findLayer $name]
  if {[$rule getLayerRule $layer] eq "NULL"} {
    set layer_rule [odb::dbTechLayerRule_create $rule $layer]
    $layer_rule setWidth [$layer getWidth]
    $layer_rule setSpacing [$layer getSpacing]
  }
}
set trunks 0
foreach net [$block getNets] {
  if {[$net getSigType] ne "CLOCK"} {
    continue
  }
  set trunk 1
  foreach iterm [$net getITerms] {
    if {[$iterm getIoType] eq "INPUT" && ![string match sg13g2_buf_* [[[$iterm getInst] getMaster] getName]]} {
      set trunk 0
    }
  }
  if {$trunk} {
    $net setNonDefaultRule $rule
    incr trunks
  }
}
puts "cts: CLOCK_TRUNK on $trunks nets"

# timing repair after the tree, with port budgets following it
read_rc
estimate_parasitics -placement
repair_timing -setup -setup_margin $::env(SETUP_SLACK_MARGIN) -sequence "sizeup,swap"
repair_timing -hold -hold_margin $::env(HOLD_SLACK_MARGIN) -setup_margin 0.0
detailed_placement
check_placement -verbose
global_connect
estimate_parasitics -placement
report_corners cts_func
set report $::env(STAGE_DIR)/clock_tree.sram_hold.rpt
close [open $report w]
foreach sram $srams {
  report_checks -path_delay min -to [get_pins [$sram getName]/A_*] -format end \
    -group_path_count 200 -endpoint_path_count 1 >> $report
}
save_stage clock_tree
