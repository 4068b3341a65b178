source $::env(FLOW_DIR)/scripts/load_corners.tcl
source $::env(FLOW_DIR)/scripts/strap_tracks.tcl
set ::clock_tree_built 1
read_db $::env(ECO_START)
read_sdc $::env(SDC_FILE)
read_rc
source $::env(PLATFORM_DIR)/fastroute.tcl
set block [ord::get_db_block]

# the released state: each cell's master and place, and each net's pins
set cells [dict create]
foreach inst [$block getInsts] {
  dict set cells [$inst getName] [list [[$inst getMaster] getName] [$inst getLocation] [$inst getOrient]]
}
proc net_pins {net} {
  set pins {}
  foreach iterm [$net getITerms] {
    lappend pins "[[$iterm getInst] getName]/[[$iterm getMTerm] getName]"
  }
  foreach bterm [$net getBTerms] {
    lappend pins [$bterm getName]
  }
  return [lsort $pins]
}
set before [dict create]
foreach net [$block getNets] {
  if {![$net isSpecial]} {
    dict set before [$net getName] [net_pins $net]
  }
}

# Routing as in the release's final stage: its layers and adjustments, the
# TopMetal1 tracks beside the straps closed, and the incremental global
# route started before any edit, since the router learns of changed pins
# only from the database's callbacks.
set closed_tracks [close_strap_tracks]
set_routing_layers -signal $::env(MIN_ROUTING_LAYER)-$::env(ROUTING_CEILING) -clock Metal4-Metal5
foreach {layer adjustment} $::env(ROUTING_ADJUSTMENTS) {
  set_global_routing_layer_adjustment $layer $adjustment
}
set_global_routing_layer_adjustment $::env(ROUTING_CEILING) 1.0
global_route -start_incremental

# the patch: spare inputs leave their tie nets, and new nets join them
proc find_net {name} {
  set block [ord::get_db_block]
  set net [$block findNet $name]
  if {$net eq "NULL"} {
    set net [$block findNet [string map {[ "\\[" ] "\\]"} $name]]
  }
  return $net
}
proc patch_net {name} {
  set net [find_net $name]
  if {$net eq "NULL"} {
    if {![string match $::env(ECO_PREFIX)_* $name]} {
      error "eco: net $name is not in the released top"
    }
    set net [odb::dbNet_create [ord::get_db_block] $name]
    puts "eco: new net $name"
  }
  return $net
}
set used {}
proc eco_use {name connections} {
  set inst [[ord::get_db_block] findInst $name]
  if {$inst eq "NULL" || ![string match spare_* $name]} {
    error "eco: $name is not a spare cell"
  }
  # spares are dont_touch until used, and again once connected
  $inst setDoNotTouch 0
  foreach {pin net_name} $connections {
    set iterm [$inst findITerm $pin]
    if {$iterm eq "NULL"} {
      error "eco: $name has no pin $pin"
    }
    set old [$iterm getNet]
    if {[[$iterm getMTerm] getIoType] eq "INPUT" && ($old eq "NULL" || ![string match spare_*_low_* [$old getName]])} {
      error "eco: $name/$pin is not on a spare tie net"
    }
    if {[[$iterm getMTerm] getIoType] ne "INPUT" && $old ne "NULL"} {
      error "eco: $name/$pin already drives [$old getName]"
    }
    if {$old ne "NULL"} {
      set kept [$old isDoNotTouch]
      $old setDoNotTouch 0
      $iterm disconnect
      $old setDoNotTouch $kept
    }
    $iterm connect [patch_net $net_name]
  }
  $inst setDoNotTouch 1
  lappend ::used $name
}
proc eco_move {pins net_name} {
  set net [patch_net $net_name]
  foreach name $pins {
    regexp {^(.*)/([^/]+)$} $name -> inst_name pin
    set inst [[ord::get_db_block] findInst $inst_name]
    if {$inst eq "NULL" || [$inst findITerm $pin] eq "NULL"} {
      error "eco: no pin $name"
    }
    set iterm [$inst findITerm $pin]
    puts "eco: $name moves from [[$iterm getNet] getName] to [$net getName]"
    $iterm disconnect
    $iterm connect $net
  }
}
source $::env(ECO_CONNECT)
puts "eco: [llength $used] spare cells used: [lsort $used]"

