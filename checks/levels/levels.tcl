set failures {}
set lines {}

proc fail {message} {
  lappend ::failures $message
}

proc say {line} {
  lappend ::lines $line
}

proc um {value} {
  return [format %.2f [expr {$value / 1000.0}]]
}

proc load {what path} {
  if {![file readable $path]} {
    fail "$what $path is missing"
    return {}
  }
  set db [odb::read_db [odb::dbDatabase_create] $path]
  set block [[$db getChip] getBlock]
  if {[$block getDefUnits] != 1000} {
    error "$path has [$block getDefUnits] database units a micron, not 1000"
  }
  return $block
}

set lane_block [load "lane database" $::env(LANE_DB)]
set top_block [load "top database" $::env(TOP_DB)]
set lane_placed [load "placed lane database" $::env(LANE_DB_PLACED)]
set top_placed [load "placed top database" $::env(TOP_DB_PLACED)]
say "lane database $::env(LANE_DB), placed $::env(LANE_DB_PLACED)"
say "top database $::env(TOP_DB), placed $::env(TOP_DB_PLACED)"
say "clock arrivals from $::env(TIMING_DIR)"
say "bars: read_lane floorplan utilization $::env(UTILIZATION_TARGET)% within $::env(FLOORPLAN_TOLERANCE) point on the placed netlist,\
 routed utilization $::env(UTILIZATION_TARGET)% within $::env(UTILIZATION_TOLERANCE) points,\
 channels at most $::env(CHANNEL_MAX) um, south lanes at least $::env(SOUTH_CLEARANCE) um from the die edge,\
 lane registers within $::env(LEVEL_SKEW_MAX) ns of the top's, the lane's view within $::env(VIEW_ERROR_MAX) ns of flat"
say ""

# utilization: standard cells and macros over the core, fill left out, and
# on request the buffers of timing-driven placement
proc placement_buffer {inst} {
  return [string match place* [lindex [split [$inst getName] /] end]]
}

proc utilization {block {netlist_only 0}} {
  set cells 0.0
  set macros 0.0
  set fill 0.0
  set counted 0
  foreach inst [$block getInsts] {
    set master [$inst getMaster]
    if {$netlist_only && [placement_buffer $inst]} {
      continue
    }
    set area [expr {[$master getWidth] * double([$master getHeight])}]
    if {[$master isBlock]} {
      set macros [expr {$macros + $area}]
    } elseif {[string match sg13g2_fill_* [$master getName]]} {
      set fill [expr {$fill + $area}]
    } else {
      set cells [expr {$cells + $area}]
      incr counted
    }
  }
  set core [$block getCoreArea]
  set area [expr {[$core dx] * double([$core dy])}]
  return [list $cells $macros $fill $area $counted]
}

set target $::env(UTILIZATION_TARGET)
set tolerance $::env(UTILIZATION_TOLERANCE)
say "utilization"
foreach {level block} [list read_lane $lane_block reschen_raw $top_block] {
  if {$block eq ""} {
    continue
  }
  lassign [utilization $block] cells macros fill area counted
  set used [expr {100.0 * ($cells + $macros) / $area}]
  say [format "  %-11s %6d cells %10.0f um2, macros %10.0f um2, fill %9.0f um2, core %10.0f um2: %.1f%%" \
    $level $counted [expr {$cells / 1e6}] [expr {$macros / 1e6}] [expr {$fill / 1e6}] [expr {$area / 1e6}] $used]
  if {$level eq "read_lane"} {
    if {abs($used - $target) > $tolerance} {
      fail [format "read_lane utilization %.1f%% is not within %s points of %s%%" $used $tolerance $target]
    }
  } else {
    set open [expr {$area - $macros}]
    say [format "  %-11s its own cells over the core outside the lanes and SRAMs: %.1f%% (no target)" \
      $level [expr {100.0 * $cells / $open}]]
  }
}
say ""

# floorplan utilization on the placed netlist: synthesis, scan, ties, port buffers and spares, without
# the buffers that timing-driven placement adds, which count as growth
say "floorplan utilization on the placed netlist"
if {$lane_placed ne ""} {
  lassign [utilization $lane_placed 1] cells macros fill area counted
  set used [expr {100.0 * ($cells + $macros) / $area}]
  say [format "  %-11s %6d cells %10.0f um2, macros %10.0f um2, core %10.0f um2: %.1f%%" \
    read_lane $counted [expr {$cells / 1e6}] [expr {$macros / 1e6}] [expr {$area / 1e6}] $used]
  if {abs($used - $target) > $::env(FLOORPLAN_TOLERANCE)} {
    fail [format "read_lane floorplan utilization %.1f%% is not within %s point of %s%%" $used $::env(FLOORPLAN_TOLERANCE) $target]
  }
}
say ""

