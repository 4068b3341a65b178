source $::env(FLOW_DIR)/scripts/load.tcl
source $::env(FLOW_DIR)/scripts/scan_stitch.tcl
source $::env(FLOW_DIR)/scripts/report.tcl
source $::env(FLOW_DIR)/scripts/spare_cells.tcl
load_stage grid
set block [ord::get_db_block]

# port buffers
buffer_ports -inputs -outputs -buffer_cell sg13g2_buf_4

# global placement at the rows' own density plus headroom for repair, but no
# sparser than PLACE_DENSITY_MIN, since spreading a thin top over its strip
# only lengthens its wires
set cell_area 0
foreach inst [$block getInsts] {
  set master [$inst getMaster]
  if {![$master isBlock]} {
    set cell_area [expr {$cell_area + [$master getWidth] * double([$master getHeight])}]
  }
}
set row_area 0
foreach row [$block getRows] {
  set bbox [$row getBBox]
  set row_area [expr {$row_area + [$bbox dx] * double([$bbox dy])}]
}
set density [expr {min(0.9, max($::env(PLACE_DENSITY_MIN), $cell_area / $row_area + $::env(PLACE_HEADROOM)))}]
puts [format "place: cells fill %.1f%% of the rows, target density %.2f" \
  [expr {100.0 * $cell_area / $row_area}] $density]

set timing_driven {}
if {$::env(GPL_TIMING_DRIVEN)} {
  set timing_driven -timing_driven
}
global_placement -density $density {*}$timing_driven -pad_left 1 -pad_right 1

# scan chains, each within one clock domain
set scanned 0
foreach {clock chains} $::env(SCAN_GROUPS) {
  set flops {}
  foreach cell [all_registers -clock [get_clocks $clock] -cells] {
    set inst [sta::sta_to_db_inst $cell]
    if {[string match sg13g2_sdf* [[$inst getMaster] getName]]} {
      lappend flops $inst
    }
  }
  stitch_chains $flops $chains
  incr scanned [llength $flops]
}
if {$scanned != [llength [find_insts sg13g2_sdf*]]} {
  error "scan: $scanned of [llength [find_insts sg13g2_sdf*]] scan flops are in a clock domain"
}

# buffer_ports leaves the test inputs alone while they are held by case analysis
foreach port {scan_en test_mode} {
  insert_buffer -net $port -buffer_cell sg13g2_buf_4 \
    -buffer_name ${port}_port_buffer -net_name ${port}_buffered
}

# spare cells after stitching, so that their flops join no chain
insert_spare_cells $::env(SPARE_GROUPS) clk $::env(SPARE_KEEP)

global_connect
estimate_parasitics -placement
report_stage global_place
save_stage global_place

