source $::env(FLOW_DIR)/scripts/load.tcl
read_db $::env(STAGE_DIR)/$::env(STRIP_STAGE).odb
set block [ord::get_db_block]

# the strip starts at the north lanes' north edge
set lanes_top 0
foreach inst [$block getInsts] {
  if {[[$inst getMaster] getName] eq "read_lane"} {
    set lanes_top [expr {max($lanes_top, [[$inst getBBox] yMax])}]
  }
}
if {$lanes_top == 0} {
  error "no read_lane instance in $::env(STRIP_STAGE).odb"
}

set rows 0
set row_area 0.0
foreach row [$block getRows] {
  set box [$row getBBox]
  if {[$box yMin] >= $lanes_top} {
    incr rows
    set row_area [expr {$row_area + [$box dx] * double([$box dy])}]
  }
}

# the top's own cells, fill left out
set cell_area 0.0
set cells 0
foreach inst [$block getInsts] {
  set master [$inst getMaster]
  if {[$master isBlock] || [string match sg13g2_fill_* [$master getName]]} {
    continue
  }
  if {[[$inst getBBox] yMin] >= $lanes_top} {
    incr cells
    set cell_area [expr {$cell_area + [$master getWidth] * double([$master getHeight])}]
  }
}

set core [$block getCoreArea]
set scale [expr {double([$block getDbUnitsPerMicron]) ** 2}]
puts [format "strip %s: %.2f um high above the north lanes, %d row segments of %.0f um2" \
  $::env(STRIP_STAGE) [microns [expr {[$core yMax] - $lanes_top}]] $rows [expr {$row_area / $scale}]]
puts [format "strip %s: %d cells of %.0f um2, rows %.1f%% used" \
  $::env(STRIP_STAGE) $cells [expr {$cell_area / $scale}] [expr {100.0 * $cell_area / $row_area}]]