# growth from the placed netlist to the routed one, by the name each step gives its cells
proc cause {name} {
  set leaf [lindex [split $name /] end]
  foreach {pattern cause} {
    clkbuf_* "clock tree" clkload* "clock tree" delaybuf_* "clock tree" *clk* "clock tree" *clock_buffer "clock tree"
    scan_*_buffer "scan ports"
    hold* "hold repair" ANTENNA_* "antenna diodes" block_diode_* "antenna diodes"
    fanout* "design repair" rebuffer* "design repair" split* "design repair" max_* "design repair"
    wire* "design repair" load_slew* "design repair" eco_* "routed ECO" place* "placement repair"
  } {
    if {[string match $pattern $leaf]} {
      return $cause
    }
  }
  return "other"
}

foreach {level placed routed} [list read_lane $lane_placed $lane_block reschen_raw $top_placed $top_block] {
  if {$placed eq "" || $routed eq ""} {
    continue
  }
  set before {}
  foreach inst [$placed getInsts] {
    set master [$inst getMaster]
    if {![$master isBlock] && ![placement_buffer $inst]} {
      dict set before [$inst getName] [expr {[$master getWidth] * double([$master getHeight])}]
    }
  }
  set counts {}
  set areas {}
  set resized 0.0
  set removed [dict size $before]
  foreach inst [$routed getInsts] {
    set master [$inst getMaster]
    if {[$master isBlock] || [string match sg13g2_fill_* [$master getName]]} {
      continue
    }
    set name [$inst getName]
    set area [expr {[$master getWidth] * double([$master getHeight])}]
    if {[dict exists $before $name]} {
      set resized [expr {$resized + $area - [dict get $before $name]}]
      incr removed -1
      continue
    }
    set reason [cause $name]
    dict incr counts $reason
    dict set areas $reason [expr {([dict exists $areas $reason] ? [dict get $areas $reason] : 0.0) + $area}]
  }
  say "growth of $level from the placed netlist ([dict size $before] cells) to the routed one"
  foreach reason [lsort [dict keys $counts]] {
    say [format "  %-16s %6d cells %10.0f um2" $reason [dict get $counts $reason] [expr {[dict get $areas $reason] / 1e6}]]
  }
  say [format "  %-16s %6s       %10.0f um2" "resized cells" "" [expr {$resized / 1e6}]]
  say [format "  %-16s %6d cells" "removed cells" $removed]
  say ""
}

# channels of the top between the lanes, the SRAMs and the core edge
proc blocks_of {block pattern} {
  set found {}
  foreach inst [$block getInsts] {
    if {[[$inst getMaster] isBlock] && [string match $pattern [[$inst getMaster] getName]]} {
      lappend found $inst
    }
  }
  return $found
}

proc centre {inst axis} {
  set box [$inst getBBox]
  return [expr {$axis eq "x" ? ([$box xMin] + [$box xMax]) / 2 : ([$box yMin] + [$box yMax]) / 2}]
}

proc channel {name width {least 0}} {
  set most [expr {$::env(CHANNEL_MAX) * 1000}]
  say [format "  %-52s %8s um" $name [um $width]]
  if {$width > $most} {
    fail "$name is [um $width] um, wider than $::env(CHANNEL_MAX) um"
  }
  if {$width < $least} {
    fail "$name is [um $width] um, less than [um $least] um"
  }
}

