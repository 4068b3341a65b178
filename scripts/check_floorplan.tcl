source $::env(FLOW_DIR)/scripts/load.tcl
read_db $::env(STAGE_DIR)/$::env(CHECK_STAGE).odb
set block [ord::get_db_block]
set die [$block getDieArea]
set core [$block getCoreArea]
set failures {}

# global placement leaves cells off the rows, so hold their legal places;
# the floorplan has none placed yet
if {$::env(CHECK_STAGE) ni {placed floorplan}} {
  detailed_placement
}

proc fail {message} {
  lappend ::failures $message
}

proc um {value} {
  return [format %.2f [ord::dbu_to_microns $value]]
}

set macros {}
set cells {}
foreach inst [$block getInsts] {
  if {[[$inst getMaster] isBlock]} {
    lappend macros $inst
  } else {
    lappend cells $inst
  }
}

# utilization of the core by cells and macros
set used 0.0
foreach inst [concat $macros $cells] {
  set master [$inst getMaster]
  set used [expr {$used + [$master getWidth] * double([$master getHeight])}]
}
set utilization [expr {100.0 * $used / ([$core dx] * double([$core dy]))}]
puts [format "check: utilization %.1f%%, core %s x %s um" $utilization [um [$core dx]] [um [$core dy]]]
if {[info exists ::env(CORE_UTILIZATION)]} {
  set target $::env(CORE_UTILIZATION)
  if {abs($utilization - $target) > $::env(UTILIZATION_TOLERANCE)} {
    fail [format "utilization %.1f%% is not within %s points of %s%%" $utilization $::env(UTILIZATION_TOLERANCE) $target]
  }
}

# outline: the ratio, or the width and height of a slot where the level is
# given one
set row_height [[[lindex [$block getRows] 0] getSite] getHeight]
puts "check: die [um [$die dx]] x [um [$die dy]] um, core of [expr {[$core dy] / $row_height}] rows"
if {[info exists ::env(DIE_HEIGHT_MAX)]} {
  if {[$die dx] != [dbu $::env(DIE_WIDTH)]} {
    fail "die width [um [$die dx]] um is not the slot's $::env(DIE_WIDTH) um"
  }
  if {[$die dy] > [dbu $::env(DIE_HEIGHT_MAX)]} {
    fail "die height [um [$die dy]] um is over the slot's $::env(DIE_HEIGHT_MAX) um"
  }
} else {
  set ratio [expr {[$die dy] / double([$die dx])}]
  if {$ratio < $::env(ASPECT_MIN) || $ratio > $::env(ASPECT_MAX)} {
    fail [format "height to width %.2f is outside %s to %s" $ratio $::env(ASPECT_MIN) $::env(ASPECT_MAX)]
  }
}

# keep-out around every macro
set halo [dbu $::env(MACRO_HALO)]
foreach macro $macros {
  set keep $halo
  if {[[$macro getMaster] getName] eq "read_lane"} {
    set keep [dbu $::env(LANE_HALO)]
  }
  set box [$macro getBBox]
  set left [expr {[$box xMin] - $keep}]
  set right [expr {[$box xMax] + $keep}]
  set bottom [expr {[$box yMin] - $keep}]
  set top [expr {[$box yMax] + $keep}]
  foreach inst $cells {
    if {![$inst isPlaced]} {
      continue
    }
    set cell [$inst getBBox]
    if {[$cell xMin] < $right && [$cell xMax] > $left && [$cell yMin] < $top && [$cell yMax] > $bottom} {
      fail "[$inst getName] lies inside the keep-out of [$macro getName]"
    }
  }
}

# macro orientation: pins face the logic, flush west
foreach macro $macros {
  set box [$macro getBBox]
  set name [$macro getName]
  set master [[$macro getMaster] getName]
  if {![string match RM_IHPSG13_* $master]} {
    continue
  }
  set south [expr {[$box yMin] == [$core yMin]}]
  set north [expr {[$box yMax] == [$core yMax]}]
  set expected [expr {$south ? "MX" : "R0"}]
  if {!$south && !$north} {
    fail "$name is on neither the north nor the south edge of the core"
  }
  if {[$macro getOrient] ne $expected} {
    fail "$name is [$macro getOrient], not $expected"
  }
  if {$::env(DESIGN_NAME) eq "read_lane" && [$box xMin] != [$core xMin]} {
    fail "$name is not flush with the west edge"
  }
}

