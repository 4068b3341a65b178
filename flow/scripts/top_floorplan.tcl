source $::env(FLOW_DIR)/scripts/load.tcl

read_verilog $::env(NETLIST)
link_design $::env(DESIGN_NAME)
read_sdc $::env(SDC_FILE)
source $::env(PLATFORM_DIR)/setRC.tcl
set block [ord::get_db_block]

# one tie cell a load, then abc buffers out
foreach tie {sg13g2_tielo/L_LO sg13g2_tiehi/L_HI} {
  repair_tie_fanout -separation 5 [get_lib_pins */$tie]
}
if {$::env(REMOVE_ABC_BUFFERS)} {
  remove_buffers
}

set lanes [lsort -command {apply {{a b} {string compare [$a getName] [$b getName]}}} [find_insts read_lane]]
set srams [lsort -command {apply {{a b} {string compare [$a getName] [$b getName]}}} [find_insts RM_IHPSG13_1P_512x64*]]
if {[llength $lanes] != 4 || [llength $srams] != 2} {
  error "expected four lanes and two SRAMs, found [llength $lanes] and [llength $srams]"
}

# outline from the lane cluster: two columns with a channel between them, and
# the height from the outline ratio
set row_height 3.78
set site_width 0.48
set lane_width [microns [[[lindex $lanes 0] getMaster] getWidth]]
set lane_height [microns [[[lindex $lanes 0] getMaster] getHeight]]
set channel_x [expr {floor($::env(CHANNEL_WIDTH) / $site_width) * $site_width}]
set channel_y [expr {floor($::env(CHANNEL_WIDTH) / $row_height) * $row_height}]
set south_gap [expr {ceil($::env(SOUTH_GAP) / $row_height) * $row_height}]
set margin $::env(CORE_MARGIN)
set margin_y [expr {ceil($margin / $row_height) * $row_height}]
set core_width [expr {2 * $lane_width + $channel_x}]
set die_width [expr {$core_width + 2 * $margin}]
set core_height [expr {ceil(($::env(ASPECT) * $die_width - 2 * $margin_y) / $row_height) * $row_height}]
set die_height [expr {$core_height + 2 * $margin_y}]
puts [format "floorplan: die %.2f x %.2f um, channels %.2f and %.2f um" \
  $die_width $die_height $channel_x $channel_y]

initialize_floorplan -site CoreSite \
  -die_area [list 0 0 $die_width $die_height] \
  -core_area [list $margin $margin_y [expr {$margin + $core_width}] [expr {$margin_y + $core_height}]]
source $::env(PLATFORM_DIR)/make_tracks.tcl
set core [$block getCoreArea]

# lanes in a 2x2 cluster in the south, each corridor and clock pin facing the
# centre channel
set west [$core xMin]
set east [expr {$west + [dbu [expr {$lane_width + $channel_x}]]}]
set south [expr {[$core yMin] + [dbu $south_gap]}]
set north [expr {$south + [dbu [expr {$lane_height + $channel_y}]]}]
foreach lane $lanes place [list [list $west $south R0] [list $east $south MY] \
                                [list $west $north R0] [list $east $north MY]] {
  lassign $place x y orient
  $lane setOrient $orient
  $lane setLocation $x $y
  $lane setPlacementStatus FIRM
  puts "floorplan: [$lane getName] $orient at [microns $x] [microns $y]"
}

# memories side by side along the north edge from the west corner, pins south
set halo [dbu $::env(MACRO_HALO)]
set x [$core xMin]
foreach sram $srams {
  $sram setOrient R0
  $sram setLocation $x [expr {[$core yMax] - [[$sram getMaster] getHeight]}]
  $sram setPlacementStatus FIRM
  puts "floorplan: [$sram getName] R0 at [microns $x] [microns [[$sram getBBox] yMin]]"
  set x [expr {$x + [[$sram getMaster] getWidth] + 2 * $halo}]
  set x [expr {int(ceil($x / double([dbu $site_width]))) * [dbu $site_width]}]
}

# rows cut at the macros, keep-outs as blockages since lanes and SRAMs differ
cut_rows -halo_width_x 0 -halo_width_y 0
foreach macro [concat $lanes $srams] {
  set keep [expr {[lsearch $srams $macro] >= 0 ? $halo : [dbu $::env(LANE_HALO)]}]
  set box [$macro getBBox]
  odb::dbBlockage_create $block [expr {[$box xMin] - $keep}] [expr {[$box yMin] - $keep}] \
    [expr {[$box xMax] + $keep}] [expr {[$box yMax] + $keep}]
}

# The south lanes' buses cross over the north lanes on TopMetal1, since the
# centre channel between the north lanes has fewer tracks than the buses
# have bits. Repeaters placed in that channel would pull the buses into it,
# so it takes no cells but in a window at the lanes' clock pins, where the
# clock trunk and the lanes' clock buffers stand.
lassign $lanes lane0 lane1 lane2 lane3
set window_y [lindex [[$lane2 findITerm clk] getAvgXY] 2]
set window [dbu $::env(CLOCK_WINDOW)]
set channel_left [[$lane2 getBBox] xMax]
set channel_right [[$lane3 getBBox] xMin]
odb::dbBlockage_create $block $channel_left [[$lane2 getBBox] yMin] $channel_right [expr {$window_y - $window}]
odb::dbBlockage_create $block $channel_left [expr {$window_y + $window}] $channel_right [[$lane2 getBBox] yMax]

