# Scan chains are stitched after global placement, each in a serpentine
# through its own band of the core. A synchronizer's first stage is always
# followed by its second, so that its output reaches no other register.

proc port_net {name} {
  set bterm [[ord::get_db_block] findBTerm $name]
  if {$bterm eq "NULL"} {
    error "scan: no port $name"
  }
  return $bterm
}

# A scan port gets its own buffer beside the pin. The output first loses the
# tie cell and port buffer that it had while the chain was open.
proc port_buffer {name} {
  set block [ord::get_db_block]
  set bterm [port_net $name]
  set net [$bterm getNet]
  set buffer [odb::dbInst_create $block [[ord::get_db] findMaster sg13g2_buf_4] "${name}_buffer"]
  set pin [[lindex [$bterm getBPins] 0] getBBox]
  set core [$block getCoreArea]
  set x [expr {min(max([$pin xMin], [$core xMin]), [$core xMax] - [dbu 10])}]
  set y [expr {min(max([$pin yMin], [$core yMin]), [$core yMax] - [dbu 4])}]
  $buffer setLocation $x $y
  $buffer setPlacementStatus PLACED
  set inside [odb::dbNet_create $block "${name}_buffered"]
  if {[$bterm getIoType] eq "INPUT"} {
    if {$net eq "NULL"} {
      set net [odb::dbNet_create $block $name]
      $bterm connect $net
    }
    [iterm_of $buffer A] connect $net
    [iterm_of $buffer X] connect $inside
  } else {
    $bterm disconnect
    remove_drivers $net
    $bterm connect $inside
    [iterm_of $buffer X] connect $inside
  }
  return $buffer
}

proc remove_drivers {net} {
  while {$net ne "NULL" && ![llength [$net getBTerms]] && [llength [$net getITerms]] == 1} {
    set driver [[lindex [$net getITerms] 0] getInst]
    set input [$driver findITerm A]
    set upstream [expr {$input eq "NULL" ? "NULL" : [$input getNet]}]
    odb::dbInst_destroy $driver
    odb::dbNet_destroy $net
    set net $upstream
  }
}

proc iterm_of {inst pin} {
  return [$inst findITerm $pin]
}

proc serpentine {flops strip} {
  set rows {}
  foreach inst $flops {
    lassign [$inst getLocation] x y
    lappend rows [list [expr {$y / $strip}] $x $inst]
  }
  set ordered {}
  set current -1
  set row {}
  foreach entry [lsort -integer -index 0 [lsort -integer -index 1 $rows]] {
    lassign $entry band x inst
    if {$band != $current} {
      if {[llength $row]} {
        lappend ordered [expr {$current % 2 ? [lreverse $row] : $row}]
      }
      set current $band
      set row {}
    }
    lappend row $inst
  }
  lappend ordered [expr {$current % 2 ? [lreverse $row] : $row}]
  return [concat {*}$ordered]
}

proc second_stage {inst} {
  if {![string match {*stage1*} [$inst getName]]} {
    return ""
  }
  foreach iterm [[[iterm_of $inst Q] getNet] getITerms] {
    if {[[$iterm getMTerm] getName] eq "D" && [string match sg13g2_sdf* [[[$iterm getInst] getMaster] getName]]} {
      return [$iterm getInst]
    }
  }
  return ""
}

# A second stage is pulled in behind its first only from the same chain: in
# run T2 a synchronizer whose stages fell into two chains' bands had its
# second stage stitched into both chains, so that its output fed two scan
# inputs and one chain was cut (scan-shift-top, u_register_bridge/
# u_request_sync).
proc pair_synchronizers {chain} {
  set members {}
  foreach inst $chain {
    dict set members $inst 1
  }
  set seconds {}
  foreach inst $chain {
    set second [second_stage $inst]
    if {$second ne "" && [dict exists $members $second]} {
      dict set seconds $second $inst
    }
  }
  set ordered {}
  foreach inst $chain {
    if {[dict exists $seconds $inst]} {
      continue
    }
    lappend ordered $inst
    set second [second_stage $inst]
    if {$second ne "" && [dict exists $members $second]} {
      lappend ordered $second
    }
  }
  if {[llength $ordered] != [llength $chain]} {
    error "scan: pairing the synchronizers gave [llength $ordered] registers for [llength $chain]"
  }
  return $ordered
}

proc has_reset {inst} {
  set net [[iterm_of $inst RESET_B] getNet]
  if {$net eq "NULL"} {
    return 0
  }
  foreach iterm [$net getITerms] {
    if {[$iterm isOutputSignal] && [string match sg13g2_tie* [[[$iterm getInst] getMaster] getName]]} {
      return 0
    }
  }
  return 1
}

