set level $::env(SDC_LEVEL)
set mode $::env(SDC_MODE)
set corner $::env(SDC_CORNER)
set step $::env(SDC_STEP)
set folder $::env(HANDOFF)/$level
set figures [file normalize $::env(SDC_FIGURES)]
set check_report [file normalize $::env(SDC_REPORT)]
set platform $::env(PLATFORM_DIR)
set sram RM_IHPSG13_1P_512x64_c2_bm_bist

# The port budgets count from the register nearest the mean clock arrival,
# which can be a different register at each corner, so the constraints are
# resolved once a corner.
set cell_corner [dict get {slow slow_1p08V_125C typ typ_1p20V_25C fast fast_1p32V_m40C} $corner]
set sram_corner [dict get {slow slow_1p08V_125C typ typ_1p20V_25C fast fast_1p32V_m55C} $corner]
set written $folder/$level.$mode.$corner.sdc

proc need {path} {
  if {![file readable $path]} {
    error "$path is missing"
  }
  return $path
}

proc ns {seconds} {
  return [format %.6f [sta::time_sta_ui $seconds]]
}

# design
read_liberty [need $platform/lib/sg13g2_stdcell_$cell_corner.lib]
read_liberty [need $platform/lib/${sram}_$sram_corner.lib]
if {$level eq "reschen_raw"} {
  read_liberty [need $::env(HANDOFF)/read_lane/read_lane_$corner.lib]
}

# The constraints are resolved in openroad on the database, as sign-off
# reads them: sta alone counts the SRAM clock pins into the mean arrival,
# which moves the reference register. The check reads the written file in
# sta on the netlist with the antenna diodes, which the SPEF names; without
# them sta drops the parasitics of the nets that they sit on.
if {$step eq "write"} {
  read_db [need $folder/$level.odb]
} else {
  read_verilog [need $folder/$level.physical.v]
  link_design $level
}
sta::redirect_string_begin
read_spef [need $folder/${level}_$corner.spef]
set messages [sta::redirect_string_end]
if {[regexp -line {^(Warning|Error).*} $messages line]} {
  error "reading the parasitics: $line"
}

# constraints
sta::redirect_string_begin
if {$step eq "write"} {
  set ::clock_tree_built 1
  read_sdc [need constraints/$level.$mode.sdc]
} else {
  # the written file alone, from its own folder
  cd $folder
  read_sdc [need [file tail $written]]
}
set messages [sta::redirect_string_end]
puts -nonewline $messages
if {[regexp -line {^(Warning|Error)} $messages]} {
  error "reading the constraints gave warnings"
}
set_operating_conditions -analysis_type on_chip_variation
set sta_recovery_removal_checks_enabled 1
set sta_gated_clock_checks_enabled 1

# slack of every path group
set lines [list "setup_wns [ns [sta::worst_slack_cmd max]]" "setup_tns [ns [sta::total_negative_slack_cmd max]]" \
  "hold_wns [ns [sta::worst_slack_cmd min]]" "hold_tns [ns [sta::total_negative_slack_cmd min]]"]
foreach side {max min} {
  foreach group [lsort [sta::path_group_names]] {
    set paths [find_timing_paths -path_delay $side -path_group [list $group] -group_path_count 1]
    if {[llength $paths]} {
      lappend lines "${side}_[string map {" " _} $group] [format %.6f [get_property [lindex $paths 0] slack]]"
    }
  }
}

if {$step eq "write"} {
  write_sdc -no_timestamp -digits 6 $written.new
  set input [open $written.new]
  set text [read $input]
  close $input
  file delete $written.new
  foreach needed {set_timing_derate {set_max_transition -clock_path} set_clock_uncertainty set_propagated_clock} {
    if {[string first $needed $text] < 0} {
      error "write_sdc left out $needed"
    }
  }
  set output [open $written w]
  puts $output "# written by flow/scripts/handoff_sdc.tcl from constraints/$level.$mode.sdc,"
  puts $output "# resolved at $cell_corner on $level.odb with ${level}_$corner.spef;"
  puts $output "# that file gives the reason for each exception"
  puts -nonewline $output $text
  close $output
  set output [open $figures w]
  puts $output [join $lines \n]
  close $output
  puts "sdc: $written written"
  exit 0
}

# the written file must time exactly as the project's constraints
set input [open $figures]
set expected [split [string trim [read $input]] \n]
close $input
set report [open $check_report w]
set failures 0
foreach want $expected have $lines {
  set verdict [expr {$want eq $have ? "same" : "DIFFERENT"}]
  if {$verdict ne "same"} {
    incr failures
  }
  puts $report [format "%-10s %-7s %-6s %-48s %14s %14s  %s" $level $mode $corner [lindex $want 0] \
    [lindex $want 1] [lindex $have 1] $verdict]
}
close $report
if {$failures} {
  error "$written times differently from constraints/$level.$mode.sdc in $failures figures"
}
puts "sdc: $written alone gives the same slack in [llength $lines] figures"