# A tie cell left with no load is kept where it stands: removing it would
# change the base layers.
# every net whose pins changed loses its wires
set changed {}
foreach net [$block getNets] {
  if {[$net isSpecial]} {
    continue
  }
  set name [$net getName]
  if {![dict exists $before $name] || [dict get $before $name] ne [net_pins $net]} {
    lappend changed $name
    if {[$net getWire] ne "NULL"} {
      odb::dbWire_destroy [$net getWire]
    }
  }
}
puts "eco: [llength $changed] nets changed: [lsort $changed]"

# The routed wires fill the gcells more than the route stage's estimate
# did, so the incremental route may meet overflow that it cannot remove
# (GRT-0232 in the release's final stage); the changed nets take their
# routes through it, and the detailed router finds their tracks.
global_route -end_incremental -allow_congestion -congestion_report_file $::env(STAGE_DIR)/eco.congestion.rpt
proc routable {net} {
  expr {[llength [$net getITerms]] + [llength [$net getBTerms]] > 1}
}
foreach name $changed {
  set net [$block findNet $name]
  if {[routable $net] && ![llength [$net getGuides]]} {
    error "eco: changed net $name has no global route"
  }
}

# Guides that the global router put through full gcells are written again
# unmarked, since the detailed router stops on a marked guide (DRT-0352).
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

# The router drops segments of the trunk-rule clock nets when it reads
# their wires from a database loaded from disk: kept in this ECO's trial
# (run X3), 98 of the 104 came back shorter than released. So, as in the
# release's final stage, their wires are taken off and drawn anew from their
# own guides (run X4: 100 of them came back as released, 4 changed). Their
# cells, places and sinks stay as released.
set redrawn {}
foreach net [$block getNets] {
  if {[$net getNonDefaultRule] ne "NULL" && [$net getWire] ne "NULL"} {
    if {![llength [$net getGuides]]} {
      error "eco: trunk-rule net [$net getName] has no guides to be drawn anew from"
    }
    odb::dbWire_destroy [$net getWire]
    lappend redrawn [$net getName]
  }
}
puts "eco: wires of [llength $redrawn] trunk-rule nets taken off, to be drawn anew"
unmark_congested_guides
set route_args [list -output_drc $::env(STAGE_DIR)/eco.drc.rpt -verbose 1 -droute_end_iter $::env(ROUTE_ECO_END_ITER)]
detailed_route {*}$route_args

# Antennas on the rerouted nets are mended by a change of layer alone,
# never by a diode, so that no cell is added.
set round 0
while {[check_antennas -report_file $::env(STAGE_DIR)/eco.antenna.rpt] && $round < 2} {
  repair_antennas -jumper_only
  unmark_congested_guides
  detailed_route {*}$route_args
  incr round
}
if {[check_antennas -report_file $::env(STAGE_DIR)/eco.antenna.rpt]} {
  error "eco: antenna violations remain after $round rounds of layer changes"
}
puts "eco: antennas clean after $round rounds of layer changes"

foreach obstruction $closed_tracks {
  odb::dbObstruction_destroy $obstruction
}

# Fill goes back where the rows have room: none is expected, since no cell
# moved, and the check below fails on any new cell.
filler_placement $::env(FILL_CELLS)
global_connect

# what changed: cells, wires and the router's last violations
set added 0
set moved 0
foreach inst [$block getInsts] {
  set name [$inst getName]
  if {![dict exists $cells $name]} {
    incr added
    puts "eco: new cell $name"
  } elseif {[dict get $cells $name] ne [list [[$inst getMaster] getName] [$inst getLocation] [$inst getOrient]]} {
    incr moved
    puts "eco: cell $name changed from [dict get $cells $name]"
  }
}
set removed [expr {[dict size $cells] - ([llength [$block getInsts]] - $added)}]
if {$added || $moved || $removed} {
  error "eco: $added cells added, $moved moved or resized, $removed removed"
}
set unwired {}
foreach net [$block getNets] {
  if {![$net isSpecial] && [routable $net] && [$net getWire] eq "NULL"} {
    lappend unwired [$net getName]
  }
}
if {[llength $unwired]} {
  error "eco: [llength $unwired] nets have no wires after detailed routing: [lrange $unwired 0 9]"
}
set file [open $::env(STAGE_DIR)/eco.drc.rpt]
set violations [regexp -all {violation type} [read $file]]
close $file
puts "eco: no cell added, moved or removed; [llength $changed] nets changed by the patch and [llength $redrawn] trunk-rule nets drawn anew; $violations router violations"

write_db $::env(STAGE_DIR)/detail_route.odb
