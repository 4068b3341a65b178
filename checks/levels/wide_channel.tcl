set db [odb::read_db [odb::dbDatabase_create] $::env(BAD_INPUT)]
set block [[$db getChip] getBlock]
set middle [expr {([[$block getCoreArea] xMin] + [[$block getCoreArea] xMax]) / 2}]
foreach inst [$block getInsts] {
  if {[[$inst getMaster] getName] eq "read_lane" && [[$inst getBBox] xMin] > $middle} {
    lassign [$inst getLocation] x y
    $inst setPlacementStatus PLACED
    $inst setLocation [expr {$x + 20000}] $y
    $inst setPlacementStatus FIRM
    puts "bad input: [$inst getName] moved 20 um east"
  }
}
odb::write_db $db $::env(BAD_OUTPUT)