if {$top_block ne ""} {
  set core [$top_block getCoreArea]
  set die [$top_block getDieArea]
  set lanes [blocks_of $top_block read_lane]
  set srams [blocks_of $top_block RM_IHPSG13_*]
  say "channels of the top"
  if {[llength $lanes] != 4} {
    fail "the top holds [llength $lanes] read_lane blocks, not 4"
  } else {
    set by_y [lsort -command {apply {{a b} {expr {[centre $a y] - [centre $b y]}}}} $lanes]
    set south [lsort -command {apply {{a b} {expr {[centre $a x] - [centre $b x]}}}} [lrange $by_y 0 1]]
    set north [lsort -command {apply {{a b} {expr {[centre $a x] - [centre $b x]}}}} [lrange $by_y 2 3]]
    foreach row [list $south $north] label {south north} {
      lassign $row west east
      channel "centre channel, $label lanes" [expr {[[$east getBBox] xMin] - [[$west getBBox] xMax]}] 1
      channel "[$west getName] to the west core edge" [expr {[[$west getBBox] xMin] - [$core xMin]}]
      channel "[$east getName] to the east core edge" [expr {[$core xMax] - [[$east getBBox] xMax]}]
    }
    foreach lower $south upper $north {
      channel "channel between [$lower getName] and [$upper getName]" \
        [expr {[[$upper getBBox] yMin] - [[$lower getBBox] yMax]}] 1
      channel "[$lower getName] to the south core edge" [expr {[[$lower getBBox] yMin] - [$core yMin]}]
      set clearance [expr {[[$lower getBBox] yMin] - [$die yMin]}]
      say [format "  %-52s %8s um" "[$lower getName] to the south die edge" [um $clearance]]
      if {$clearance < $::env(SOUTH_CLEARANCE) * 1000} {
        fail "[$lower getName] is [um $clearance] um from the south die edge, less than $::env(SOUTH_CLEARANCE) um"
      }
    }
  }
  if {[llength $srams] != 2} {
    fail "the top holds [llength $srams] SRAMs, not 2"
  } else {
    lassign [lsort -command {apply {{a b} {expr {[centre $a x] - [centre $b x]}}}} $srams] west east
    channel "channel between the SRAMs" [expr {[[$east getBBox] xMin] - [[$west getBBox] xMax]}] 1
    channel "[$west getName] to the west core edge" [expr {[[$west getBBox] xMin] - [$core xMin]}]
    foreach sram [list $west $east] {
      channel "[$sram getName] to the north core edge" [expr {[$core yMax] - [[$sram getBBox] yMax]}]
    }
  }
  say ""
}

# clock arrival at each level, from the timing sessions in func
proc figures {view corner} {
  set path $::env(TIMING_DIR)/$view.func.$corner.figures
  if {![file readable $path]} {
    fail "no clock arrivals from the $view session at $corner ($path)"
    return {}
  }
  set found {}
  set file [open $path]
  foreach line [split [read $file] \n] {
    if {[llength $line] == 2} {
      dict set found {*}$line
    }
  }
  close $file
  return $found
}

proc value {figures name} {
  if {![dict exists $figures $name] || [dict get $figures $name] eq "none"} {
    fail "the timing sessions give no $name"
    return {}
  }
  return [dict get $figures $name]
}

set skew_most $::env(LEVEL_SKEW_MAX)
set view_most $::env(VIEW_ERROR_MAX)
say "clock arrival in ns in func, midway between early and late"
say [format "  %-6s %-8s %8s %8s %8s %8s %8s %8s %8s" corner lane "at pin" "+ lane" "= sum" flat "view err" "top regs" "skew"]
foreach corner {slow fast} {
  set flat [figures flat $corner]
  set top [figures top $corner]
  set lane [figures lane $corner]
  if {$flat eq "" || $top eq "" || $lane eq ""} {
    continue
  }
  set insertion [value $lane arrival_lane]
  set top_registers [value $flat arrival_top]
  set pins {}
  foreach index {0 1 2 3} {
    set name u_lane$index
    set pin [value $top clock_pin_$name]
    set measured [value $flat arrival_$name]
    if {$pin eq "" || $measured eq "" || $insertion eq "" || $top_registers eq ""} {
      continue
    }
    lappend pins $pin
    set sum [expr {$pin + $insertion}]
    set error [expr {$sum - $measured}]
    set skew [expr {$sum - $top_registers}]
    say [format "  %-6s %-8s %8.3f %8.3f %8.3f %8.3f %+8.3f %8.3f %+8.3f" \
      $corner $name $pin $insertion $sum $measured $error $top_registers $skew]
    if {abs($skew) > $skew_most} {
      fail [format "%s registers at %.3f ns are %+.3f ns from the top's registers at %.3f ns at %s, beyond %s ns" \
        $name $sum $skew $top_registers $corner $skew_most]
    }
    if {abs($error) > $view_most} {
      fail [format "%s registers at %.3f ns flat, %+.3f ns from the lane's view and the top's arrival at %s, beyond %s ns" \
        $name $measured [expr {-$error}] $corner $view_most]
    }
  }
  if {[llength $pins] == 4} {
    say [format "  %-6s lane clock pins within %.3f ns of each other; top registers %.3f ns on the lane's view, %s registers" \
      $corner [expr {[tcl::mathfunc::max {*}$pins] - [tcl::mathfunc::min {*}$pins]}] [value $top arrival_top] \
      [value $flat registers_top]]
  }
}
say ""

foreach failure $failures {
  say "level-checks: FAIL $failure"
}
say [expr {[llength $failures] ? "level-checks: FAIL" : "level-checks: PASS"}]
set report [open $::env(LEVELS_REPORT) w]
puts $report [join $lines \n]
close $report
puts [join $lines \n]
exit [expr {[llength $failures] ? 1 : 0}]
