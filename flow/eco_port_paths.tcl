# ECO steps on the port paths of a partition, sourced by flow/eco.tcl with the extracted parasitics of every corner
# loaded. A top port path into or out of a partition loses about a tenth of the top's clock latency to the partition's
# clock pin besides the top's own buffer and wire, since sign-off derates the whole clock path of the port budgets'
# reference register (Specification, Partition budgets): about 65 ps of setup at SS and 45 ps of hold at FF. These
# steps give the port paths named in ECO_PORT_PATHS that margin inside the partition, where its own budgets leave it
# short.
#   eco_trim_port_holds: an input port whose setup slack is under ECO_PORT_SETUP_MARGIN loses hold buffers from the
#     single-fanout chain behind it, one at a time from the port, while its hold slack stays at ECO_PORT_HOLD_KEEP or
#     more. The fourth closure run left ten on scan_in[13], sized while its chain head was clocked later.
#   eco_size_port_paths: on each port path whose setup slack is under the margin, each cell is tried at the larger
#     sizes of its own function and threshold voltage, and the smallest size within 1 ps of the best slack is kept.
# Slacks are the worst over the loaded corners; times in ps.

# the kit's withdrawn cells, which no step may use; eco_size_port_paths reads them from ECO_WITHDRAWN
set ::eco_withdrawn {}

proc eco_port_names {} {
  set names {}
  foreach pattern $::env(ECO_PORT_PATHS) {
    foreach port [get_ports -quiet $pattern] {
      lappend names [get_full_name $port]
    }
  }
  if {[llength $names] == 0} {
    error "eco: ECO_PORT_PATHS ($::env(ECO_PORT_PATHS)) names no port"
  }
  return [lsort -unique $names]
}

proc eco_port_slack {name delay} {
  set port [get_ports $name]
  set direction [get_property $port direction]
  if {$direction eq "input"} {
    set paths [find_timing_paths -from $port -path_delay $delay -group_path_count 1 -endpoint_path_count 1]
  } else {
    set paths [find_timing_paths -to $port -path_delay $delay -group_path_count 1 -endpoint_path_count 1]
  }
  if {[llength $paths] == 0} {
    return ""
  }
  return [get_property [lindex $paths 0] slack]
}

# the hold buffers of the repair (named hold*) in a chain of single loads from the port
proc eco_hold_chain {block name} {
  set bterm [$block findBTerm $name]
  if {$bterm eq "NULL"} {
    error "eco: no port $name in the block"
  }
  set net [$bterm getNet]
  set chain {}
  while {$net ne "NULL"} {
    set loads {}
    foreach iterm [$net getITerms] {
      if {[$iterm isInputSignal]} {
        lappend loads $iterm
      }
    }
    if {[llength $loads] != 1} {
      break
    }
    set inst [[lindex $loads 0] getInst]
    if {![string match hold* [$inst getName]] || ![string match BUF* [[$inst getMaster] getName]]} {
      break
    }
    lappend chain $inst
    set net [[$inst findITerm Y] getNet]
  }
  return $chain
}

proc eco_trim_port_holds {block} {
  set margin $::env(ECO_PORT_SETUP_MARGIN)
  set keep $::env(ECO_PORT_HOLD_KEEP)
  set removed 0
  foreach name [eco_port_names] {
    if {[get_property [get_ports $name] direction] ne "input"} {
      continue
    }
    set setup [eco_port_slack $name max]
    set hold [eco_port_slack $name min]
    if {$setup eq "" || $hold eq "" || $setup >= $margin} {
      continue
    }
    set chain [eco_hold_chain $block $name]
    set taken 0
    foreach inst $chain {
      set buffer [$inst getName]
      # the buffer's own delay at the fast corner, from its pins' early arrivals
      set delay [expr {[get_property [get_pins $buffer/Y] arrival_min_fall] - [get_property [get_pins $buffer/A] arrival_min_fall]}]
      if {$hold - $delay < $keep || $setup >= $margin} {
        break
      }
      set cells [get_cells $buffer]
      if {[llength $cells] != 1} {
        error "eco: hold buffer $buffer is not one cell"
      }
      remove_buffers $cells
      incr taken
      incr removed
      set setup [eco_port_slack $name max]
      set hold [eco_port_slack $name min]
    }
    if {$taken} {
      puts [format "eco: %s: %d of %d hold buffers removed, setup %.1f ps, hold %.1f ps" $name $taken [llength $chain] $setup $hold]
    }
  }
  puts "eco: $removed hold buffers removed from port paths"
  return $removed
}

