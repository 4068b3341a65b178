source $::env(FLOW_DIR)/scripts/load_corners.tcl
load_stage detail_route
set block [ord::get_db_block]
set tech [[ord::get_db] getTech]

# The centre channel's VDD strap, as pdngen draws it beside the regular VSS
# strap, breaks at the crossing and at the north mouth, and ends below the
# strip's first TopMetal2 VDD stripe, so VDD falls into three parts: the
# strip, the north lanes' band and the south lanes' band (sign-off on run
# T4). Placing a whole strap there before routing left the global routes
# 1.3 to 2.3 ns worse (runs T6 and T7), so the routed database gets the
# strap made whole on TopMetal1 alone, with no via below it, and joined to
# the strip's first VDD stripe on TopMetal2. No signal wire of the top may
# come within TopMetal1's spacing of it; the stage stops if one does.
set tm1 [$tech findLayer TopMetal1]
set tm2 [$tech findLayer TopMetal2]
set spacing [dbu 1.64]
set lanes [lmap lane [find_insts read_lane] {$lane getBBox}]
set channel_left [tcl::mathfunc::max {*}[lmap box $lanes {expr {[$box xMax] < [[$block getDieArea] xMax] / 2 ? [$box xMax] : 0}}]]
set channel_right [tcl::mathfunc::min {*}[lmap box $lanes {expr {[$box xMin] > [[$block getDieArea] xMax] / 2 ? [$box xMin] : [[$block getDieArea] xMax]}}]]
set lanes_top [tcl::mathfunc::max {*}[lmap box $lanes {$box yMax}]]

set vdd [$block findNet VDD]
set swire [lindex [$vdd getSWires] 0]
set pieces {}
foreach box [$swire getWires] {
  if {![$box isVia] && [$box getTechLayer] eq $tm1 && [$box xMin] > $channel_left && [$box xMax] < $channel_right} {
    lappend pieces $box
  }
}
if {![llength $pieces]} {
  error "bridge: no VDD strap in the centre channel"
}
set pieces [lsort -command {apply {{a b} {expr {[$a yMin] - [$b yMin]}}}} $pieces]

# the strip's first TopMetal2 VDD stripe above the lanes, over the top piece
set last [lindex $pieces end]
set stripe ""
foreach box [$swire getWires] {
  if {![$box isVia] && [$box getTechLayer] eq $tm2 && [$box yMin] > $lanes_top &&
      [$box xMin] <= [$last xMin] && [$box xMax] >= [$last xMax] && ($stripe eq "" || [$box yMin] < [$stripe yMin])} {
    set stripe $box
  }
}
if {$stripe eq ""} {
  error "bridge: no TopMetal2 VDD stripe above the lanes across the channel"
}

# TopMetal1 rectangles that join each piece to the next: a cap over the
# lower piece's head as wide as both pieces, and a bar at the upper piece's
# width from there to its foot; then a bar from the top piece to the stripe
set overlap [dbu 2.0]
set bars {}
foreach lower [lrange $pieces 0 end-1] upper [lrange $pieces 1 end] {
  if {[$upper yMin] <= [$lower yMax] && [$upper xMin] < [$lower xMax] && [$upper xMax] > [$lower xMin]} {
    continue
  }
  set head [$lower yMax]
  lappend bars [list [expr {min([$lower xMin], [$upper xMin])}] [expr {$head - $overlap}] \
    [expr {max([$lower xMax], [$upper xMax])}] $head]
  lappend bars [list [$upper xMin] [expr {$head - $overlap}] [$upper xMax] [expr {[$upper yMin] + $overlap}]]
}
lappend bars [list [$last xMin] [expr {[$last yMax] - $overlap}] [$last xMax] [$stripe yMax]]

# every other shape on TopMetal1, of signal nets and of VSS, keeps the
# layer's spacing from the bars
proc gap {box bar} {
  lassign $bar x1 y1 x2 y2
  set dx [expr {max(0, max([$box xMin] - $x2, $x1 - [$box xMax]))}]
  set dy [expr {max(0, max([$box yMin] - $y2, $y1 - [$box yMax]))}]
  return [expr {hypot($dx, $dy)}]
}
set others {}
foreach box [[lindex [[$block findNet VSS] getSWires] 0] getWires] {
  if {![$box isVia] && [$box getTechLayer] eq $tm1} {
    lappend others [list VSS $box]
  }
}
set paths [odb::new_dbWirePathItr]
set path [odb::new_dbWirePath]
set path_shape [odb::new_dbWirePathShape]
foreach net [$block getNets] {
  if {[$net isSpecial] || [$net getWire] eq "NULL"} {
    continue
  }
  $paths begin [$net getWire]
  while {[$paths getNextPath $path]} {
    while {[$paths getNextShape $path_shape]} {
      set shape [odb::dbWirePathShape_shape_get $path_shape]
      if {[$shape isVia]} {
        set on [expr {$tm1 in [list [[$shape getTechVia] getTopLayer] [[$shape getTechVia] getBottomLayer]]}]
      } else {
        set on [expr {[$shape getTechLayer] eq $tm1}]
      }
      if {$on} {
        lappend others [list [$net getName] $shape]
      }
    }
  }
}
set near {}
foreach bar $bars {
  foreach other $others {
    lassign $other name box
    if {[gap $box $bar] < $spacing} {
      lappend near "$name at [microns [$box xMin]] [microns [$box yMin]]"
    }
  }
}
if {[llength $near]} {
  error "bridge: shapes on TopMetal1 within the spacing of the bridge: [lsort -unique $near]"
}

foreach bar $bars {
  odb::dbSBox_create $swire $tm1 {*}$bar STRIPE
  puts [format "bridge: TopMetal1 %.2f %.2f to %.2f %.2f um" {*}[lmap value $bar {microns $value}]]
}
set via [$block findVia via6_7_2200_4000_2_1_1960_1960]
if {$via eq "NULL"} {
  error "bridge: no TopMetal1 to TopMetal2 via in the block"
}
set via_x [expr {([$last xMin] + [$last xMax]) / 2}]
set via_y [expr {([$stripe yMin] + [$stripe yMax]) / 2}]
odb::dbSBox_create $swire $via $via_x $via_y STRIPE
puts [format "bridge: %d pieces of the channel's VDD strap joined, and joined to the stripe at %.2f um" \
  [llength $pieces] [microns $via_y]]
save_stage detail_route
