set view $::env(REPORT_VIEW)
set mode $::env(REPORT_MODE)
set corner $::env(REPORT_CORNER)
set out $::env(REPORT_OUT)
set handoff $::env(HANDOFF)
set platform $::env(PLATFORM_DIR)
set sram RM_IHPSG13_1P_512x64_c2_bm_bist

set cell_corner [dict get {slow slow_1p08V_125C typ typ_1p20V_25C fast fast_1p32V_m40C} $corner]
set sram_corner [dict get {slow slow_1p08V_125C typ typ_1p20V_25C fast fast_1p32V_m55C} $corner]

# setup is a target at slow, hold at slow and fast; typical is for reference
set sides [dict get {slow {max min} typ {max min} fast {min}} $corner]

proc need {path} {
  if {![file readable $path]} {
    error "$path is missing"
  }
  return $path
}

proc ns {seconds} {
  return [format %+.3f [sta::time_sta_ui $seconds]]
}

# The SPEF names the antenna diodes, and sta drops the parasitics of a net
# whose diode is missing, so timing reads the netlist with every cell.
set libs [list $platform/lib/sg13g2_stdcell_$cell_corner.lib $platform/lib/${sram}_$sram_corner.lib]
switch $view {
  read_lane {
    set design read_lane
    set netlists [list $handoff/read_lane/read_lane.physical.v]
    set spef $handoff/read_lane/read_lane_$corner.spef
    set sdc $handoff/read_lane/read_lane.$mode.$corner.sdc
  }
  reschen_raw {
    set design reschen_raw
    lappend libs $handoff/read_lane/read_lane_$corner.lib
    set netlists [list $handoff/reschen_raw/reschen_raw.physical.v]
    set spef $handoff/reschen_raw/reschen_raw_$corner.spef
    set sdc $handoff/reschen_raw/reschen_raw.$mode.$corner.sdc
  }
  flat {
    set design reschen_raw
    set netlists [list $handoff/read_lane/read_lane.physical.v $handoff/reschen_raw/reschen_raw.physical.v]
    set spef $handoff/reschen_raw/reschen_raw_$corner.spef
    set lane_spef $handoff/read_lane/read_lane_$corner.spef
    need $lane_spef
    set sdc constraints/reschen_raw.$mode.sdc
  }
}
foreach file [concat $libs $netlists [list $spef $sdc]] {
  need $file
}

# design
foreach lib $libs {
  read_liberty $lib
}
foreach netlist $netlists {
  read_verilog $netlist
}
link_design $design

# In the flat view the top's SPEF goes first, and each lane's SPEF then
# adds its side of the nets that cross its boundary.
sta::redirect_string_begin
read_spef $spef
if {$view eq "flat"} {
  foreach lane [lsort [lmap cell [get_cells -filter "ref_name == read_lane"] {get_full_name $cell}]] {
    read_spef -path $lane $lane_spef
  }
}
set spef_messages [sta::redirect_string_end]
if {[regexp -line {^(Warning|Error).*} $spef_messages line]} {
  error "reading the parasitics: $line"
}

# The flat view reads the project's constraints as the flat timing check
# does; a level reads its constraints as resolved for the hand-off.
sta::redirect_string_begin
if {$view eq "flat"} {
  set ::clock_tree_built 1
}
read_sdc $sdc
set sdc_messages [sta::redirect_string_end]
if {[regexp -line {^(Warning|Error).*} $sdc_messages line]} {
  error "reading $sdc: $line"
}
set_propagated_clock [all_clocks]
set_operating_conditions -analysis_type on_chip_variation
set sta_recovery_removal_checks_enabled 1
set sta_gated_clock_checks_enabled 1

set report [open $out.new w]
proc section {title} {
  puts $::report "\n== $title\n"
}
proc captured {script} {
  sta::redirect_string_begin
  uplevel 1 $script
  puts -nonewline $::report [sta::redirect_string_end]
}

# header
set names [dict create read_lane "read_lane" reschen_raw "reschen_raw with read_lane as its timing view" \
  flat "reschen_raw with its four read_lane instances flat"]
puts $report "timing report: [dict get $names $view], mode $mode, $cell_corner"
puts $report "written by flow/scripts/timing_report.tcl"
puts $report "netlists: [join [lmap file $netlists {file tail $file}] {, }]"
puts $report "parasitics: [file tail $spef][expr {$view eq "flat" ? ", [file tail $lane_spef] in each lane" : ""}]"
puts $report "liberty: [join [lmap file $libs {file tail $file}] {, }]"
puts $report "constraints: [expr {$view eq "flat" ? $sdc : [file tail $sdc]}]"
puts $report "analysis: on-chip variation, propagated clocks, recovery, removal and clock gating checks"
puts $report "checks: [join [lmap side $sides {expr {$side eq "max" ? "setup" : "hold"}}] { and }]"
sta::redirect_string_begin
report_parasitic_annotation -report_unannotated
set annotation [sta::redirect_string_end]
if {![regexp {Found (\d+) unannotated drivers} $annotation -> unannotated]} {
  error "report_parasitic_annotation gave no count"
}
set loaded {}
foreach line [split $annotation \n] {
  if {[regexp {^ (\S+)$} $line -> name]} {
    set net [get_nets -quiet -of_objects [get_pins -quiet $name]]
    if {[llength $net] && [llength [get_pins -quiet -of_objects $net]] > 1} {
      lappend loaded $name
    }
  }
}
puts $report "annotation: $unannotated drivers without parasitics, [llength $loaded] of them with loads[expr {[llength $loaded] ? ": [join $loaded {, }]" : ""}]"

