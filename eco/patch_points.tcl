# places of the free spare cells and of the pins on the patch's nets
read_db $::env(ECO_START)
set block [ord::get_db_block]
set out [open $::env(ECO_POINTS_OUT) w]

proc center {box} {
  return [format "%.3f %.3f" [ord::dbu_to_microns [expr {([$box xMin] + [$box xMax]) / 2}]] \
    [ord::dbu_to_microns [expr {([$box yMin] + [$box yMax]) / 2}]]]
}

# a spare is free while every input is on its group's tie net and its output drives nothing
foreach inst [$block getInsts] {
  if {![regexp {^spare_[0-9]+_(nand2|nor2|inv|mux2|buf)_[0-9]+$} [$inst getName]]} {
    continue
  }
  set free 1
  foreach iterm [$inst getITerms] {
    set mterm [$iterm getMTerm]
    if {[$mterm getSigType] ne "SIGNAL"} {
      continue
    }
    set net [$iterm getNet]
    if {[$mterm getIoType] eq "INPUT"} {
      if {$net eq "NULL" || ![string match spare_*_low_* [$net getName]]} {
        set free 0
      }
    } elseif {$net ne "NULL"} {
      set free 0
    }
  }
  puts $out "spare [$inst getName] [[$inst getMaster] getName] $free [center [$inst getBBox]]"
}

# each pin on the input nets, and each output pin named
set file [open $::env(ECO_POINTS)]
foreach line [split [read $file] "\n"] {
  if {[regexp {^\s*(#|$)} $line]} {
    continue
  }
  set port [lindex $line 0]
  foreach name [lrange $line 1 end] {
    if {[regexp {^(.*)/([A-Z_0-9]+)$} $name -> inst_name pin_name] && [$block findInst $inst_name] ne "NULL"} {
      set iterm [[$block findInst $inst_name] findITerm $pin_name]
      if {$iterm eq "NULL"} {
        error "patch_points: no pin $name"
      }
      puts $out "load $port $name [center [[$iterm getInst] getBBox]]"
      continue
    }
    set net [$block findNet $name]
    # bus bits are kept with escaped brackets in the database
    if {$net eq "NULL"} {
      set net [$block findNet [string map {[ "\\[" ] "\\]"} $name]]
    }
    if {$net eq "NULL"} {
      error "patch_points: no net $name in [$block getName]"
    }
    foreach iterm [$net getITerms] {
      puts $out "pin $port $name [[$iterm getInst] getName]/[[$iterm getMTerm] getName] [center [[$iterm getInst] getBBox]]"
    }
  }
}
close $file
close $out
