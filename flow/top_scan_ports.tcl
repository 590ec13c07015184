# the top's own scan ports over their chains' ends, sourced as a hook of the tree's repair stage after the chains are
# ordered (flow/top_scan_order.tcl keeps each chain's first and last flop) and before the scan inputs get their port
# buffers (flow/top_scan_delay.tcl)
# the stitch walks each clock domain's flops as stripes of equal count, and where a stripe's first flop lands depends
# on where that domain's flops were placed: with the ports spread evenly over the north edge at the floorplan, the
# core chains' heads stood 4.8 to 77.9 um from their ports and the APB chains', whose flops lie in the west of the
# north region, up to 212.6 um (runs/lisp_engine_seventh_views.rst). each top scan input moves to the free M5 track
# of the north edge nearest its chain's first flop, and each top scan output to the free M5 track of the south edge
# nearest its chain's output driver. the ports carry nothing before the stitch, so no placed cell was drawn to their
# old places.

# the first flop of a top chain: the scan input's only load, an SI pin; "NULL" for a partition's chain
proc scan_port_head {bterm} {
  set net [$bterm getNet]
  if {$net eq "NULL"} {
    return "NULL"
  }
  set loads {}
  foreach iterm [$net getITerms] {
    if {[$iterm isInputSignal]} {
      lappend loads $iterm
    }
  }
  if {[llength $loads] != 1} {
    return "NULL"
  }
  set load [lindex $loads 0]
  if {[[$load getMTerm] getName] ne "SI" || [[[$load getInst] getMaster] isBlock]} {
    return "NULL"
  }
  return [$load getInst]
}

# the driver of a top chain's scan output: the stitch's scan_out_driver_N; "NULL" for a partition's chain
proc scan_port_tail {bterm} {
  set net [$bterm getNet]
  if {$net eq "NULL"} {
    return "NULL"
  }
  foreach iterm [$net getITerms] {
    if {[$iterm isOutputSignal] && [string match scan_out_driver_* [[$iterm getInst] getName]]} {
      return [$iterm getInst]
    }
  }
  return "NULL"
}

proc scan_port_centre_x {box} {
  return [expr {([$box xMin] + [$box xMax]) / 2}]
}

# move the ports of one edge (north or south), each to the free track nearest its target x (DBU)
proc scan_ports_to_edge {block edge targets} {
  set die [$block getDieArea]
  set tech [[$block getDataBase] getTech]
  set layer [$tech findLayer M5]
  set grid [$block findTrackGrid $layer]
  if {$grid eq "NULL"} {
    error "scan ports: no M5 tracks"
  }
  set tracks [lsort -integer [$grid getGridX]]
  set pitch [expr {[lindex $tracks 1] - [lindex $tracks 0]}]
  set edge_y [expr {$edge eq "north" ? [$die yMax] : [$die yMin]}]
  set moving [dict keys $targets]
  # the other pins of this edge on M5, whose tracks and neighbours stay clear
  set taken {}
  foreach bterm [$block getBTerms] {
    if {[lsearch -exact $moving [$bterm getName]] >= 0} {
      continue
    }
    foreach pin [$bterm getBPins] {
      foreach box [$pin getBoxes] {
        if {[$box getTechLayer] eq $layer && ([$box yMax] == $edge_y || [$box yMin] == $edge_y)} {
          lappend taken [scan_port_centre_x $box]
        }
      }
    }
  }
  set units [$block getDbUnitsPerMicron]
  set depth [expr {int(round(0.3 * $units))}]
  set half [expr {[$layer getWidth] / 2}]
  set margin [expr {2 * $units}]
  set moved 0
  set total 0.0
  dict for {name target} $targets {
    set bterm [$block findBTerm $name]
    set best ""
    foreach track $tracks {
      if {$track < [$die xMin] + $margin || $track > [$die xMax] - $margin} {
        continue
      }
      set clear 1
      foreach other $taken {
        if {abs($other - $track) < 2 * $pitch} {
          set clear 0
          break
        }
      }
      if {$clear && ($best eq "" || abs($track - $target) < abs($best - $target))} {
        set best $track
      }
    }
    if {$best eq ""} {
      error "scan ports: no free M5 track on the $edge edge for $name"
    }
    set old [scan_port_centre_x [[lindex [$bterm getBPins] 0] getBBox]]
    foreach pin [$bterm getBPins] {
      odb::dbBPin_destroy $pin
    }
    set pin [odb::dbBPin_create $bterm]
    if {$edge eq "north"} {
      odb::dbBox_create $pin $layer [expr {$best - $half}] [expr {$edge_y - $depth}] [expr {$best + $half}] $edge_y
    } else {
      odb::dbBox_create $pin $layer [expr {$best - $half}] $edge_y [expr {$best + $half}] [expr {$edge_y + $depth}]
    }
    $pin setPlacementStatus FIRM
    lappend taken $best
    incr moved
    set total [expr {$total + abs($best - $old) / double($units)}]
    puts [format "scan ports: %s from x = %.2f to %.2f um, %.1f um from its chain's end" $name \
      [expr {double($old) / $units}] [expr {double($best) / $units}] [expr {abs($best - $target) / double($units)}]]
  }
  return $moved
}

proc place_scan_ports {} {
  set block [ord::get_db_block]
  set north {}
  set south {}
  foreach bterm [$block getBTerms] {
    set name [$bterm getName]
    if {[string match scan_in* $name]} {
      set head [scan_port_head $bterm]
      if {$head ne "NULL"} {
        dict set north $name [scan_port_centre_x [$head getBBox]]
      }
    } elseif {[string match scan_out* $name]} {
      set tail [scan_port_tail $bterm]
      if {$tail ne "NULL"} {
        dict set south $name [scan_port_centre_x [$tail getBBox]]
      }
    }
  }
  if {[dict size $north] == 0 || [dict size $north] != [dict size $south]} {
    error "scan ports: [dict size $north] top chain heads and [dict size $south] chain outputs found"
  }
  set moved [scan_ports_to_edge $block north $north]
  incr moved [scan_ports_to_edge $block south $south]
  puts "scan ports: $moved top scan ports moved over their chains' ends"
}

place_scan_ports
