set view $::env(TIMING_VIEW)
set mode $::env(TIMING_MODE)
set corner $::env(TIMING_CORNER)
set out $::env(TIMING_OUT)
set platform $::env(PLATFORM_DIR)
set sram RM_IHPSG13_1P_512x64_c2_bm_bist

proc stop {message} {
  puts "timing: $message"
  exit 1
}

set missing {}
proc need {what path} {
  if {![file readable $path]} {
    lappend ::missing "$what $path is missing"
  }
  return $path
}

proc ns {seconds} {
  return [format %.3f [sta::time_sta_ui $seconds]]
}

# inputs of the view
set cell_corner [dict get {slow slow_1p08V_125C fast fast_1p32V_m40C} $corner]
set sram_corner [dict get {slow slow_1p08V_125C fast fast_1p32V_m55C} $corner]
set libs [list [need "cell Liberty" $platform/lib/sg13g2_stdcell_$cell_corner.lib] \
               [need "SRAM Liberty" $platform/lib/${sram}_$sram_corner.lib]]
switch $view {
  flat {
    set design reschen_raw
    set netlists [list [need "lane netlist" $::env(LANE_NETLIST)] [need "top netlist" $::env(TOP_NETLIST)]]
    set spef [need "top SPEF" [string map [list CORNER $corner] $::env(TOP_SPEF)]]
    set lane_spef [need "lane SPEF" [string map [list CORNER $corner] $::env(LANE_SPEF)]]
    set sdc constraints/reschen_raw.$mode.sdc
  }
  top {
    set design reschen_raw
    lappend libs [need "lane timing view" [string map [list CORNER $corner] $::env(LANE_VIEW)]]
    set netlists [list [need "top netlist" $::env(TOP_NETLIST)]]
    set spef [need "top SPEF" [string map [list CORNER $corner] $::env(TOP_SPEF)]]
    set sdc constraints/reschen_raw.$mode.sdc
  }
  lane {
    set design read_lane
    set netlists [list [need "lane netlist" $::env(LANE_NETLIST)]]
    set spef [need "lane SPEF" [string map [list CORNER $corner] $::env(LANE_SPEF)]]
    set sdc constraints/read_lane.$mode.sdc
  }
}
need "constraints" $sdc
if {[llength $missing]} {
  stop [join $missing ", "]
}

# design
foreach lib $libs {
  read_liberty $lib
}
foreach netlist $netlists {
  read_verilog $netlist
}
link_design $design
set lanes {}
if {$design eq "reschen_raw"} {
  set lanes [lsort [lmap cell [get_cells -filter "ref_name == read_lane"] {get_full_name $cell}]]
  if {[llength $lanes] != 4} {
    stop "found [llength $lanes] read_lane instances, not 4"
  }
}

# The top's SPEF goes first, because reading it replaces the parasitics of
# every net that it names, and each lane's SPEF then adds its side of the
# nets that cross its boundary.
sta::redirect_string_begin
read_spef $spef
if {$view eq "flat"} {
  set overrides [expr {[info exists ::env(LANE_SPEF_OVERRIDE)] ? $::env(LANE_SPEF_OVERRIDE) : {}}]
  foreach lane $lanes {
    set path [expr {[dict exists $overrides $lane] ? [dict get $overrides $lane] : $lane_spef}]
    read_spef -path $lane $path
  }
}
set spef_messages [sta::redirect_string_end]

# The lane's timing view is written without a driving cell on clk and with
# a zero input slew there, and the lane is timed alone the same way, so
# that its insertion delay is the one that the view gives the top.
if {$view eq "lane"} {
  rename set_driving_cell sdc_set_driving_cell
  proc set_driving_cell {args} {
    set ports [lindex $args end]
    set kept [lmap port $ports {expr {[get_name $port] eq "clk" ? [continue] : $port}}]
    sdc_set_driving_cell {*}[lrange $args 0 end-1] $kept
  }
}
set ::clock_tree_built 1
read_sdc $sdc
if {$view eq "lane"} {
  rename set_driving_cell {}
  rename sdc_set_driving_cell set_driving_cell
  set_input_transition 0.0 [get_ports clk]
}
set_propagated_clock [all_clocks]
set_operating_conditions -analysis_type on_chip_variation
set sta_recovery_removal_checks_enabled 1
set sta_gated_clock_checks_enabled 1

set report [open $out.rpt.new w]
set figures [open $out.figures.new w]
proc figure {name value} {
  puts $::figures "$name $value"
}
proc section {title text} {
  puts $::report "== $title\n$text"
}

figure instances [llength [get_cells -hierarchical *]]

# the register that each clock's port budgets count from
if {[array exists ::clock_arrival::chosen]} {
  foreach key [lsort [array names ::clock_arrival::chosen]] {
    lassign [split $key ,] clock pin
    figure reference_$clock $pin
  }
}

# parasitics: every net with a load must be annotated
section "read_spef" $spef_messages
figure spef_warnings [regexp -all -line {^Warning} $spef_messages]
sta::redirect_string_begin
report_parasitic_annotation -report_unannotated
set annotation [sta::redirect_string_end]
set unannotated {}
foreach line [split $annotation \n] {
  if {![regexp {^ (\S+)$} $line -> name]} {
    continue
  }
  set driver [get_pins -quiet $name]
  if {![llength $driver] && [llength [get_ports -quiet $name]]} {
    set driver [sta::get_port_pin [get_ports $name]]
  }
  set net [expr {[llength $driver] ? [$driver net] : "NULL"}]
  if {![llength $driver] || $net ne "NULL" && [llength [get_pins -quiet -of_objects $net]] > 1} {
    lappend unannotated $name
  }
}
section "unannotated drivers with loads" [join $unannotated \n]
figure unannotated [llength $unannotated]
if {![regexp {Found (\d+) unannotated drivers} $annotation -> listed]} {
  stop "report_parasitic_annotation gave no count"
}
figure unannotated_listed $listed