proc follows_first_stage {inst} {
  set net [[iterm_of $inst D] getNet]
  if {$net eq "NULL"} {
    return 0
  }
  foreach iterm [$net getITerms] {
    if {[$iterm isOutputSignal] && [string match {*stage1*} [[$iterm getInst] getName]]} {
      return 1
    }
  }
  return 0
}

# A register is quiet when everything that its D input reads, through logic
# and other registers, comes from registers with a reset: no input port, no
# memory or hardened block, and no register without a reset. Its value is
# then known from the reset on, also in functional mode while the chain is
# idle. (A lane's inputs carry, among others, the top's data registers,
# which have no reset.) A cone of more than QUIET_CONE_LIMIT cells counts
# as not quiet.
set ::QUIET_CONE_LIMIT 4000

proc is_quiet {inst} {
  set seen [dict create $inst 1]
  set pending [list [iterm_of $inst D]]
  while {[llength $pending]} {
    set sink [lindex $pending end]
    set pending [lrange $pending 0 end-1]
    set net [$sink getNet]
    if {$net eq "NULL"} {
      continue
    }
    if {[llength [$net getBTerms]]} {
      foreach bterm [$net getBTerms] {
        if {[$bterm getIoType] ne "OUTPUT"} {
          return 0
        }
      }
    }
    foreach iterm [$net getITerms] {
      if {![$iterm isOutputSignal]} {
        continue
      }
      set driver [$iterm getInst]
      if {[dict exists $seen $driver]} {
        continue
      }
      dict set seen $driver 1
      if {[dict size $seen] > $::QUIET_CONE_LIMIT} {
        return 0
      }
      set master [$driver getMaster]
      set name [$master getName]
      if {[$master isBlock]} {
        return 0
      }
      if {[string match sg13g2_tie* $name]} {
        continue
      }
      if {[string match sg13g2_sdf* $name] || [string match sg13g2_df* $name]} {
        if {![has_reset $driver]} {
          return 0
        }
        lappend pending [iterm_of $driver D]
        continue
      }
      if {[$master isSequential]} {
        return 0
      }
      foreach input [$driver getITerms] {
        if {[$input isInputSignal]} {
          lappend pending $input
        }
      }
    }
  }
  return 1
}

# A chain ends on a quiet register, so that its scan output is known after
# reset in functional mode: the last quiet register that is no synchronizer
# stage moves to the end. A chain without one (the top's, whose registers
# read the lanes and the bus) ends on the last register with a reset, whose
# output the four-state reset run then judges.
proc end_on_reset {chain} {
  foreach quiet {1 0} {
    for {set index [expr {[llength $chain] - 1}]} {$index >= 0} {incr index -1} {
      set inst [lindex $chain $index]
      if {[has_reset $inst] && ![string match {*stage1*} [$inst getName]] && ![follows_first_stage $inst] &&
          (!$quiet || [is_quiet $inst])} {
        puts "scan: the chain ends on [$inst getName][expr {$quiet ? ", a quiet register" : ", a register with a reset that reads a port, block or unreset register"}]"
        return [concat [lreplace $chain $index $index] [list $inst]]
      }
    }
  }
  error "scan: no register with a reset to end the chain on"
}

proc stitch_chains {flops chains} {
  set block [ord::get_db_block]
  set enable [[port_net scan_en] getNet]
  foreach inst $flops {
    [iterm_of $inst SCE] connect $enable
  }

  # equal bands from south to north
  set count [llength $chains]
  set sorted [lsort -command {apply {{a b} {
    expr {[lindex [$a getLocation] 1] - [lindex [$b getLocation] 1]}
  }}} $flops]
  set size [expr {int(ceil([llength $sorted] / double($count)))}]
  set strip [ord::microns_to_dbu 20]

  set index 0
  set stitched {}
  foreach ports $chains {
    lassign $ports scan_in scan_out
    set members [lrange $sorted [expr {$index * $size}] [expr {($index + 1) * $size - 1}]]
    set chain [end_on_reset [pair_synchronizers [serpentine $members $strip]]]
    incr index

    set first [port_buffer $scan_in]
    set previous [[iterm_of $first X] getNet]
    foreach inst $chain {
      if {[dict exists $stitched $inst]} {
        error "scan: [$inst getName] is in two chains"
      }
      dict set stitched $inst 1
      [iterm_of $inst SCD] connect $previous
      set previous [[iterm_of $inst Q] getNet]
    }
    set last [port_buffer $scan_out]
    [iterm_of $last A] connect $previous
    puts "scan: $scan_in to $scan_out through [llength $chain] registers"
  }
}
