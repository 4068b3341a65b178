source $::env(FLOW_DIR)/scripts/load.tcl
read_db $::env(STAGE_DIR)/$::env(TRUNK_STAGE).odb
set block [ord::get_db_block]
set tech [[ord::get_db] getTech]

# A trunk is every clock net above the leaf level, one whose loads are all
# clock buffers, antenna diodes aside. Each of its wire segments must lie on a trunk layer at no
# less than twice the layer's minimum width. The cells' clock pins are on
# Metal1, so a segment below the trunk layers is taken as a pin escape when
# it lies within TRUNK_PIN_ESCAPE of one of the net's own pins, and counted.
set layers $::env(TRUNK_LAYERS)
set escape [dbu $::env(TRUNK_PIN_ESCAPE)]

proc gap {shape boxes} {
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

set file [open $::env(STAGE_DIR)/$::env(TRUNK_STAGE).trunks.rpt w]
puts $file [format "%-44s %-8s %8s %10s  %s" net layer width length from]
set failures {}
set nets 0
set segments 0
set vias 0
set escapes 0
set escape_length 0.0
set counts {}
set lengths {}
set widths {}
set paths [odb::new_dbWirePathItr]
set path [odb::new_dbWirePath]
set path_shape [odb::new_dbWirePathShape]
foreach net [$block getNets] {
  if {[$net getSigType] ne "CLOCK"} {
    continue
  }
  set loads 0
  set trunk 1
  foreach iterm [$net getITerms] {
    set master [[[$iterm getInst] getMaster] getName]
    if {[$iterm getIoType] ne "INPUT" || $master eq "sg13g2_antennanp"} {
      continue
    }
    incr loads
    if {![string match sg13g2_buf_* $master]} {
      set trunk 0
    }
  }
  if {!$trunk || !$loads} {
    continue
  }
  incr nets
  set name [$net getName]
  set pins {}
  foreach iterm [$net getITerms] {
    set box [$iterm getBBox]
    lappend pins [list [$box xMin] [$box yMin] [$box xMax] [$box yMax]]
  }
  foreach bterm [$net getBTerms] {
    set box [$bterm getBBox]
    lappend pins [list [$box xMin] [$box yMin] [$box xMax] [$box yMax]]
  }
  set wire [$net getWire]
  if {$wire eq "NULL"} {
    lappend failures "$name has no wires"
    continue
  }
  $paths begin $wire
  while {[$paths getNextPath $path]} {
  while {[$paths getNextShape $path_shape]} {
    set shape [odb::dbWirePathShape_shape_get $path_shape]
    if {[$shape isVia]} {
      incr vias
      continue
    }
    incr segments
    set layer [$shape getTechLayer]
    set layer_name [$layer getName]
    set width [microns [expr {min([$shape getDX], [$shape getDY])}]]
    set length [microns [expr {max([$shape getDX], [$shape getDY])}]]
    set least [expr {2 * [microns [$layer getWidth]]}]
    set from [format "%.2f %.2f" [microns [$shape xMin]] [microns [$shape yMin]]]
    puts $file [format "%-44s %-8s %8.2f %10.2f  %s" $name $layer_name $width $length $from]
    dict set widths $layer_name [expr {[dict exists $widths $layer_name] ? min($width, [dict get $widths $layer_name]) : $width}]
    dict incr counts $layer_name
    dict set lengths $layer_name [expr {[dict exists $lengths $layer_name] ? [dict get $lengths $layer_name] + $length : $length}]
    if {$layer_name ni $layers} {
      if {[gap $shape $pins] <= $escape} {
        incr escapes
        set escape_length [expr {$escape_length + $length}]
      } else {
        lappend failures "$name has a segment on $layer_name at $from"
      }
    } elseif {$width < $least - 0.001} {
      lappend failures [format "%s has a %.2f um segment on %s at %s, under %.2f um" $name $width $layer_name $from $least]
    }
  }
  }
}
close $file

puts "trunks: $nets nets, $segments segments, $vias vias"
puts [format "trunks: %d pin escapes below %s, %.1f um" $escapes [lindex $layers 0] $escape_length]
dict for {layer count} $counts {
  puts [format "trunks: %-8s %5d segments, %9.1f um, narrowest %.2f um" $layer $count \
    [dict get $lengths $layer] [dict get $widths $layer]]
}
foreach failure [lrange $failures 0 19] {
  puts "trunks: $failure"
}
if {[llength $failures]} {
  error "trunks: [llength $failures] segments off the trunk layers or under double width"
}
puts "trunks: every segment on [join $layers { and }] at double width or more"