# constraints
sta::redirect_string_begin
set clean [check_setup -verbose -unconstrained_endpoints -no_clock -no_input_delay \
             -loops -generated_clocks -multiple_clock]
set setup_text [sta::redirect_string_end]
section "check_setup" $setup_text
figure check_setup_clean $clean
set listed 0
foreach {line count} [regexp -all -inline -line {There (?:is|are) (\d+) } $setup_text] {
  incr listed $count
}
figure check_setup_items $listed

# slack
figure setup_wns [ns [sta::worst_slack_cmd max]]
figure setup_tns [ns [sta::total_negative_slack_cmd max]]
figure hold_wns [ns [sta::worst_slack_cmd min]]
figure hold_tns [ns [sta::total_negative_slack_cmd min]]
foreach {side label} {max setup min hold} {
  sta::redirect_string_begin
  report_checks -path_delay $side -format full_clock_expanded -fields {slew cap fanout} -digits 3
  report_checks -path_delay $side -format end -group_path_count 20
  section "worst $label paths" [sta::redirect_string_end]
}

# paths across each lane boundary, into the lane and out of it
proc worst {side args} {
  set ends [find_timing_paths -path_delay $side -group_path_count 1 -endpoint_path_count 1 -sort_by_slack {*}$args]
  if {![llength $ends]} {
    return [list none - -]
  }
  set end [lindex $ends 0]
  return [list [format %.3f [get_property $end slack]] \
    [get_full_name [get_property $end startpoint]] [get_full_name [get_property $end endpoint]]]
}

proc lane_pins {lane direction} {
  return [get_pins -quiet $lane/* -filter "direction == $direction && name != clk"]
}

set crossing {}
switch $view {
  flat {
    foreach lane $lanes {
      dict set crossing $lane in [list -through [lane_pins $lane input]]
      dict set crossing $lane out [list -through [lane_pins $lane output]]
    }
  }
  top {
    foreach lane $lanes {
      dict set crossing $lane in [list -to [lane_pins $lane input]]
      dict set crossing $lane out [list -through [lane_pins $lane output]]
    }
  }
  lane {
    set inputs [lmap port [all_inputs] {expr {[get_name $port] eq "clk" ? [continue] : $port}}]
    dict set crossing ports in [list -from $inputs]
    dict set crossing ports out [list -to [all_outputs]]
  }
}
set lines {}
dict for {lane ways} $crossing {
  dict for {way selection} $ways {
    foreach {side label} {max setup min hold} {
      lassign [worst $side {*}$selection] slack from to
      figure ${label}_${way}_$lane $slack
      lappend lines [format "%-8s %-4s %-6s %8s  %s -> %s" $lane $way $label $slack $from $to]
    }
  }
}
section "worst path across each boundary" [join $lines \n]
if {$view ne "lane"} {
  set through [concat {*}[lmap lane $lanes {concat [lane_pins $lane input] [lane_pins $lane output]}]]
  foreach {side label} {max setup min hold} {
    sta::redirect_string_begin
    if {$view eq "flat"} {
      report_checks -path_delay $side -through $through -format full_clock_expanded -digits 3
      report_checks -path_delay $side -through $through -format end -group_path_count 20
    } else {
      report_checks -path_delay $side -to $through -format end -group_path_count 10
      report_checks -path_delay $side -through $through -format end -group_path_count 10
    }
    section "worst $label paths across the lane boundaries" [sta::redirect_string_end]
  }
}

# clock arrivals, midway between the early and the late arrival of the
# rising edge, as the port budgets count them
proc arrival {pin} {
  set vertex [lindex [$pin vertices] 0]
  set early {}
  set late {}
  foreach side {min max} {
    set paths [$vertex path_iterator rise $side]
    while {[$paths has_next]} {
      set path [$paths next]
      if {[regexp {^\S+ \S+ \S+ clk \^ \(clock prop} [$path tag]]} {
        lappend [expr {$side eq "min" ? "early" : "late"}] [$path arrival]
      }
    }
    $paths finish
  }
  if {![llength $early] || ![llength $late]} {
    return {}
  }
  return [expr {([tcl::mathfunc::min {*}$early] + [tcl::mathfunc::max {*}$late]) / 2}]
}

proc mean {values} {
  return [ns [expr {[tcl::mathop::+ {*}$values] / [llength $values]}]]
}

sta::worst_slack_cmd max
set groups {}
foreach pin [all_registers -edge_triggered -clock_pins] {
  set cell [get_property [get_cells -of_objects $pin] ref_name]
  if {$cell eq "read_lane" || [string match RM_IHPSG13_* $cell]} {
    continue
  }
  set time [arrival $pin]
  if {$time eq ""} {
    continue
  }
  set name [get_full_name $pin]
  set group [expr {$design eq "read_lane" ? "lane" : "top"}]
  foreach lane $lanes {
    if {[string first $lane/ $name] == 0} {
      set group $lane
    }
  }
  dict lappend groups $group $time
}
dict for {group times} $groups {
  figure registers_$group [llength $times]
  figure arrival_$group [mean $times]
}
if {$view eq "top"} {
  foreach lane $lanes {
    set time [arrival [get_pins $lane/clk]]
    figure clock_pin_$lane [expr {$time eq "" ? "none" : [ns $time]}]
  }
}

close $report
close $figures
file rename -force $out.rpt.new $out.rpt
file rename -force $out.figures.new $out.figures
puts "timing: $view $mode $corner written to $out.figures"