# The derates, uncertainty and transition limits in force, as write_sdc
# gives them back from the session.
section "derates, uncertainty and transition limits"
set written $out.sdc
write_sdc -no_timestamp -digits 4 $written
set input [open $written]
set constraints [read $input]
close $input
file delete $written
foreach line [split $constraints \n] {
  if {[regexp {^(set_timing_derate|set_clock_uncertainty|set_max_transition)} $line]} {
    puts $report $line
  }
}
if {![regexp {set_timing_derate -cell_delay -late -data} $constraints]} {
  error "no late derate on cell delays is in force"
}

# summary
section "summary"
set clocks [lsort [lmap clock [all_clocks] {get_name $clock}]]
foreach side $sides {
  set check [expr {$side eq "max" ? "setup" : "hold"}]
  puts $report [format "summary %-5s WNS %s ns, TNS %s ns, %d violating endpoints" $check \
    [ns [sta::worst_slack_cmd $side]] [ns [sta::total_negative_slack_cmd $side]] [sta::endpoint_violation_count $side]]
}
puts $report ""
proc worst {side args} {
  set paths [find_timing_paths -path_delay $side -group_path_count 1 -endpoint_path_count 1 -sort_by_slack {*}$args]
  if {![llength $paths]} {
    return "no paths"
  }
  set path [lindex $paths 0]
  return "[format %+.3f [get_property $path slack]] ns, [get_full_name [get_property $path startpoint]] to [get_full_name [get_property $path endpoint]]"
}
set groups [lsort [sta::path_group_names]]
foreach side $sides {
  set check [expr {$side eq "max" ? "setup" : "hold"}]
  foreach group $groups {
    puts $report [format "group %-5s %-20s %s" $check "'$group'" [worst $side -path_group [list $group]]]
  }
}
puts $report ""
foreach side $sides {
  set check [expr {$side eq "max" ? "setup" : "hold"}]
  foreach from $clocks {
    foreach to $clocks {
      puts $report [format "clocks %-5s %-14s %s" $check "$from to $to" [worst $side -from [get_clocks $from] -to [get_clocks $to]]]
    }
  }
}

# transition, capacitance and fanout
section "transition, capacitance and fanout"
captured {report_check_types -max_slew -max_capacitance -max_fanout -digits 3}
sta::redirect_string_begin
report_check_types -max_slew -max_capacitance -max_fanout -violators -max_count 1000000 -digits 3
set violators [sta::redirect_string_end]
puts -nonewline $report $violators

# Sign-off leaves the antenna diodes out of a pin's fanout, which the
# netlist with every cell counts in.
set counts {max_slew 0 max_capacitance 0 max_fanout 0}
set kind ""
set functional 0
set diodes {}
foreach line [split $violators \n] {
  if {[regexp {^max (slew|capacitance|fanout)$} $line -> name]} {
    set kind max_$name
  } elseif {[regexp {^(\S+)\s+(\d+)\s+(\d+)\s.*\(VIOLATED\)} $line -> pin limit fanout] && $kind eq "max_fanout"} {
    dict incr counts $kind
    set driver [get_pins -quiet $pin]
    if {![llength $driver]} {
      set driver [get_ports $pin]
    }
    set kept 0
    foreach load [get_fanout -from $driver -flat -pin_levels 1] {
      if {$load ne $driver && ![string match sg13g2_antenna* [get_property [get_cells -of_objects $load] ref_name]]} {
        incr kept
      }
    }
    if {$kept > $limit} {
      incr functional
    } else {
      lappend diodes "$pin: fanout $fanout, $kept without antenna diodes, limit $limit"
    }
  } elseif {[regexp {\(VIOLATED\)} $line]} {
    if {$kind eq ""} {
      error "unparsed violator line: $line"
    }
    dict incr counts $kind
  }
}
puts $report [format "rules max_slew %d violations, max_capacitance %d violations, max_fanout %d violations, %d without antenna diodes" \
  [dict get $counts max_slew] [dict get $counts max_capacitance] [dict get $counts max_fanout] $functional]
foreach line $diodes {
  puts $report "antenna diodes only: $line"
}

# paths
set fields {slew capacitance input_pin net fanout}
foreach side $sides {
  set check [expr {$side eq "max" ? "setup" : "hold"}]
  foreach group $groups {
    section "$check, worst path of group '$group'"
    captured {report_checks -path_delay $side -path_group [list $group] -format full_clock_expanded -fields $fields -digits 3}
  }
  foreach from $clocks {
    foreach to $clocks {
      section "$check, worst path from $from to $to"
      captured {report_checks -path_delay $side -from [get_clocks $from] -to [get_clocks $to] \
        -format full_clock_expanded -fields $fields -digits 3}
    }
  }
}

close $report
file rename -force $out.new $out
puts "timing: $out written"