# a cell name's function, drive strength (x1p5 is 1.5, xp33 is 0.33), fast flag and threshold voltage; "" for a name
# outside that pattern
proc eco_strength {name} {
  if {![regexp {^(.+?)x(\d*)(p\d+)?(f?)_ASAP7_75t_(R|L|SL)$} $name -> function whole fraction fast vt]} {
    return ""
  }
  if {$whole eq "" && $fraction eq ""} {
    return ""
  }
  set strength [expr {($whole eq "" ? 0 : $whole) + ($fraction eq "" ? 0.0 : "0.[string range $fraction 1 end]")}]
  return [list $function $strength $fast $vt]
}

# the larger sizes of a cell's own function and threshold voltage, smallest first, as library cells that the kit keeps
proc eco_larger_sizes {master} {
  set own [eco_strength $master]
  if {$own eq ""} {
    return {}
  }
  lassign $own function strength fast vt
  set found [dict create]
  foreach cell [get_lib_cells -quiet */${function}x*_ASAP7_75t_$vt] {
    set name [get_name $cell]
    if {[get_property $cell dont_use] || [lsearch -exact $::eco_withdrawn $name] >= 0} {
      continue
    }
    set other [eco_strength $name]
    if {$other eq "" || [lindex $other 0] ne $function} {
      continue
    }
    set other_strength [lindex $other 1]
    if {$other_strength > $strength || ($other_strength == $strength && [lindex $other 2] ne "" && $fast eq "")} {
      dict set found $name $other_strength
    }
  }
  # each corner's library holds the cell, so a name is kept once
  set sizes {}
  dict for {name other_strength} $found {
    lappend sizes [list $other_strength $name]
  }
  return [lmap entry [lsort -real -index 0 $sizes] {lindex $entry 1}]
}

proc eco_size_port_paths {block} {
  set margin $::env(ECO_PORT_SETUP_MARGIN)
  if {[info exists ::env(ECO_WITHDRAWN)] && $::env(ECO_WITHDRAWN) ne ""} {
    set handle [open $::env(ECO_WITHDRAWN)]
    # a name and its reason on each line
    set ::eco_withdrawn [lmap line [split [string trim [read $handle]] "\n"] {lindex [split $line "\t"] 0}]
    close $handle
  }
  set resized {}
  for {set round 1} {$round <= $::env(ECO_PORT_SIZE_ROUNDS)} {incr round} {
    # the paths by the names of their ends, since a path found before a cell changes may not be read after it
    set ends {}
    foreach name [eco_port_names] {
      set port [get_ports $name]
      if {[get_property $port direction] eq "input"} {
        set found [find_timing_paths -from $port -path_delay max -slack_max $margin -group_path_count 20 -endpoint_path_count 1]
      } else {
        set found [find_timing_paths -to $port -path_delay max -slack_max $margin -group_path_count 1 -endpoint_path_count 1]
      }
      foreach path $found {
        lappend ends [list [get_property $path slack] [get_full_name [get_property $path startpoint]] \
          [get_full_name [get_property $path endpoint]]]
      }
    }
    set changed 0
    foreach entry [lsort -real -index 0 $ends] {
      lassign $entry - start endpoint
      set path [eco_path $start $endpoint]
      set cells {}
      foreach point [get_property $path points] {
        set pin [get_property $point pin]
        if {[get_property $pin direction] eq "output" && ![get_property $pin is_port]} {
          lappend cells [get_full_name [get_cells -of_objects $pin]]
        }
      }
      foreach name $cells {
        set cell [get_cells $name]
        set inst [sta::sta_to_db_inst $cell]
        set master [[$inst getMaster] getName]
        if {[regexp {^(DFF|SDF|ICG|DLL|DHL)} $master]} {
          continue
        }
        set candidates [eco_larger_sizes $master]
        if {[llength $candidates] == 0} {
          continue
        }
        set before [get_property [eco_path $start $endpoint] slack]
        set tried {}
        set top $before
        foreach candidate $candidates {
          replace_cell $cell [lindex [get_lib_cells */$candidate] 0]
          set slack [get_property [eco_path $start $endpoint] slack]
          lappend tried $candidate $slack
          set top [expr {max($top, $slack)}]
        }
        # the smallest size within 1 ps of the best, so that the legalisation finds room beside the locked cells
        set best $master
        set best_slack $before
        if {$top > $before + 0.5} {
          foreach {candidate slack} $tried {
            if {$slack >= $top - 1.0} {
              set best $candidate
              set best_slack $slack
              break
            }
          }
        }
        replace_cell $cell [lindex [get_lib_cells */$best] 0]
        if {$best ne $master} {
          lappend resized [$inst getName]
          incr changed
          puts [format "eco: round %d, %s %s -> %s, %s to %s %.1f -> %.1f ps" $round [$inst getName] $master $best \
            $start $endpoint $before $best_slack]
        }
      }
    }
    puts "eco: port paths, round $round: [llength $ends] paths under $margin ps, $changed cells resized"
    if {$changed == 0} {
      break
    }
  }
  return [lsort -unique $resized]
}

