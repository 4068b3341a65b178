source $::env(FLOW_DIR)/scripts/load_corners.tcl
set ::clock_tree_built 1
load_stage 6_final

# The ECO runs with ROUTE_ECO = 1 (route.mk). Its first trial, on T4's
# final database (run T4c), mended the slew misses, but sign-off then found
# 46 nets open, the ECO's new nets and clock nets among them: the
# incremental global route had been started after the edits, so it knew
# none of them. It now starts before them (run T4e). Off, the final
# database goes on to grid_bridge.tcl unchanged.
if {![info exists ::env(ROUTE_ECO)] || $::env(ROUTE_ECO) ne "1"} {
  file mkdir $::env(STAGE_DIR)/eco
  write_db $::env(STAGE_DIR)/eco/detail_route.odb
  puts "eco: off (ROUTE_ECO is not 1), the final database passed on unchanged"
  exit
}
source $::env(PLATFORM_DIR)/fastroute.tcl
set block [ord::get_db_block]

# The last electrical and hold repair on the routed top, part of the final
# stage: it reads the final database with each corner's extraction
# (corner_spef.tcl), mends the pins over the slew, capacitance and fanout
# limits and the hold misses, and routes again only the nets that it
# changed. Its result, eco/detail_route.odb, goes through finish.tcl and
# corner_spef.tcl again in that folder, and replaces the final files.
# Cells that were there before stay where they are; new and resized cells
# take free sites.
foreach corner {slow fast} {
  read_spef -corner $corner $::env(STAGE_DIR)/6_final_$corner.spef
}
report_corners route_eco_before
report_check_types -max_slew -max_capacitance -max_fanout -violators > $::env(STAGE_DIR)/route_eco.before.rpt

# the netlist's state before the repairs: each cell's master and place, and
# each net's pins
set cells [dict create]
foreach inst [$block getInsts] {
  dict set cells [$inst getName] [list [[$inst getMaster] getName] [$inst getLocation]]
}
proc net_pins {net} {
  set pins {}
  foreach iterm [$net getITerms] {
    lappend pins "[[$iterm getInst] getName]/[[$iterm getMTerm] getName]"
  }
  return [lsort $pins]
}
set before [dict create]
foreach net [$block getNets] {
  if {![$net isSpecial]} {
    dict set before [$net getName] [net_pins $net]
  }
}

# On run T4's routed database, at a slew margin of 10% and a hold margin of
# 0.03 ns, it mended 11 slew and 4 fanout misses with 13 buffers and 3
# resized cells, and 3 hold endpoints with 3 buffers; the router then left 6
# violations, against 49 before. It left one net at 0.93 ns (limit 0.9),
# which its estimate had put under the margin, and setup at slow went from
# +0.031 to -0.017 ns; so the margin is now 20%, and a setup repair by
# sizing alone follows.
remove_fillers
# TopMetal1 tracks beside the supply straps are closed for the ECO's
# routes (strap_tracks.tcl). The centre channel's VDD stripe is 0.1 um off
# the track grid, and in the first run of this ECO with iterations to 12
# (run T4e) a new net took the track beside it for 127 um and stayed
# 1.26 um from it (spacing 1.64 um) through five iterations.
source $::env(FLOW_DIR)/scripts/strap_tracks.tcl
set closed_tracks [close_strap_tracks]

