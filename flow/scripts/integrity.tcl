source $::env(FLOW_DIR)/scripts/load.tcl
read_db $::env(STAGE_DIR)/$::env(CHECK_STAGE).odb
set block [ord::get_db_block]
set failures {}

# every name in the constraints must match something
foreach command {get_ports get_pins get_cells get_nets get_clocks get_lib_cells} {
  rename $command ::unmatched_$command
  proc $command {args} [string map [list COMMAND $command] {
    set found [::unmatched_COMMAND {*}$args]
    if {![llength $found]} {
      lappend ::unmatched "COMMAND $args"
    }
    return $found
  }]
}
set ::unmatched {}
read_sdc $::env(SDC_FILE)
foreach entry $::unmatched {
  lappend failures "sdc: $entry matches nothing"
}
source $::env(PLATFORM_DIR)/setRC.tcl

# every endpoint constrained; check_setup returns 0 when it lists a problem
if {![check_setup -verbose -unconstrained_endpoints -no_clock -no_input_delay \
        -loops -generated_clocks -multiple_clock]} {
  lappend failures "timing: check_setup lists unconstrained or unclocked items"
}

# macros inside the core, on the grid, fixed and apart
set core [$block getCoreArea]
set grid [[[ord::get_db] getTech] getManufacturingGrid]
set macros [lmap inst [$block getInsts] {
  expr {[[$inst getMaster] isBlock] ? $inst : [continue]}
}]
foreach macro $macros {
  set box [$macro getBBox]
  set name [$macro getName]
  if {[$box xMin] < [$core xMin] || [$box yMin] < [$core yMin] ||
      [$box xMax] > [$core xMax] || [$box yMax] > [$core yMax]} {
    lappend failures "macro: $name leaves the core"
  }
  lassign [$macro getOrigin] x y
  if {$x % $grid || $y % $grid} {
    lappend failures "macro: $name is off the manufacturing grid"
  }
  if {[$macro getPlacementStatus] ni {FIRM LOCKED COVER}} {
    lappend failures "macro: $name is not fixed"
  }
  foreach other $macros {
    if {$other ne $macro && [string compare [$other getName] $name] > 0} {
      set first [$other getBBox]
      if {[$first xMin] < [$box xMax] && [$box xMin] < [$first xMax] &&
          [$first yMin] < [$box yMax] && [$box yMin] < [$first yMax]} {
        lappend failures "macro: $name overlaps [$other getName]"
      }
    }
  }
}

# every supply pin on its net, and each net in one piece once the cells are legal
foreach inst [$block getInsts] {
  foreach iterm [$inst getITerms] {
    set type [[$iterm getMTerm] getSigType]
    if {$type ni {POWER GROUND}} {
      continue
    }
    set net [$iterm getNet]
    if {$net eq "NULL" || [$net getSigType] ne $type} {
      lappend failures "supply: [$inst getName]/[[$iterm getMTerm] getName] is not on a $type net"
    }
  }
}
if {$::env(CHECK_STAGE) ne "placed"} {
  detailed_placement
}
foreach net {VDD VSS} {
  if {[catch {check_power_grid -net $net} message]} {
    lappend failures "supply: $net is not connected ($message)"
  }
}

foreach failure $failures {
  puts "integrity: $failure"
}
if {[llength $failures]} {
  puts "integrity: FAIL, [llength $failures] problems"
  exit 1
}
puts "integrity: PASS"