proc eco_path {start endpoint} {
  set paths [find_timing_paths -from [eco_object $start] -to [eco_object $endpoint] -path_delay max -group_path_count 1 \
    -endpoint_path_count 1]
  if {[llength $paths] == 0} {
    error "eco: no path from $start to $endpoint"
  }
  return [lindex $paths 0]
}

# a port or a pin by its name
proc eco_object {name} {
  set port [get_ports -quiet $name]
  if {$port ne ""} {
    return $port
  }
  return [get_pins $name]
}

# hold margin on the input port paths, sourced by flow/eco.tcl after its general hold rounds where a level sets
# ECO_PORT_HOLD_MARGIN. The top's clock variation takes about 45 ps of hold at FF from a top port path into a partition
# (Specification, Partition budgets), and the fifth closure run left the input ports 18 to 22 ps (4 ps on
# scan_in[15]), so the top paid for the rest with delay cells that cost it setup at SS, and on hdr_ready it had no setup
# to pay with (runs/lisp_engine_seventh_views.rst). The hold of an input port is set by its shortest branch
# (hdr_ready's by the four statistics registers, while its setup is set by the skid and output registers), so a hold
# buffer goes in front of each endpoint whose path from the port has under ECO_PORT_HOLD_MARGIN ps of hold, a round at
# a time, while that path keeps ECO_PORT_SETUP_MARGIN and the endpoint ECO_SETUP_KEEP ps of setup after the buffer's
# ECO_PORT_HOLD_COST ps at SS. Returns the number of buffers; their names start with eco_hold_port_.
proc eco_port_holds {block units} {
  set margin $::env(ECO_PORT_HOLD_MARGIN)
  set setup_margin $::env(ECO_PORT_SETUP_MARGIN)
  set keep $::env(ECO_SETUP_KEEP)
  set cost $::env(ECO_PORT_HOLD_COST)
  set hold_cell $::env(ECO_HOLD_CELL)
  set inserted 0
  for {set round 1} {$round <= $::env(ECO_HOLD_ROUNDS)} {incr round} {
    set ends [dict create]
    foreach name [eco_port_names] {
      set port [get_ports $name]
      if {[get_property $port direction] ne "input"} {
        continue
      }
      foreach path [find_timing_paths -from $port -path_delay min -slack_max $margin -group_path_count 1000 \
                      -endpoint_path_count 1] {
        set pin [get_property $path endpoint]
        if {[get_property $pin is_port]} {
          continue
        }
        set end [get_full_name $pin]
        if {![dict exists $ends $end]} {
          dict set ends $end [list $name [get_property $path slack]]
        }
      }
    }
    set done 0
    set refused 0
    dict for {end entry} $ends {
      lassign $entry name hold
      set pin [get_pins $end]
      set setup [get_property $pin slack_max]
      set paths [find_timing_paths -from [get_ports $name] -to $pin -path_delay max -group_path_count 1]
      set port_setup [expr {[llength $paths] ? [get_property [lindex $paths 0] slack] : $setup}]
      if {$setup - $cost < $keep || $port_setup - $cost < $setup_margin} {
        incr refused
        if {$round == 1} {
          puts [format "eco: port hold: %s to %s hold %.1f ps left, setup %.1f ps (%.1f ps from the port)" $name $end \
            $hold $setup $port_setup]
        }
        continue
      }
      set odb_pin [sta::sta_to_db_pin $pin]
      set box [$odb_pin getBBox]
      set x [expr {([$box xMin] + [$box xMax]) / 2.0 / $units}]
      set y [expr {([$box yMin] + [$box yMax]) / 2.0 / $units}]
      incr inserted
      insert_buffer -buffer_cell $hold_cell -net [get_full_name [get_nets -of_objects $pin]] -load_pins [list $end] \
        -location [list $x $y] -buffer_name eco_hold_port_$inserted -net_name eco_hold_port_net_$inserted
      incr done
    }
    puts "eco: port hold, round $round: [dict size $ends] endpoints under $margin ps, $done buffers, $refused refused for setup"
    if {$done == 0} {
      break
    }
  }
  puts "eco: $inserted port hold buffers"
  return $inserted
}
