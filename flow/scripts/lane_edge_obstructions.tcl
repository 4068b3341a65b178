# The lane's abstract leaves a 1 um band of Metal3 and Metal4 open along its
# edges for pin access, but the lane's own wires reach into that band beside
# its pins. The band is closed to the top's routing by obstructions, all but
# the pins themselves, and the route repair takes them out again.
set band [dbu 1.0]
set tech [[ord::get_db] getTech]
set obstructions 0
foreach lane [find_insts read_lane] {
  set box [$lane getBBox]
  set edges [list \
    [list [$box xMin] [$box yMin] [$box xMax] [expr {[$box yMin] + $band}] x] \
    [list [$box xMin] [expr {[$box yMax] - $band}] [$box xMax] [$box yMax] x] \
    [list [$box xMin] [$box yMin] [expr {[$box xMin] + $band}] [$box yMax] y] \
    [list [expr {[$box xMax] - $band}] [$box yMin] [$box xMax] [$box yMax] y]]
  foreach name {Metal3 Metal4} {
    set layer [$tech findLayer $name]

    # pin spans along each edge, on this layer
    set pins {}
    foreach iterm [$lane getITerms] {
      foreach mpin [[$iterm getMTerm] getMPins] {
        foreach geometry [$mpin getGeometry] {
          if {[$geometry getTechLayer] eq $layer} {
            lappend pins [$iterm getBBox]
          }
        }
      }
    }

    foreach edge $edges {
      lassign $edge x1 y1 x2 y2 along
      set spans {}
      foreach pin $pins {
        if {[$pin xMax] <= $x1 || [$pin xMin] >= $x2 || [$pin yMax] <= $y1 || [$pin yMin] >= $y2} {
          continue
        }
        lappend spans [expr {$along eq "x" ? [list [$pin xMin] [$pin xMax]] : [list [$pin yMin] [$pin yMax]]}]
      }
      set start [expr {$along eq "x" ? $x1 : $y1}]
      set end [expr {$along eq "x" ? $x2 : $y2}]
      foreach span [concat [lsort -integer -index 0 $spans] [list [list $end $end]]] {
        lassign $span low high
        if {$low > $start} {
          if {$along eq "x"} {
            odb::dbObstruction_create [ord::get_db_block] $layer $start $y1 $low $y2
          } else {
            odb::dbObstruction_create [ord::get_db_block] $layer $x1 $start $x2 $low
          }
          incr obstructions
        }
        set start [expr {max($start, $high)}]
      }
    }
  }
}
puts "route: $obstructions obstructions close the lanes' edge bands"
