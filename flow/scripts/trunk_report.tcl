source $::env(FLOW_DIR)/scripts/load.tcl
read_db $::env(STAGE_DIR)/$::env(TRUNK_STAGE).odb
set block [ord::get_db_block]
set tech [[ord::get_db] getTech]

source $::env(FLOW_DIR)/scripts/trunks.tcl
set layers $::env(TRUNK_LAYERS)
set escape [dbu $::env(TRUNK_PIN_ESCAPE)]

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
set ::trunk_vias 0
foreach net [$block getNets] {
  if {![trunk_net $net]} {
    continue
  }
  incr nets
  set name [$net getName]
  if {[$net getWire] eq "NULL"} {
    lappend failures "$name has no wires"
    continue
  }
  foreach segment [trunk_segments $net] {
    lassign $segment layer x1 y1 x2 y2 gap
    incr segments
    set layer_name [$layer getName]
    set width [microns [expr {min($x2 - $x1, $y2 - $y1)}]]
    set length [microns [expr {max($x2 - $x1, $y2 - $y1)}]]
    set least [expr {2 * [microns [$layer getWidth]]}]
    set from [format "%.2f %.2f" [microns $x1] [microns $y1]]
    puts $file [format "%-44s %-8s %8.2f %10.2f  %s" $name $layer_name $width $length $from]
    dict set widths $layer_name [expr {[dict exists $widths $layer_name] ? min($width, [dict get $widths $layer_name]) : $width}]
    dict incr counts $layer_name
    dict set lengths $layer_name [expr {[dict exists $lengths $layer_name] ? [dict get $lengths $layer_name] + $length : $length}]
    if {$layer_name ni $layers} {
      if {$gap <= $escape} {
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
set vias $::trunk_vias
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
