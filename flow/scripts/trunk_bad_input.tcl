source $::env(FLOW_DIR)/scripts/load.tcl
read_db $::env(STAGE_DIR)/6_final.odb
set block [ord::get_db_block]

# one trunk gets a 20 um Metal4 segment at the layer's single width
set net [$block findNet clk]
set layer [[[ord::get_db] getTech] findLayer Metal4]
set box [[lindex [$net getBTerms] 0] getBBox]
set x [expr {[$box xMin] - [dbu 30]}]
set y [expr {([$box yMin] + [$box yMax]) / 2}]
set encoder [odb::new_dbWireEncoder]
$encoder append [$net getWire]
$encoder newPath $layer ROUTED
$encoder addPoint $x $y
$encoder addPoint $x [expr {$y + [dbu 20]}]
$encoder end
write_db $::env(STAGE_DIR)/trunks_bad.odb
