source $::env(FLOW_DIR)/scripts/load.tcl
source $::env(FLOW_DIR)/scripts/spare_cells.tcl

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

# core area from the netlist, with every flop at the area of its scan twin
set cell_area 0.0
set macro_area 0.0
set srams {}
foreach inst [$block getInsts] {
  set master [$inst getMaster]
  if {[$master isBlock]} {
    lappend srams $inst
    set macro_area [expr {$macro_area + [microns [$master getWidth]] * [microns [$master getHeight]]}]
    continue
  }
  set name [$master getName]
  if {[regsub {^sg13g2_df} $name {sg13g2_sdf} twin] && [[ord::get_db] findMaster $twin] ne "NULL"} {
    set master [[ord::get_db] findMaster $twin]
  }
  set cell_area [expr {$cell_area + [microns [$master getWidth]] * [microns [$master getHeight]]}]
}
set spare_area [expr {$::env(SPARE_GROUPS) * [spare_group_area]}]
set cell_area [expr {$cell_area + $spare_area}]
if {[llength $srams] != 2} {
  error "expected two SRAMs, found [llength $srams]"
}

set row_height 3.78
set site_width 0.48
set utilization [expr {$::env(CORE_UTILIZATION) / 100.0}]
set core_area [expr {($cell_area + $macro_area) / $utilization}]

# near square for die cost, with an east corridor of 150 um up to CORRIDOR_WIDTH
set sram_width [microns [[[lindex $srams 0] getMaster] getWidth]]
set narrowest [expr {$sram_width + $::env(MACRO_HALO) + 150.0}]
set widest [expr {$sram_width + $::env(MACRO_HALO) + $::env(CORRIDOR_WIDTH)}]
set core_width [expr {max($narrowest, min($widest, sqrt($core_area)))}]
set core_width [expr {ceil($core_width / $site_width) * $site_width}]

# the lane stays taller than wide and within 1.2:1
set core_height [expr {$core_area / $core_width}]
set core_height [expr {max($core_width, min(1.2 * $core_width, $core_height))}]
set core_height [expr {ceil($core_height / $row_height) * $row_height}]
set margin $::env(CORE_MARGIN)
set margin_y [expr {ceil($margin / $row_height) * $row_height}]
set die_width [expr {$core_width + 2 * $margin}]
set die_height [expr {$core_height + 2 * $margin_y}]
puts [format "floorplan: spare cells %.0f um2 of the cells" $spare_area]
puts [format "floorplan: cells %.0f um2, macros %.0f um2, core %.2f x %.2f um, utilization %.1f%%" \
  $cell_area $macro_area $core_width $core_height \
  [expr {100.0 * ($cell_area + $macro_area) / ($core_width * $core_height)}]]

initialize_floorplan -site CoreSite \
  -die_area [list 0 0 $die_width $die_height] \
  -core_area [list $margin $margin_y [expr {$margin + $core_width}] [expr {$margin_y + $core_height}]]
source $::env(PLATFORM_DIR)/make_tracks.tcl

# memories flush west, the south one mirrored so that both face the band
set core [$block getCoreArea]
set core_left [$core xMin]
set core_bottom [$core yMin]
set core_top [$core yMax]
set core_right [$core xMax]
set srams [lsort -command {apply {{a b} {string compare [$a getName] [$b getName]}}} $srams]
lassign $srams south north
$south setOrient MX
$south setLocation $core_left $core_bottom
$north setOrient R0
$north setLocation $core_left [expr {$core_top - [[$north getMaster] getHeight]}]
foreach sram $srams {
  $sram setPlacementStatus FIRM
  puts "floorplan: [$sram getName] [$sram getOrient] at [microns [[$sram getBBox] xMin]] [microns [[$sram getBBox] yMin]]"
}

# keep-out around the memories
set halo $::env(MACRO_HALO)
cut_rows -halo_width_x $halo -halo_width_y $halo

# pins over the east corridor
set corridor_left [expr {[[$north getBBox] xMax] + [dbu $halo]}]
set corridor_right $core_right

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
  set block [ord::get_db_block]
  set die [$block getDieArea]
  set pitch [dbu 0.48]
  set step [expr {($to - $from) / double([llength $ports] + 1)}]
  set position $from
  foreach port $ports {
    set position [expr {$position + $step}]
    set x [expr {int(round($position / $pitch)) * $pitch}]
    set y [expr {$edge eq "north" ? [$die yMax] : [$die yMin]}]
    place_pin -pin_name $port -layer $layer -location [list [microns $x] [microns $y]] \
      -force_to_die_boundary -placed_status
  }
}

set north_ports {}
foreach group {rst_n scan_en test_mode scan_in scan_out wc_valid wc_kind wc_data vf_ready vf_valid vf_kind vf_data} {
  lappend north_ports {*}[port_bits $group]
}
set south_ports [concat [port_bits adc_valid] [port_bits adc_data]]
spread_pins $north_ports north $corridor_left $corridor_right Metal4
spread_pins $south_ports south $corridor_left $corridor_right Metal4

set middle [expr {([$core yMin] + [$core yMax]) / 2}]
set middle [expr {int(round($middle / [dbu 0.42])) * [dbu 0.42]}]
place_pin -pin_name clk -layer Metal3 -location [list $die_width [microns $middle]] \
  -force_to_die_boundary -placed_status

save_stage floorplan
