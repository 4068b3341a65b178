# A trunk is every clock net above the leaf level, one whose loads are all
# clock buffers, antenna diodes aside. Each of its wire segments must lie on
# a trunk layer (TRUNK_LAYERS) at no less than twice the layer's minimum
# width. The cells' clock pins are on Metal1, so a segment below the trunk
# layers is a pin escape when it lies within TRUNK_PIN_ESCAPE of one of the
# net's own pins, and a stray otherwise.
proc trunk_net {net} {
  if {[$net getSigType] ne "CLOCK"} {
    return 0
  }
  set loads 0
  foreach iterm [$net getITerms] {
    set master [[[$iterm getInst] getMaster] getName]
    if {[$iterm getIoType] ne "INPUT" || $master eq "sg13g2_antennanp"} {
      continue
    }
    incr loads
    if {![string match sg13g2_buf_* $master]} {
      return 0
    }
  }
  return [expr {$loads > 0}]
}

proc pin_boxes {net} {
  set boxes {}
  foreach term [concat [$net getITerms] [$net getBTerms]] {
    set box [$term getBBox]
    lappend boxes [list [$box xMin] [$box yMin] [$box xMax] [$box yMax]]
  }
  return $boxes
}

proc pin_gap {shape boxes} {
  set least {}
  foreach box $boxes {
    lassign $box x1 y1 x2 y2
    set dx [expr {max(0, max($x1 - [$shape xMax], [$shape xMin] - $x2))}]
    set dy [expr {max(0, max($y1 - [$shape yMax], [$shape yMin] - $y2))}]
    set distance [expr {$dx + $dy}]
    if {$least eq "" || $distance < $least} {
      set least $distance
    }
  }
  return $least
}

# each wire segment of a net: layer, box in database units and the gap to
# the net's nearest pin; vias are counted in ::trunk_vias
proc trunk_segments {net} {
  set segments {}
  set boxes [pin_boxes $net]
  set paths [odb::new_dbWirePathItr]
  set path [odb::new_dbWirePath]
  set path_shape [odb::new_dbWirePathShape]
  $paths begin [$net getWire]
  while {[$paths getNextPath $path]} {
    while {[$paths getNextShape $path_shape]} {
      set shape [odb::dbWirePathShape_shape_get $path_shape]
      if {[$shape isVia]} {
        incr ::trunk_vias
        continue
      }
      lappend segments [list [$shape getTechLayer] [$shape xMin] [$shape yMin] [$shape xMax] [$shape yMax] \
        [pin_gap $shape $boxes]]
    }
  }
  return $segments
}

# trunk segments off the trunk layers and beyond a pin escape
proc stray_trunk_segments {} {
  set escape [ord::microns_to_dbu $::env(TRUNK_PIN_ESCAPE)]
  set strays {}
  foreach net [[ord::get_db_block] getNets] {
    if {![trunk_net $net] || [$net getWire] eq "NULL"} {
      continue
    }
    foreach segment [trunk_segments $net] {
      set layer [lindex $segment 0]
      if {[$layer getName] ni $::env(TRUNK_LAYERS) && [lindex $segment end] > $escape} {
        lappend strays [list $net {*}[lrange $segment 0 4]]
      }
    }
  }
  return $strays
}
