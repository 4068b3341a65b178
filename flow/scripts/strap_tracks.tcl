# TopMetal1 tracks beside the power straps
# A track whose wire would stand closer than the spacing to a TopMetal1
# supply strap, the lanes' or the top's own, is closed by an obstruction over
# the wire's footprint along the strap. The straps lie off the track grid,
# and the detailed router left wires on such tracks: in run T13, with
# signals across the north lanes on TopMetal1, all of its 48 violations
# were on TopMetal1, shorts and spacing to the lanes' straps and jogs
# beside them. The obstructions are in place for the global routes too, so
# that their capacity counts without those tracks. The caller takes them
# out after its last router session.
proc close_strap_tracks {} {
  set block [ord::get_db_block]
  set layer [[[ord::get_db] getTech] findLayer TopMetal1]
  set width [$layer getWidth]
  set spacing [$layer getSpacing]
  set tracks [[$block findTrackGrid $layer] getGridX]

  # vertical supply shapes on TopMetal1
  set straps {}
  foreach name {VDD VSS} {
    foreach swire [[$block findNet $name] getSWires] {
      foreach box [$swire getWires] {
        if {![$box isVia] && [$box getTechLayer] eq $layer && [$box getDY] > [$box getDX]} {
          lappend straps [list [$box xMin] [$box yMin] [$box xMax] [$box yMax]]
        }
      }
    }
  }
  foreach inst [$block getInsts] {
    if {![[$inst getMaster] isBlock]} {
      continue
    }
    foreach iterm [$inst getITerms] {
      if {[[$iterm getMTerm] getSigType] ni {POWER GROUND}} {
        continue
      }
      foreach pair [$iterm getGeometries] {
        lassign $pair shape_layer box
        if {$shape_layer eq $layer && [$box dy] > [$box dx]} {
          lappend straps [list [$box xMin] [$box yMin] [$box xMax] [$box yMax]]
        }
      }
    }
  }

  set closed {}
  foreach strap $straps {
    lassign $strap x1 y1 x2 y2
    foreach x $tracks {
      set low [expr {$x - $width / 2}]
      set high [expr {$x + $width / 2}]
      set overlaps [expr {$high > $x1 && $low < $x2}]
      set near [expr {$high > $x1 - $spacing && $low < $x2 + $spacing}]
      if {$near && !$overlaps} {
        lappend closed [odb::dbObstruction_create $block $layer $low $y1 $high $y2]
      }
    }
  }
  puts "route: [llength $straps] TopMetal1 straps, [llength $closed] track footprints beside them closed"
  return $closed
}
