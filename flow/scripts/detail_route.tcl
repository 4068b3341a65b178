source $::env(FLOW_DIR)/scripts/load_corners.tcl
set ::clock_tree_built 1
# The first pass is kept, so that a stalled antenna round can restart from
# it: with DETAIL_ROUTE_FROM_PASS1 = 1 the stage reads it and goes on with
# the antenna rounds. That restart is for trials only: at the top, a router
# session on a routed database read back from disk opens 19 clock nets, with
# or without changes (runs T10 and E1).
set from_pass1 [expr {[info exists ::env(DETAIL_ROUTE_FROM_PASS1)] && $::env(DETAIL_ROUTE_FROM_PASS1)}]
load_stage [expr {$from_pass1 ? "detail_route_pass1" : "global_route"}]
source $::env(PLATFORM_DIR)/fastroute.tcl

# Fill goes in ahead of the router, which then routes around it clean.
# Decap cells are left out because they break M1.b.
if {!$from_pass1} {
  filler_placement $::env(FILL_CELLS)
}
check_placement -verbose
global_connect

# detailed route
set start [clock seconds]
set route_args [list -output_drc $::env(STAGE_DIR)/detail_route.drc.rpt -verbose 1]
# A level may stop the router after DROUTE_END_ITER iterations, where a later
# one has been seen to run for over an hour on one thread
if {[info exists ::env(DROUTE_END_ITER)]} {
  lappend route_args -droute_end_iter $::env(DROUTE_END_ITER)
}
if {$from_pass1} {
  puts "route: first pass read from detail_route_pass1.odb"
} else {
  detailed_route {*}$route_args
  puts "route: detailed route in [expr {[clock seconds] - $start}] s"
  write_db $::env(STAGE_DIR)/detail_route_pass1.odb
}

# antennas left by the router, with the fill taken out to make room for
# diodes, three rounds at most. In run T10 the rounds left 36, 3, 1 and 1
# nets, and from its first pass again with five rounds 36, 4, 1, 1, 1 and 1:
# the last, u_rewrite_output/net10486 (Metal2 at _11052_/B2, cumulative
# ratio 218 against 200), kept its ratio whatever diode each round added,
# since the router kept its wires. A net that still breaks the rule after
# two rounds therefore loses its wires, and the router draws it anew from
# its guides with the third round's diodes. (The lane's rounds, 6 nets, 1
# and none in run R4, never reach that.)
# The first pass and the rounds run in one session: a router session on the
# routed top read back from disk, with nothing changed, opened the same 19
# clock nets as runs T9 and T10 (run E1 on T10's first pass).
proc antenna_nets {} {
  set nets {}
  set file [open $::env(STAGE_DIR)/detail_route.antenna.rpt]
  foreach line [split [read $file] "\n"] {
    if {[regexp {^Net: (\S+)} $line -> name]} {
      lappend nets $name
    }
  }
  close $file
  return [lsort -unique $nets]
}
set round 0
set earlier {}
set last {}
while {[check_antennas -report_file $::env(STAGE_DIR)/detail_route.antenna.rpt] && $round < 3} {
  set nets [antenna_nets]
  if {![llength $nets]} {
    error "route: check_antennas found violations but its report names no net"
  }
  remove_fillers
  repair_antennas sg13g2_antennanp -ratio_margin 30
  foreach name $nets {
    if {$name in $last && $name in $earlier} {
      # the repair may already have taken the net's wires off (run T13)
      set net [[ord::get_db_block] findNet $name]
      if {$net eq "NULL"} {
        error "route: antenna net $name is not in the design"
      }
      if {[$net getWire] ne "NULL"} {
        odb::dbWire_destroy [$net getWire]
      }
      puts "route: $name still breaks the antenna rule after round $round, its wires are drawn anew"
    }
  }
  set earlier $last
  set last $nets
  check_placement -verbose
  filler_placement $::env(FILL_CELLS)
  global_connect
  detailed_route {*}$route_args
  incr round
}

# trunk jogs off the trunk layers
# The router jogs a trunk onto Metal3 where a supply via stack stands
# beside its Metal4 track (lane run R4: 4 segments of clknet_4_6_0_clk_regs
# at 536, 569), off the net's guides, which hold Metal4 alone there. With
# TRUNK_STRAY_REROUTE = 1 such a net gets a guide on the trunk layer of the
# stray's direction over each guide box that the stray lies in, loses its
# wires and is drawn anew in this session. Two rounds at most. Obstructions
# over the strays were tried first and did not serve: a router call ignored
# the obstructions made after an earlier call of the same session.
if {[info exists ::env(TRUNK_STRAY_REROUTE)] && $::env(TRUNK_STRAY_REROUTE)} {
  source $::env(FLOW_DIR)/scripts/trunks.tcl
  set tech [[ord::get_db] getTech]
  set trunk_layer [dict create]
  foreach name $::env(TRUNK_LAYERS) {
    set layer [$tech findLayer $name]
    dict set trunk_layer [$layer getDirection] $layer
  }
  for {set trunk_round 0} {$trunk_round < 2} {incr trunk_round} {
    set strays [stray_trunk_segments]
    if {![llength $strays]} {
      break
    }
    set stray_nets [dict create]
    set guides 0
    foreach stray $strays {
      lassign $stray net layer x1 y1 x2 y2
      set x [expr {($x1 + $x2) / 2}]
      set y [expr {($y1 + $y2) / 2}]
      set target [dict get $trunk_layer [$layer getDirection]]
      set boxes {}
      foreach guide [$net getGuides] {
        set box [$guide getBox]
        if {[$box xMin] <= $x && $x <= [$box xMax] && [$box yMin] <= $y && $y <= [$box yMax]} {
          lappend boxes [list [$box xMin] [$box yMin] [$box xMax] [$box yMax]]
        }
      }
      foreach box [lsort -unique $boxes] {
        odb::dbGuide_create $net $target $target [odb::new_Rect {*}$box] 0
        incr guides
      }
      dict set stray_nets [$net getName] $net
    }
    foreach net [dict values $stray_nets] {
      odb::dbWire_destroy [$net getWire]
    }
    puts "route: [llength $strays] trunk segments off the trunk layers on [dict keys $stray_nets], $guides guides added, drawn anew"
    detailed_route {*}$route_args
  }
  set strays [stray_trunk_segments]
  if {[llength $strays]} {
    puts "route: [llength $strays] trunk segments still off the trunk layers"
  }
}

check_placement -verbose
# Nets still over the antenna rule are left for sign-off's antenna check,
# which names them; the stage goes on to the final stage.
if {[check_antennas -report_file $::env(STAGE_DIR)/detail_route.antenna.rpt]} {
  puts "route: antenna violations remain after $round rounds of repair on [llength [antenna_nets]] nets: [antenna_nets]"
}
puts "route: detailed route and $round rounds of antenna repair in [expr {[clock seconds] - $start}] s"
save_stage detail_route
