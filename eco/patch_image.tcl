# picture of the patch region: new nets in green, the released nets that
# the patch reads in cyan, the spare cells used in yellow
read_db $::env(ECO_DB)
set block [ord::get_db_block]
gui::set_display_controls "Layers/*" visible false
gui::set_display_controls "Nets/*" visible false
gui::set_display_controls "Misc/Instances/*" visible false

set spares {}
set new_nets {}
set read_nets {}
proc eco_use {name connections} {
  lappend ::spares $name
  foreach {pin net} $connections {
    lappend [expr {[string match $::env(ECO_PREFIX)_* $net] ? "::new_nets" : "::read_nets"}] $net
  }
}
proc eco_move {pins net} {
  lappend ::new_nets $net
}
source $::env(ECO_CONNECT)

# bus bits are kept with escaped brackets in the database
foreach net [lsort -unique $new_nets] {
  gui::highlight_net $net 0
}
foreach net [lsort -unique $read_nets] {
  gui::highlight_net [string map {[ "\\[" ] "\\]"} $net] 2
}
set xs {}
set ys {}
foreach name $spares {
  gui::highlight_inst $name 1
  set box [[$block findInst $name] getBBox]
  lappend xs [ord::dbu_to_microns [$box xMin]] [ord::dbu_to_microns [$box xMax]]
  lappend ys [ord::dbu_to_microns [$box yMin]] [ord::dbu_to_microns [$box yMax]]
}
set margin 120
set left [expr {[tcl::mathfunc::min {*}$xs] - $margin}]
set bottom [expr {[tcl::mathfunc::min {*}$ys] - $margin}]
set size [expr {max([tcl::mathfunc::max {*}$xs] - $left, [tcl::mathfunc::max {*}$ys] - $bottom) + $margin}]
save_image -area [list $left $bottom [expr {$left + $size}] [expr {$bottom + $size}]] -width 1000 $::env(ECO_IMAGE)
puts "image: [llength $spares] spares, [llength [lsort -unique $new_nets]] new nets, area $left $bottom, $size um square"
exit