# lane cluster: west column R0, east column MY, channels and the south gap
set lanes [lmap macro $macros {expr {[[$macro getMaster] getName] eq "read_lane" ? $macro : [continue]}}]
if {[llength $lanes]} {
  set middle [expr {([$core xMin] + [$core xMax]) / 2}]
  set lowest [tcl::mathfunc::min {*}[lmap lane $lanes {[$lane getBBox] yMin}]]
  foreach lane $lanes {
    set box [$lane getBBox]
    set expected [expr {[$box xMax] <= $middle ? "R0" : "MY"}]
    if {[$lane getOrient] ne $expected} {
      fail "[$lane getName] is [$lane getOrient], not $expected"
    }
    foreach other $lanes {
      set next [$other getBBox]
      set gap_x [expr {[$next xMin] - [$box xMax]}]
      set gap_y [expr {[$next yMin] - [$box yMax]}]
      if {$gap_x > 0 && $gap_x < [dbu 500] && $gap_x > [dbu $::env(CHANNEL_WIDTH)]} {
        fail "channel of [um $gap_x] um east of [$lane getName]"
      }
      if {$gap_y > 0 && $gap_y < [dbu 500] && $gap_y > [dbu $::env(CHANNEL_WIDTH)]} {
        fail "channel of [um $gap_y] um north of [$lane getName]"
      }
    }
  }
  if {$lowest - [$die yMin] < [dbu $::env(SOUTH_CLEARANCE)]} {
    fail "the south lanes are [um [expr {$lowest - [$die yMin]}]] um from the south edge"
  }
}

# pin sides
proc side {bterm} {
  set die [[ord::get_db_block] getDieArea]
  set box [[lindex [$bterm getBPins] 0] getBBox]
  if {[$box yMax] >= [$die yMax]} { return north }
  if {[$box yMin] <= [$die yMin]} { return south }
  if {[$box xMax] >= [$die xMax]} { return east }
  if {[$box xMin] <= [$die xMin]} { return west }
  return inside
}

foreach rule $::env(PIN_SIDES) {
  lassign $rule pattern expected
  set matched 0
  foreach bterm [$block getBTerms] {
    if {![string match $pattern [$bterm getName]] || [$bterm getSigType] in {POWER GROUND}} {
      continue
    }
    incr matched
    if {![llength [$bterm getBPins]]} {
      fail "[$bterm getName] is not placed"
    } elseif {[side $bterm] ne $expected} {
      fail "[$bterm getName] is on the [side $bterm] edge, not $expected"
    }
  }
  if {!$matched} {
    fail "no port matches $pattern"
  }
}

# lane pins over the east corridor, clk at mid-height
if {$::env(DESIGN_NAME) eq "read_lane"} {
  set corridor 0
  foreach macro $macros {
    set corridor [expr {max($corridor, [[$macro getBBox] xMax] + $halo)}]
  }
  foreach bterm [$block getBTerms] {
    if {[$bterm getSigType] in {POWER GROUND CLOCK} || [$bterm getName] eq "clk"} {
      continue
    }
    set box [[lindex [$bterm getBPins] 0] getBBox]
    if {[$box xMin] < $corridor} {
      fail "[$bterm getName] at x [um [$box xMin]] is not over the corridor"
    }
  }
  set clock [[$block findBTerm clk] getBPins]
  set middle [[lindex $clock 0] getBBox]
  set offset [expr {abs(([$middle yMin] + [$middle yMax]) / 2 - ([$die yMin] + [$die yMax]) / 2)}]
  if {$offset > [$die dy] / 20} {
    fail "clk is [um $offset] um from mid-height"
  }
}

