source $::env(FLOW_DIR)/scripts/load_corners.tcl
load_stage placed
set block [ord::get_db_block]
set buffer_master [[ord::get_db] findMaster $::env(TRUNK_BUFFER)]

# The lanes and memories leave the tree here. The lanes get their own trunk
# below, and the memories a branch each, which the tree builder would
# otherwise balance to the register leaves.
set lanes [lsort -command {apply {{a b} {string compare [$a getName] [$b getName]}}} [find_insts read_lane]]
set srams [find_insts RM_IHPSG13_1P_512x64*]
set clk_port [$block findBTerm clk]
set clk_net [$clk_port getNet]
foreach lane $lanes {
  [$lane findITerm clk] disconnect
}
foreach sram $srams {
  [$sram findITerm A_CLK] disconnect
}

# register tree, fanout 8 at most on every level
set start [clock seconds]
clock_tree_synthesis -buf_list {sg13g2_buf_4 sg13g2_buf_8} -root_buf sg13g2_buf_8 \
  -sink_clustering_enable -sink_clustering_size $::env(CTS_CLUSTER_SIZE) \
  -sink_clustering_max_diameter $::env(CTS_CLUSTER_DIAMETER) \
  -distance_between_buffers $::env(CTS_BUF_DISTANCE) -apply_ndr none -repair_clock_nets
puts "cts: tree built in [expr {[clock seconds] - $start}] s"

# Where a tree's sinks lie closer together than the buffer distance, the
# builder drops the H-tree's inner levels and its root drives every leaf
# buffer (run T2: clkbuf_0_hclk drove 16, over the kit's fanout limit of 8).
# Such a net's loads are split by position into groups of 8 at most, each
# behind a buffer of its own at the group's centre.
set split_master [[ord::get_db] findMaster sg13g2_buf_8]
foreach net [[ord::get_db_block] getNets] {
  if {[$net getSigType] ne "CLOCK"} {
    continue
  }
  set loads [lsearch -all -inline -not -exact [lmap iterm [$net getITerms] {
    expr {[$iterm isInputSignal] && ![string match *antenna* [[[$iterm getInst] getMaster] getName]] ? $iterm : ""}
  }] {}]
  if {[llength $loads] <= 8} {
    continue
  }
  set loads [lsort -command {apply {{a b} {
    expr {[lindex [$a getAvgXY] 2] - [lindex [$b getAvgXY] 2]}
  }}} $loads]
  set groups [expr {([llength $loads] + 7) / 8}]
  set size [expr {([llength $loads] + $groups - 1) / $groups}]
  for {set group 0} {$group < $groups} {incr group} {
    set members [lrange $loads [expr {$group * $size}] [expr {($group + 1) * $size - 1}]]
    set x 0
    set y 0
    foreach iterm $members {
      lassign [$iterm getAvgXY] ok ix iy
      set x [expr {$x + $ix}]
      set y [expr {$y + $iy}]
    }
    set name "[$net getName]_split$group"
    set buffer [odb::dbInst_create [ord::get_db_block] $split_master $name]
    set output [odb::dbNet_create [ord::get_db_block] ${name}_net]
    $output setSigType CLOCK
    foreach iterm $members {
      $iterm disconnect
      $iterm connect $output
    }
    [$buffer findITerm A] connect $net
    [$buffer findITerm X] connect $output
    $buffer setLocation [expr {$x / [llength $members]}] [expr {$y / [llength $members]}]
    $buffer setPlacementStatus PLACED
  }
  puts "cts: [$net getName] drove [llength $loads] clock loads, now $groups buffers"
}

set ::clock_tree_built 1
read_sdc $::env(SDC_FILE)
estimate_parasitics -placement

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