# The incremental global route starts before any edit: the router learns of
# new nets, moved cells and changed pins only from the database's callbacks,
# which it sets up here. Started after the edits (the first trial, run T4c),
# it gave the new nets no guides, and sign-off found 46 nets open.
set_routing_layers -signal $::env(MIN_ROUTING_LAYER)-$::env(ROUTING_CEILING) -clock Metal4-Metal5
foreach {layer adjustment} $::env(ROUTING_ADJUSTMENTS) {
  set_global_routing_layer_adjustment $layer $adjustment
}
set_global_routing_layer_adjustment $::env(ROUTING_CEILING) 1.0
global_route -start_incremental
# With ROUTE_ECO_DESIGN = 0 the ECO repairs hold alone. In run T11's ECO
# trial the design repair and sizing mended the hold miss but sent the new
# nets round the channels again (setup -0.637 ns at slow, 26 pins over the
# slew limit up to 4.11 ns, against +0.140 ns and 21 pins up to 3.14 ns).
set design_repair [expr {![info exists ::env(ROUTE_ECO_DESIGN)] || $::env(ROUTE_ECO_DESIGN)}]
if {$design_repair} {
  repair_design -slew_margin 20 -cap_margin 10

  # Drivers whose pins repair_design leaves over the slew target are sized up,
  # up to three steps: on T4 it left a sg13g2_buf_1 that drives four buffers
  # 390 um away at 0.93 ns.
  proc slew_violators {} {
    sta::redirect_string_begin
    report_check_types -max_slew -violators
    set text [sta::redirect_string_end]
    set pins [regexp -all -inline -line {^(\S+)\s+[0-9.]+\s+[0-9.]+\s+-[0-9.]+ \(VIOLATED\)$} $text]
    if {[regexp -all {VIOLATED} $text] != [llength $pins] / 2} {
      error "eco: a line of the slew report could not be read"
    }
    return [lmap {match pin} $pins {set pin}]
  }
  # The routed nets come back a little different, so the sizing aims at 90%
  # of the long-life limit of 0.9 ns (the platform's SDC): on T4, with the
  # limit itself, one net went from 1.13 to 0.92 ns and stayed over.
  set_max_transition 0.81 [current_design]
  set sizes {1 2 4 8 16}
  for {set step 0} {$step < 3} {incr step} {
    set drivers [dict create]
    foreach name [slew_violators] {
      set pin [get_pins -quiet $name]
      if {![llength $pin]} {
        continue
      }
      set net [get_nets -quiet -of_objects $pin]
      foreach driver [get_pins -quiet -of_objects $net -filter "direction == output"] {
        dict set drivers [get_full_name [get_cells -of_objects $driver]] 1
      }
    }
    set resized 0
    foreach name [dict keys $drivers] {
      set inst [[ord::get_db_block] findInst $name]
      if {$inst eq "NULL" || ![regexp {^sg13g2_buf_([0-9]+)$} [[$inst getMaster] getName] -> size]} {
        continue
      }
      set at [lsearch $sizes $size]
      if {$at < 0 || $at == [llength $sizes] - 1} {
        continue
      }
      replace_cell [get_cells $name] sg13g2_buf_[lindex $sizes [expr {$at + 1}]]
      incr resized
    }
    puts "eco: sizing step [expr {$step + 1}]: [dict size $drivers] drivers of slew misses, $resized sized up"
    if {!$resized} {
      break
    }
  }
}
repair_timing -hold -hold_margin 0.03 -setup_margin 0.0
if {$design_repair} {
  repair_timing -setup -setup_margin 0.05 -sequence "sizeup,swap"
}

# only the new and resized cells move
set locked {}
foreach inst [$block getInsts] {
  set name [$inst getName]
  if {[$inst getPlacementStatus] eq "PLACED" && [dict exists $cells $name]
      && [lindex [dict get $cells $name] 0] eq [[$inst getMaster] getName]} {
    $inst setPlacementStatus LOCKED
    lappend locked $inst
  }
}
# A new buffer on a wire over a lane may find no free site within that
# reach (DPL-0036 on wire13957 in run T11's ECO trial): it gets the route
# repair's reach of 1,200 um across and 600 um along the rows.
if {[catch {detailed_placement -max_displacement {600 300}} message]} {
  puts "eco: legalization stopped ($message), tried again with the wider reach"
  detailed_placement -max_displacement {1200 600}
}
foreach inst $locked {
  $inst setPlacementStatus PLACED
}
check_placement -verbose
report_corners route_eco_placed

# Nets with a new, moved or resized cell on them, or whose pins changed,
# lose their wires and are routed again.
set changed [dict create]
set moved 0
foreach inst [$block getInsts] {
  set name [$inst getName]
  if {![dict exists $cells $name] || [dict get $cells $name] ne [list [[$inst getMaster] getName] [$inst getLocation]]} {
    incr moved
    foreach iterm [$inst getITerms] {
      set net [$iterm getNet]
      if {$net ne "NULL" && ![$net isSpecial]} {
        dict set changed [$net getName] 1
      }
    }
  }
}
foreach net [$block getNets] {
  if {[$net isSpecial]} {
    continue
  }
  set name [$net getName]
  if {![dict exists $before $name] || [dict get $before $name] ne [net_pins $net]} {
    dict set changed $name 1
  }
}
puts "eco: $moved cells new, resized or moved, [dict size $changed] nets changed"

