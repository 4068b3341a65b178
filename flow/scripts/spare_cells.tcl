# spare cells for metal-only ECOs
# Each group is named spare_NN_KIND_I, its tie cells spare_NN_tie_I and their nets spare_NN_low_I.
# Every input is tied low, and the flop is clocked from the level's clock port so that an ECO finds it
# on the tree already. Only the flop is left without dont_touch, since the tree builder stops on one.
set ::spare_group {
  nand2 sg13g2_nand2_1 2
  nor2 sg13g2_nor2_1 2
  inv sg13g2_inv_2 2
  mux2 sg13g2_mux2_1 1
  buf sg13g2_buf_2 1
  flop sg13g2_sdfrbpq_1 1
}
set ::spare_tie sg13g2_tielo
set ::spare_tie_loads 6

proc spare_group_area {} {
  set db [ord::get_db]
  set area 0.0
  set inputs 0
  foreach {kind master_name count} $::spare_group {
    set master [$db findMaster $master_name]
    set area [expr {$area + $count * [ord::dbu_to_microns [$master getWidth]] * [ord::dbu_to_microns [$master getHeight]]}]
    foreach mterm [$master getMTerms] {
      if {[$mterm getSigType] eq "SIGNAL" && [$mterm getIoType] eq "INPUT" && [$mterm getName] ne "CLK"} {
        incr inputs $count
      }
    }
  }
  set tie [$db findMaster $::spare_tie]
  set ties [expr {($inputs + $::spare_tie_loads - 1) / $::spare_tie_loads}]
  return [expr {$area + $ties * [ord::dbu_to_microns [$tie getWidth]] * [ord::dbu_to_microns [$tie getHeight]]}]
}

# true when a box of the given size at x y is clear of every keep-out
proc spare_site_free {x y width height keepouts} {
  foreach box $keepouts {
    lassign $box left bottom right top
    if {$x < $right && $x + $width > $left && $y < $top && $y + $height > $bottom} {
      return 0
    }
  }
  return 1
}