# routing layers and supply pins
set tech [[ord::get_db] getTech]
set top_signal [[$tech findLayer $::env(MAX_ROUTING_LAYER)] getRoutingLevel]
if {$::env(MAX_ROUTING_LAYER) ne $::env(SIGNAL_TOP_LAYER)} {
  fail "signals may reach $::env(MAX_ROUTING_LAYER), not only up to $::env(SIGNAL_TOP_LAYER)"
}
foreach bterm [$block getBTerms] {
  foreach bpin [$bterm getBPins] {
    foreach box [$bpin getBoxes] {
      set layer [$box getTechLayer]
      if {[$bterm getSigType] in {POWER GROUND}} {
        if {[$layer getName] ne $::env(SUPPLY_PIN_LAYER)} {
          fail "supply pin [$bterm getName] is on [$layer getName]"
        }
      } elseif {[$layer getRoutingLevel] > $top_signal} {
        fail "[$bterm getName] is on [$layer getName]"
      }
    }
  }
}
foreach net [$block getNets] {
  if {[$net isSpecial]} {
    continue
  }
  set wire [$net getWire]
  if {$wire ne "NULL"} {
    foreach shape [$wire getShapes] {
      if {![$shape isVia] && [[$shape getTechLayer] getRoutingLevel] > $top_signal} {
        fail "[$net getName] is routed on [[$shape getTechLayer] getName]"
      }
    }
  }
}

# scan: every register a scan flop, and the chains as many as planned
foreach inst $cells {
  if {[string match sg13g2_df* [[$inst getMaster] getName]]} {
    fail "[$inst getName] is not a scan flop"
  }
}
# spare flops wait for an ECO and join no chain, as in the scan trace
set flops [lmap inst $cells {
  expr {[string match sg13g2_sdf* [[$inst getMaster] getName]] && ![regexp {^spare_\d+_flop_\d+$} [$inst getName]] ? $inst : [continue]}
}]
set inputs [lsearch -all -inline [lmap bterm [$block getBTerms] {$bterm getName}] {scan_in*}]
if {[llength $inputs] != $::env(SCAN_CHAINS)} {
  fail "[llength $inputs] scan inputs for $::env(SCAN_CHAINS) chains"
}
# follows a chain through buffers to the next scan input or a scan output
proc next_in_chain {net} {
  set pending [list $net]
  while {[llength $pending]} {
    set pending [lassign $pending net]
    foreach bterm [$net getBTerms] {
      if {[string match scan_out* [$bterm getName]]} {
        return [list port [$bterm getName]]
      }
    }
    foreach iterm [$net getITerms] {
      set pin [[$iterm getMTerm] getName]
      set master [[[$iterm getInst] getMaster] getName]
      if {$pin eq "SCD"} {
        return [list flop [$iterm getInst]]
      }
      if {$master eq "read_lane" && [regexp {^scan_in\[(\d+)\]$} $pin -> index]} {
        return [list lane [[[$iterm getInst] findITerm "scan_out\[$index\]"] getNet]]
      }
      if {$pin eq "A" && [string match sg13g2_buf_* $master]} {
        lappend pending [[[$iterm getInst] findITerm X] getNet]
      }
    }
  }
  return {}
}

if {$::env(CHECK_STAGE) eq "placed"} {
  set reached 0
  foreach name $inputs {
    set net [[$block findBTerm $name] getNet]
    set length 0
    set end ""
    while {1} {
      lassign [next_in_chain $net] kind item
      if {$kind eq "flop"} {
        incr length
        set net [[$item findITerm Q] getNet]
      } elseif {$kind eq "lane"} {
        set net $item
      } else {
        set end $item
        break
      }
    }
    if {$end eq ""} {
      fail "chain from $name ends on no scan output"
    }
    puts "check: chain $name has $length registers and ends at $end"
    incr reached $length
  }
  if {$reached != [llength $flops]} {
    fail "chains hold $reached of [llength $flops] scan flops"
  }
}

foreach failure $failures {
  puts "check: $failure"
}
if {[llength $failures]} {
  puts "check: FAIL, [llength $failures] problems"
  exit 1
}
puts "check: PASS"