proc add_buffer {name input_net x y} {
  global block buffer_master
  set buffer [odb::dbInst_create $block $buffer_master $name]
  set output [odb::dbNet_create $block ${name}_clk]
  $output setSigType CLOCK
  [$buffer findITerm A] connect $input_net
  [$buffer findITerm X] connect $output
  $buffer setLocation [expr {int($x)}] [expr {int($y)}]
  $buffer setPlacementStatus PLACED
  return $output
}

set tree_mean [mean_clock_arrival clk slow]
puts [format "cts: register tree mean arrival %.3f ns slow" $tree_mean]

# lane trunk: from the clock pin west along the north strip's south edge to
# the centre channel, down the channel to the crossing of the channels, and
# there to a buffer beside each lane's clock pin
lassign $lanes lane0 lane1 lane2 lane3
set channel_x [expr {([[$lane0 getBBox] xMax] + [[$lane1 getBBox] xMin]) / 2}]
set crossing_y [expr {([[$lane0 getBBox] yMax] + [[$lane2 getBBox] yMin]) / 2}]
set strip_y [expr {[[$lane2 getBBox] yMax] + [dbu 10]}]
set port_box [[lindex [$clk_port getBPins] 0] getBBox]
set port_x [expr {([$port_box xMin] + [$port_box xMax]) / 2}]
set port_y [$port_box yMin]

# buffers spread evenly from the pin to the channel, then one in the window
# that the floorplan leaves at the lanes' clock pins, and one at the crossing
set corners [list [list $port_x [expr {$port_y - [dbu 10]}]] [list $port_x $strip_y] [list $channel_x $strip_y]]
set length 0
foreach from [lrange $corners 0 end-1] to [lrange $corners 1 end] {
  set length [expr {$length + [distance $from $to]}]
}
set segments [expr {max(1, int(ceil($length / double([dbu $::env(TRUNK_BUF_DISTANCE)]))))}]
set points {}
for {set index 0} {$index < $segments} {incr index} {
  set along [expr {$length * $index / double($segments)}]
  foreach from [lrange $corners 0 end-1] to [lrange $corners 1 end] {
    set piece [distance $from $to]
    if {$along <= $piece} {
      lassign $from x1 y1
      lassign $to x2 y2
      set fraction [expr {$piece ? $along / double($piece) : 0.0}]
      lappend points [list [expr {$x1 + ($x2 - $x1) * $fraction}] [expr {$y1 + ($y2 - $y1) * $fraction}]]
      break
    }
    set along [expr {$along - $piece}]
  }
}
set window_y [lindex [[$lane2 findITerm clk] getAvgXY] 2]
lappend points [list $channel_x $strip_y] [list $channel_x $window_y] [list $channel_x $crossing_y]

set net $clk_net
set index 0
foreach point $points {
  lassign $point x y
  set net [add_buffer lane_trunk_$index $net $x $y]
  incr index
}
foreach lane $lanes {
  set pin [$lane findITerm clk]
  lassign [lrange [$pin getAvgXY] 1 2] x y
  set x [expr {$x < $channel_x ? $x + [dbu 2] : $x - [dbu 6]}]
  set name [string map {/ _} [$lane getName]]
  set branch [add_buffer ${name}_clock_buffer $net $x $y]
  $pin connect $branch
}
detailed_placement
estimate_parasitics -placement

# The lanes' registers lie the lane's own insertion delay behind the lane's
# clock pin, so the register tree is delayed at its root by a buffer chain
# to meet them. The chain's buffers track the lane's tree across corners
# better than delay cells would.
set insertion $::env(LANE_INSERTION)
set lane_arrivals [lmap lane $lanes {slow_arrival [$lane getName]/clk}]
set lane_mean [expr {([tcl::mathop::+ {*}$lane_arrivals]) / [llength $lanes]}]
set wanted [expr {$lane_mean + $insertion - $tree_mean}]
puts [format "cts: lane pins at %s ns slow, registers %.3f ns behind, register tree short by %.3f ns" \
  [join [lmap arrival $lane_arrivals {format %.3f $arrival}] " "] $insertion $wanted]