# About 110 of the top's nets run through the centre channel on Metal2 and
# Metal4 and fan out into the strip at the north lanes' north edge, and
# some of them into the crossing of the channels. With cells in the first
# rows at those two mouths, the detailed router left its violations there
# (run T1: 60 at the north mouth, 10 at the crossing). The rows within
# MOUTH_MARGIN of the channel's sides take no cells for MOUTH_DEPTH above
# the north lanes and for CROSSING_DEPTH below them.
set margin_x [dbu $::env(MOUTH_MARGIN)]
set lanes_top [[$lane2 getBBox] yMax]
set lanes_bottom [[$lane2 getBBox] yMin]
odb::dbBlockage_create $block [expr {$channel_left - $margin_x}] $lanes_top \
  [expr {$channel_right + $margin_x}] [expr {$lanes_top + [dbu $::env(MOUTH_DEPTH)]}]
odb::dbBlockage_create $block [expr {$channel_left - $margin_x}] [expr {$lanes_bottom - [dbu $::env(CROSSING_DEPTH)]}] \
  [expr {$channel_right + $margin_x}] $lanes_bottom
puts [format "floorplan: no cells within %.2f um of the centre channel for %.2f um above the north lanes and %.2f um below them" \
  $::env(MOUTH_MARGIN) $::env(MOUTH_DEPTH) $::env(CROSSING_DEPTH)]

proc port_bits {name} {
  set bits {}
  foreach bterm [[ord::get_db_block] getBTerms] {
    set port [$bterm getName]
    if {$port eq $name} {
      return [list $port]
    }
    if {[regexp "^[string map {[ \\[ ] \\]} $name]\\\[(\\d+)\\\]$" $port -> index]} {
      lappend bits [list $index $port]
    }
  }
  if {![llength $bits]} {
    error "no port $name"
  }
  return [lmap bit [lsort -integer -index 0 $bits] {lindex $bit 1}]
}

proc spread_pins {ports edge from to layer} {
  set die [[ord::get_db_block] getDieArea]
  set pitch [dbu [expr {$edge in {north south} ? 0.48 : 0.42}]]
  set step [expr {($to - $from) / double([llength $ports] + 1)}]
  set position $from
  foreach port $ports {
    set position [expr {$position + $step}]
    set along [expr {int(round($position / $pitch)) * $pitch}]
    switch $edge {
      north { set location [list $along [$die yMax]] }
      south { set location [list $along [$die yMin]] }
      west  { set location [list [$die xMin] $along] }
    }
    place_pin -pin_name $port -layer $layer -location [lmap value $location {microns $value}] \
      -force_to_die_boundary -placed_status
  }
}

proc group_bits {groups} {
  set ports {}
  foreach group $groups {
    lappend ports {*}[port_bits $group]
  }
  return $ports
}

# formatter and rewrite streams on the west edge below the memories
set strip_bottom [expr {$north + [dbu [expr {$lane_height + $channel_y}]]}]
set sram_bottom [[[lindex $srams 0] getBBox] yMin]
spread_pins [group_bits {fmt_valid fmt_ready fmt_last fmt_head fmt_id fmt_data
                         rw_valid rw_ready rw_last rw_header rw_head rw_id rw_data}] \
  west $strip_bottom [expr {$sram_bottom - $halo}] Metal3

# clocks, resets, test and AHB on the north edge east of the memories
set sram_right [expr {[[[lindex $srams end] getBBox] xMax] + $halo}]
spread_pins [group_bits {clk rst_n hclk hresetn scan_en test_mode scan_in scan_out
                         ahb_hsel ahb_hready ahb_htrans ahb_hwrite ahb_hsize ahb_hburst ahb_hprot
                         ahb_haddr ahb_hwdata ahb_hreadyout ahb_hresp ahb_hrdata}] \
  north $sram_right [$core xMax] Metal4

# samples: the south lanes' below their corridors, the north lanes' up the
# centre channel
set corridor [dbu [expr {$lane_width - [microns [[[lindex $srams 0] getMaster] getWidth]] - $::env(MACRO_HALO)}]]
spread_pins [group_bits {adc0_valid adc0_data}] south \
  [expr {[[$lane0 getBBox] xMax] - $corridor}] [[$lane0 getBBox] xMax] Metal4
spread_pins [group_bits {adc1_valid adc1_data}] south \
  [[$lane1 getBBox] xMin] [expr {[[$lane1 getBBox] xMin] + $corridor}] Metal4
spread_pins [group_bits {adc2_valid adc2_data adc3_valid adc3_data}] south \
  [[$lane0 getBBox] xMax] [[$lane1 getBBox] xMin] Metal4

save_stage floorplan
