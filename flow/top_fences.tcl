proc region_boxes {} {
  set boxes {}
  foreach region [[ord::get_db_block] getRegions] {
    set group [lindex [$region getGroups] 0]
    foreach box [$region getBoundaries] {
      lappend boxes [list $group [$box xMin] [$box yMin] [$box xMax] [$box yMax]]
    }
  }
  return $boxes
}

proc fence_at {x y} {
  foreach entry [region_boxes] {
    lassign $entry group x1 y1 x2 y2
    if {$x >= $x1 && $x <= $x2 && $y >= $y1 && $y <= $y2} {
      return $group
    }
  }
  return NULL
}

# cells that joined no fence (port buffers, repair buffers) join the fence under them, or under their port
proc fence_new_cells {} {
  set block [ord::get_db_block]
  set core [$block getCoreArea]
  set joined 0
  foreach inst [$block getInsts] {
    set master [$inst getMaster]
    if {[$inst getGroup] ne "NULL" || [$master isBlock] || [$master getType] ne "CORE"} {
      continue
    }
    set group NULL
    foreach iterm [$inst getITerms] {
      set net [$iterm getNet]
      if {$net eq "NULL" || [$net getSigType] ne "SIGNAL"} {
        continue
      }
      foreach bterm [$net getBTerms] {
        set box [$bterm getBBox]
        set x [expr {min(max(([$box xMin] + [$box xMax]) / 2, [$core xMin]), [$core xMax])}]
        set y [expr {min(max(([$box yMin] + [$box yMax]) / 2, [$core yMin]), [$core yMax])}]
        set group [fence_at $x $y]
      }
    }
    if {$group eq "NULL" && [$inst isPlaced]} {
      set box [$inst getBBox]
      set group [fence_at [expr {([$box xMin] + [$box xMax]) / 2}] [expr {([$box yMin] + [$box yMax]) / 2}]]
    }
    if {$group ne "NULL"} {
      $group addInst $inst
      incr joined
    }
  }
  puts "fences: $joined new cells joined a fence"
}

# a tie cell goes with the cell that it drives
proc fence_ties {} {
  foreach inst [[ord::get_db_block] getInsts] {
    if {![string match TIE* [[$inst getMaster] getName]] || [$inst getGroup] ne "NULL"} {
      continue
    }
    foreach iterm [[[$inst findITerm [expr {[string match TIEHI* [[$inst getMaster] getName]] ? "H" : "L"}]] getNet] getITerms] {
      set group [[$iterm getInst] getGroup]
      if {[$iterm getInst] ne $inst && $group ne "NULL"} {
        $group addInst $inst
        break
      }
    }
  }
}

proc report_fences {} {
  set block [ord::get_db_block]
  set scale [expr {double([$block getDbUnitsPerMicron]) ** 2}]
  foreach region [$block getRegions] {
    set group [lindex [$region getGroups] 0]
    set area 0
    foreach inst [$group getInsts] {
      set master [$inst getMaster]
      set area [expr {$area + [$master getWidth] * [$master getHeight]}]
    }
    set box [lindex [$region getBoundaries] 0]
    set size [expr {double([$box xMax] - [$box xMin]) * ([$box yMax] - [$box yMin])}]
    puts [format "fence %-10s %6d cells %8.1f um2 %5.1f%%" [$group getName] [llength [$group getInsts]] \
      [expr {$area / $scale}] [expr {100.0 * $area / $size}]]
  }
}

# repair puts repeaters on long top wires over the partitions, where no row is, and hold buffers on their pins. each
# moves straight to the nearest edge of its partition, 2 um into the channel or the port-buffer strip, so that
# legalisation needs only a short search. moved only up or down, the hold buffers of the side pins crowded the ends
# of the channels, and 43 of them found no site (DPL-0036). A cell whose signal nets reach past the partition's north
# or south edge lies on a wire along the die and goes to the nearer channel instead: in the strip, the pass-through's
# repeaters of the 40 bits nearest the west edge took their 100 to 125 um hops on M3 beside the partitions, 3 to 4 kohm
# a hop against 1.9 on M7, and those bits missed setup by up to 65 ps at SS on the routed top (runs/lisp_engine_sixth_views.rst).
proc reaches_past {inst partition} {
  foreach iterm [$inst getITerms] {
    set net [$iterm getNet]
    if {$net eq "NULL" || [$net getSigType] ne "SIGNAL"} {
      continue
    }
    foreach other [$net getITerms] {
      if {[$other getInst] eq $inst} {
        continue
      }
      set box [[$other getInst] getBBox]
      if {[[[$other getInst] getMaster] isBlock]} {
        set box [$other getBBox]
      }
      set y [expr {([$box yMin] + [$box yMax]) / 2}]
      if {$y < [$partition yMin] || $y > [$partition yMax]} {
        return 1
      }
    }
    foreach bterm [$net getBTerms] {
      set box [$bterm getBBox]
      set y [expr {([$box yMin] + [$box yMax]) / 2}]
      if {$y < [$partition yMin] || $y > [$partition yMax]} {
        return 1
      }
    }
  }
  return 0
}

proc move_off_partitions {} {
  set block [ord::get_db_block]
  set margin [ord::microns_to_dbu 2]
  set partitions {}
  foreach inst [$block getInsts] {
    if {[[$inst getMaster] isBlock]} {
      lappend partitions [$inst getBBox]
    }
  }
  set moved 0
  set along 0
  foreach inst [$block getInsts] {
    set master [$inst getMaster]
    if {[$inst getGroup] ne "NULL" || [$master isBlock] || [$master getType] ne "CORE" || ![$inst isPlaced]} {
      continue
    }
    set box [$inst getBBox]
    set x [expr {([$box xMin] + [$box xMax]) / 2}]
    set y [expr {([$box yMin] + [$box yMax]) / 2}]
    foreach partition $partitions {
      if {$x < [$partition xMin] || $x > [$partition xMax] || $y < [$partition yMin] || $y > [$partition yMax]} {
        continue
      }
      set north [expr {[$partition yMax] - $y}]
      set south [expr {$y - [$partition yMin]}]
      set west [expr {$x - [$partition xMin]}]
      set east [expr {[$partition xMax] - $x}]
      set side [lindex [lsort -real -index 1 [list [list north $north] [list south $south] [list west $west] \
        [list east $east]]] 0 0]
      if {($side eq "west" || $side eq "east") && [reaches_past $inst $partition]} {
        set side [expr {$north <= $south ? "north" : "south"}]
        incr along
      }
      if {$side eq "west"} {
        $inst setLocation [expr {[$partition xMin] - $margin - [$master getWidth]}] [$box yMin]
      } elseif {$side eq "east"} {
        $inst setLocation [expr {[$partition xMax] + $margin}] [$box yMin]
      } elseif {$side eq "north"} {
        $inst setLocation [$box xMin] [expr {[$partition yMax] + $margin}]
      } else {
        $inst setLocation [$box xMin] [expr {[$partition yMin] - $margin - [$master getHeight]}]
      }
      incr moved
      break
    }
  }
  puts "fences: $moved repeaters moved off the partitions, $along of them to a channel since their nets run past the partition"
}
