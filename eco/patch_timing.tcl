# worst setup and hold through the pins that the patch feeds, at slow and fast
source $::env(FLOW_DIR)/scripts/load_corners.tcl
set ::clock_tree_built 1
read_db $::env(TIMING_DB)
read_sdc $::env(SDC_FILE)
read_rc
foreach corner {slow fast} {
  read_spef -corner $corner [string map [list CORNER $corner] $::env(TIMING_SPEF)]
}

set names {}
set file [open $::env(ECO_POINTS)]
foreach line [split [read $file] "\n"] {
  if {[regexp {^\s*(#|$)} $line]} {
    continue
  }
  foreach name [lrange $line 1 end] {
    if {[regexp {^(.*)/([A-Z_0-9]+)$} $name] && [llength [get_pins -quiet $name]]} {
      lappend names $name
    }
  }
}
close $file
set pins [get_pins $names]
if {[llength $pins] != [llength $names] || ![llength $pins]} {
  error "patch_timing: pins not found among $names"
}

set out [open $::env(TIMING_OUT) a]
foreach corner {slow fast} {
  foreach {check delay} {setup max hold min} {
    set ends [find_timing_paths -through $pins -path_delay $delay -corner $corner -group_path_count 1]
    if {![llength $ends]} {
      error "patch_timing: no $check path through the patch at $corner"
    }
    set end [lindex $ends 0]
    set line [format "%-8s %-5s %-6s %7.3f ns  %s to %s" $::env(TIMING_LABEL) $corner $check [get_property $end slack] \
      [get_full_name [get_property $end startpoint]] [get_full_name [get_property $end endpoint]]]
    puts "patch timing: $line"
    puts $out $line
  }
}
close $out
report_checks -through $pins -path_delay max -corner slow -fields {slew cap fanout} -digits 3 \
  > $::env(TIMING_OUT).$::env(TIMING_LABEL).setup
report_checks -through $pins -path_delay min -corner fast -fields {slew cap fanout} -digits 3 \
  > $::env(TIMING_OUT).$::env(TIMING_LABEL).hold