proc insert_spare_cells {groups clock_port keep} {
  set db [ord::get_db]
  set block [ord::get_db_block]
  set row_height [[[lindex [$block getRows] 0] getSite] getHeight]
  set group_width [ord::microns_to_dbu 24.0]
  set group_height [expr {2 * $row_height}]

  # keep-outs: macros and blocks with their margin, and the floorplan's blockages
  set core [$block getCoreArea]
  set keep_dbu [ord::microns_to_dbu $keep]
  set keepouts {}
  set kept_area 0.0
  foreach inst [$block getInsts] {
    if {[[$inst getMaster] isBlock]} {
      set box [$inst getBBox]
      lappend keepouts [list [expr {[$box xMin] - $keep_dbu}] [expr {[$box yMin] - $keep_dbu}] \
        [expr {[$box xMax] + $keep_dbu}] [expr {[$box yMax] + $keep_dbu}]]
      set kept_area [expr {$kept_area + ([$box getDX] + 2.0 * $keep_dbu) * ([$box getDY] + 2.0 * $keep_dbu)}]
    }
  }
  foreach blockage [$block getBlockages] {
    set box [$blockage getBBox]
    lappend keepouts [list [$box xMin] [$box yMin] [$box xMax] [$box yMax]]
  }

  # a square grid over the free core, made finer until it holds every group
  set core_area [expr {([$core xMax] - [$core xMin]) * double([$core yMax] - [$core yMin])}]
  set free_area [expr {max($core_area - $kept_area, $core_area / 10.0)}]
  set pitch [expr {sqrt($free_area / $groups)}]
  while {1} {
    set sites {}
    for {set y [expr {[$core yMin] + $pitch / 2}]} {$y + $group_height < [$core yMax]} {set y [expr {$y + $pitch}]} {
      for {set x [expr {[$core xMin] + $pitch / 2}]} {$x + $group_width < [$core xMax]} {set x [expr {$x + $pitch}]} {
        set left [expr {int($x) - $group_width / 2}]
        set bottom [expr {int($y) - $group_height / 2}]
        if {[spare_site_free $left $bottom $group_width $group_height $keepouts]} {
          lappend sites [list $left $bottom]
        }
      }
    }
    if {[llength $sites] >= $groups} {
      break
    }
    set pitch [expr {$pitch * 0.95}]
  }

  # every group at one site, spread over the grid's sites in row order
  set clock_net [[$block findBTerm $clock_port] getNet]
  set tie_master [$db findMaster $::spare_tie]
  set untouched {}
  for {set group 0} {$group < $groups} {incr group} {
    set index [expr {int(double($group) * [llength $sites] / $groups)}]
    lassign [lindex $sites $index] left bottom
    set prefix [format spare_%02d $group]

    # cells in two rows, the flop first
    set inputs {}
    set x $left
    set y $bottom
    foreach {kind master_name count} [concat [lrange $::spare_group end-2 end] [lrange $::spare_group 0 end-3]] {
      set master [$db findMaster $master_name]
      for {set i 0} {$i < $count} {incr i} {
        set inst [odb::dbInst_create $block $master ${prefix}_${kind}_$i]
        if {$x + [$master getWidth] > $left + $group_width} {
          set x $left
          set y [expr {$bottom + $row_height}]
        }
        $inst setLocation $x $y
        $inst setPlacementStatus PLACED
        set x [expr {$x + [$master getWidth]}]
        foreach iterm [$inst getITerms] {
          set mterm [$iterm getMTerm]
          if {[$mterm getName] eq "CLK"} {
            $iterm connect $clock_net
          } elseif {[$mterm getSigType] eq "SIGNAL" && [$mterm getIoType] eq "INPUT"} {
            lappend inputs $iterm
          }
        }
        if {$kind ne "flop"} {
          lappend untouched $inst
        }
      }
    }

    # tie cells, a few inputs each
    set ties [expr {([llength $inputs] + $::spare_tie_loads - 1) / $::spare_tie_loads}]
    for {set i 0} {$i < $ties} {incr i} {
      set tie [odb::dbInst_create $block $tie_master ${prefix}_tie_$i]
      if {$x + [$tie_master getWidth] > $left + $group_width} {
        set x $left
        set y [expr {$bottom + $row_height}]
      }
      $tie setLocation $x $y
      $tie setPlacementStatus PLACED
      set x [expr {$x + [$tie_master getWidth]}]
      set net [odb::dbNet_create $block ${prefix}_low_$i]
      [$tie findITerm L_LO] connect $net
      foreach iterm [lrange $inputs [expr {$i * $::spare_tie_loads}] [expr {($i + 1) * $::spare_tie_loads - 1}]] {
        $iterm connect $net
      }
      lappend untouched $tie
      $net setDoNotTouch 1
    }
  }

  # supplies first, since global_connect skips a dont_touch cell
  global_connect
  foreach inst $untouched {
    $inst setDoNotTouch 1
  }
  # the flop's clock pin is of type CLOCK, so check that it was found
  foreach inst [find_insts_named spare_*_flop_*] {
    if {[[$inst findITerm CLK] getNet] ne $clock_net} {
      error "spare cells: [$inst getName] is not on $clock_port"
    }
  }
  puts [format "spare cells: %d groups of %d cells, %.0f um2, grid pitch %.1f um over %d free sites" \
    $groups [llength [find_insts_named [format spare_%02d_* 0]]] [expr {$groups * [spare_group_area]}] \
    [ord::dbu_to_microns [expr {int($pitch)}]] [llength $sites]]
}

proc find_insts_named {pattern} {
  set found {}
  foreach inst [[ord::get_db_block] getInsts] {
    if {[string match $pattern [$inst getName]]} {
      lappend found $inst
    }
  }
  return $found
}