set roots {}
foreach iterm [$clk_net getITerms] {
  if {![string match lane_trunk_* [[$iterm getInst] getName]]} {
    lappend roots $iterm
  }
}
set root_box [[[lindex $roots 0] getInst] getBBox]
set root_x [$root_box xMin]
set root_y [$root_box yMin]
set delay_master [[ord::get_db] findMaster $::env(ROOT_DELAY_BUFFER)]
set chain 0

proc add_root_delay {count} {
  global block delay_master roots root_x root_y chain
  for {set index 0} {$index < $count} {incr index} {
    set buffer [odb::dbInst_create $block $delay_master root_delay_$chain]
    set output [odb::dbNet_create $block root_delay_${chain}_clk]
    $output setSigType CLOCK
    [$buffer findITerm A] connect [[lindex $roots 0] getNet]
    [$buffer findITerm X] connect $output
    foreach iterm $roots {
      $iterm disconnect
      $iterm connect $output
    }
    $buffer setLocation $root_x [expr {$root_y - [dbu 3.78] * ($chain + 1)}]
    $buffer setPlacementStatus PLACED
    incr chain
  }
  detailed_placement
  estimate_parasitics -placement
  return [expr {[mean_clock_arrival clk slow] - $::tree_mean}]
}

# one buffer to learn a stage's delay, then the rest in one step
set added 0.0
if {$wanted > $::env(LANE_BALANCE_TOLERANCE)} {
  set added [add_root_delay 1]
  set stage $added
  while {$added < $wanted - $::env(LANE_BALANCE_TOLERANCE)} {
    if {$chain >= $::env(ROOT_CHAIN_LIMIT)} {
      error "cts: root chain of $chain buffers still short by [format %.3f [expr {$wanted - $added}]] ns"
    }
    set count [expr {max(1, int(round(($wanted - $added) / $stage)))}]
    set added [add_root_delay $count]
  }
}
set register_mean [mean_clock_arrival clk slow]
puts [format "cts: %d root buffers, registers at %.3f ns slow, lane registers at %.3f ns" \
  $chain $register_mean [expr {$lane_mean + $insertion}]]

# ungated tree nets, each with its driver's slow arrival and position
set taps {}
foreach inst [$block getInsts] {
  set master [[$inst getMaster] getName]
  if {![string match sg13g2_buf_* $master] || [string match lane_trunk_* [$inst getName]]
      || [string match *_clock_buffer [$inst getName]]} {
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
# that brings the pin ADVANCE ahead of the mean register arrival, or up to
# 0.3 ns more. Its input hold at the slow corner needs the advance, and its
# read path the time; its inputs have time to spare.
set advance $::env(SRAM_CLOCK_ADVANCE)
set buffer_delay $::env(SRAM_CLOCK_BUFFER_DELAY)
set sram_buffer [[ord::get_db] findMaster sg13g2_buf_4]
set halo [dbu $::env(MACRO_HALO)]
foreach sram $srams {
  set pin [$sram findITerm A_CLK]
  set pin_xy [lrange [$pin getAvgXY] 1 2]
  set wanted [expr {$register_mean - $advance - $buffer_delay}]
  set best {}
  foreach tap $taps {
    lassign $tap net arrival xy
    if {$arrival > $wanted + 0.05 || $arrival < $wanted - 0.3} {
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
  set buffer [odb::dbInst_create $block $sram_buffer ${name}_clock_buffer]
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
    $arrival [expr {$register_mean - $arrival}]]
}
foreach lane $lanes {
  set arrival [slow_arrival [$lane getName]/clk]
  puts [format "cts: %s clock pin at %.3f ns slow, its registers %.3f ns from the top's" [$lane getName] \
    $arrival [expr {$arrival + $insertion - $register_mean}]]
}
report_corners tree

# trunks, every clock net that drives only clock buffers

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
