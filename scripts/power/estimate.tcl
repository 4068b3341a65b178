set out $::env(ESTIMATE_OUT)
set platform $::env(ESTIMATE_PLATFORM)

# typical corner
read_liberty $platform/lib/sg13g2_stdcell_typ_1p20V_25C.lib
read_liberty $platform/lib/RM_IHPSG13_1P_512x64_c2_bm_bist_typ_1p20V_25C.lib
read_db $::env(ESTIMATE_DB)
set block [ord::get_db_block]

# Before the tree, the clock port is wired straight to over a thousand sinks
# at either level, and a built tree leaves only its root on that net. Such a
# net is left ideal, since propagating it would give every sink the slew of
# one port driver.
set clock_net [$block findNet clk]
if {$clock_net eq "NULL"} {
  error "estimate: the level has no net clk"
}
set port_sinks 0
foreach iterm [$clock_net getITerms] {
  if {[$iterm isInputSignal]} {
    incr port_sinks
  }
}
set tree [expr {$port_sinks <= 64}]

# lanes by the placed lane's view before the tree and the routed lane's after
set lane_names {}
foreach inst [$block getInsts] {
  if {[[$inst getMaster] getName] eq "read_lane"} {
    lappend lane_names [$inst getName]
  }
}
if {[llength $lane_names] > 0} {
  read_liberty [lindex $::env(ESTIMATE_LANE_LIBS) $tree]
}

read_sdc $::env(ESTIMATE_SDC)
source $platform/setRC.tcl
if {$tree} {
  set_propagated_clock [all_clocks]
}
estimate_parasitics -placement

# simulated activity, pin by pin
set activity [dict create]
set stream [open $::env(ESTIMATE_ACTIVITY)]
while {[gets $stream line] >= 0} {
  if {[string index $line 0] eq "#"} {
    continue
  }
  lassign [split $line "\t"] name density duty
  dict set activity $name [list $density $duty]
}
close $stream

set total 0
set annotated 0
set sinks 0
set missing {}
proc take {name} {
  global total annotated missing activity
  incr total
  if {[dict exists $activity $name]} {
    incr annotated
    return [dict get $activity $name]
  }
  if {[llength $missing] < 40} {
    lappend missing $name
  }
  return {}
}

set supplies {}
foreach bterm [$block getBTerms] {
  if {[$bterm getSigType] in {POWER GROUND}} {
    lappend supplies [$bterm getName]
  }
}
foreach port [get_ports *] {
  if {[get_full_name $port] in $supplies} {
    continue
  }
  set values [take [get_full_name $port]]
  if {[llength $values] > 0 && [get_property $port direction] eq "input"} {
    sta::set_power_input_port_activity $port {*}$values
  }
}
foreach pin [get_pins -of_objects [get_cells *]] {
  if {[get_property $pin direction] eq "internal"} {
    continue
  }
  if {[get_property $pin is_register_clock]} {
    incr sinks
  }
  set values [take [get_full_name $pin]]
  if {[llength $values] > 0} {
    sta::set_power_pin_activity $pin {*}$values
  }
}
report_activity_annotation

set stream [open $out/annotation.txt w]
puts $stream "pins $total"
puts $stream "annotated $annotated"
puts $stream "port_sinks $port_sinks"
puts $stream "tree $tree"
puts $stream "sinks $sinks"
foreach name $missing {
  puts $stream "missing $name"
}
close $stream
if {$total == 0 || $annotated < $::env(ESTIMATE_MIN_ANNOTATED) * $total} {
  error [format "estimate: %d of %d pins (%.1f%%) have simulated activity, fewer than %.0f%%, see %s" \
    $annotated $total [expr {$total ? 100.0 * $annotated / $total : 0}] \
    [expr {100.0 * $::env(ESTIMATE_MIN_ANNOTATED)}] $out/annotation.txt]
}

# power by group, by lane and by instance
report_power
report_power -digits 6 -format json > $out/groups.json
if {[llength $lane_names] > 0} {
  report_power -instances [get_cells $lane_names] -digits 6 -format json > $out/lanes.json
}

set scene [sta::cmd_scene]
set stream [open $out/instances.tsv w]
puts $stream "instance\tcell\tinternal_w\tswitching_w\tleakage_w\ttotal_w"
foreach cell [get_cells *] {
  lassign [sta::instance_power $cell $scene] internal switching leakage total
  puts $stream [join [list [get_full_name $cell] [get_property $cell ref_name] $internal $switching $leakage $total] "\t"]
}
close $stream