set rerouted 0
foreach name [dict keys $changed] {
  set net [$block findNet $name]
  if {$net ne "NULL" && [$net getWire] ne "NULL"} {
    odb::dbWire_destroy [$net getWire]
    incr rerouted
  }
}
puts "eco: $rerouted nets lose their wires"
# The routed nets fill the gcells more than the route stage's estimate did,
# so the incremental route meets overflow that it cannot remove and stops
# (GRT-0232 on T4's database, with the order above); the changed nets take
# their routes through it, and the detailed router finds their tracks.
global_route -end_incremental -allow_congestion -congestion_report_file $::env(STAGE_DIR)/route_eco.congestion.rpt
# every changed net with two pins or more must have guides now, or the
# detailed router leaves it open
proc routable {net} {
  expr {[llength [$net getITerms]] + [llength [$net getBTerms]] > 1}
}
set unguided {}
foreach name [dict keys $changed] {
  set net [$block findNet $name]
  if {$net ne "NULL" && [routable $net] && ![llength [$net getGuides]]} {
    lappend unguided $name
  }
}
if {[llength $unguided]} {
  error "eco: [llength $unguided] changed nets have no global route: [lrange $unguided 0 9]"
}
filler_placement $::env(FILL_CELLS)
global_connect

# With congestion allowed, the global router marks the guides that it puts
# through full gcells, and each later incremental route (repair_antennas
# runs one) writes them so; the detailed router stops on a marked guide
# (DRT-0352). The guides are written again unmarked ahead of each detailed
# route, and their count is printed.
proc unmark_congested_guides {} {
  set count 0
  foreach net [[ord::get_db_block] getNets] {
    foreach guide [$net getGuides] {
      if {[$guide isCongested]} {
        set args [list $net [$guide getLayer] [$guide getViaLayer] [$guide getBox]]
        set jumper [$guide isJumper]
        set term [$guide isConnectedToTerm]
        odb::dbGuide_destroy $guide
        set new [odb::dbGuide_create {*}$args 0]
        $new setIsJumper $jumper
        $new setIsConnectedToTerm $term
        incr count
      }
    }
  }
  puts "eco: $count guides through full gcells written unmarked"
}

set route_args [list -output_drc $::env(STAGE_DIR)/route_eco.drc.rpt -verbose 1]
if {[info exists ::env(ROUTE_ECO_END_ITER)]} {
  lappend route_args -droute_end_iter $::env(ROUTE_ECO_END_ITER)
}
# The router loses segments of the trunk-rule clock nets when it reads
# their routed wires from a database loaded from disk: run E1 opened 19 of
# them with nothing changed, and E2, with their wires taken off first so
# that the router drew them anew from their guides, left none open. Their
# wires are therefore taken off here; each must still have its guides.
set redrawn 0
foreach net [$block getNets] {
  if {[$net getNonDefaultRule] ne "NULL" && [$net getWire] ne "NULL"} {
    if {![llength [$net getGuides]]} {
      error "eco: trunk-rule net [$net getName] has no guides to be drawn anew from"
    }
    odb::dbWire_destroy [$net getWire]
    incr redrawn
  }
}
puts "eco: wires of $redrawn trunk-rule nets taken off, to be drawn anew"
unmark_congested_guides
detailed_route {*}$route_args

# antennas on the rerouted nets, as in detail_route.tcl
set round 0
while {[check_antennas -report_file $::env(STAGE_DIR)/route_eco.antenna.rpt] && $round < 3} {
  remove_fillers
  repair_antennas sg13g2_antennanp -ratio_margin 30
  check_placement -verbose
  filler_placement $::env(FILL_CELLS)
  global_connect
  unmark_congested_guides
  detailed_route {*}$route_args
  incr round
}
check_placement -verbose
if {[check_antennas -report_file $::env(STAGE_DIR)/route_eco.antenna.rpt]} {
  error "eco: antenna violations remain after $round rounds of repair"
}
# and every net with two pins or more has wires after detailed routing
set unwired {}
foreach net [$block getNets] {
  if {![$net isSpecial] && [routable $net] && [$net getWire] eq "NULL"} {
    lappend unwired [$net getName]
  }
}
if {[llength $unwired]} {
  error "eco: [llength $unwired] nets have no wires after detailed routing: [lrange $unwired 0 9]"
}
set file [open $::env(STAGE_DIR)/route_eco.drc.rpt]
puts "eco: [regexp -all {violation type} [read $file]] router violations remain after $round rounds of antenna repair"
close $file

foreach obstruction $closed_tracks {
  odb::dbObstruction_destroy $obstruction
}

# finish.tcl takes the result from a folder of its own
file mkdir $::env(STAGE_DIR)/eco
write_db $::env(STAGE_DIR)/eco/detail_route.odb
