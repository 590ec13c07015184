# ECO steps on a routed partition, sourced by flow/eco.tcl with the extracted parasitics loaded
#   eco_port_skew: port registers whose clock arrives more than ECO_PORT_SKEW ps from the port registers' mean move to
#     the clock net nearby, under the same clock gate, whose sinks arrive nearest that mean
#   eco_pin_keepout: an obstruction on ECO_PIN_KEEPOUT_LAYER along the inside of each SRAM's pin edge, ECO_PIN_KEEPOUT
#     um wide, so that no via there lands its lower enclosure on the SRAM

# port registers as sign-off counts them: the registers at the ends of the paths from the inputs and to the outputs,
# the scan ports' included (a chain's first and last register), with the ports of ECO_PORT_CASE held at their values
# as the main mode holds them. In the third closure run both registers over the limit were chain ends
# (dip_at[151]_reg, hash_at[283]_reg before scan_out[12]), which the tree stage's walk from the data ports leaves out.
proc eco_port_registers {} {
  set held {}
  foreach {port value} $::env(ECO_PORT_CASE) {
    set_case_analysis $value [get_ports $port]
    lappend held $port
  }
  set clocks {}
  foreach clock [all_clocks] {
    foreach source [get_property $clock sources] {
      lappend clocks [get_full_name $source]
    }
  }
  set inputs {}
  foreach port [all_inputs] {
    if {[get_full_name $port] ni $clocks && [get_full_name $port] ni $held && [get_full_name $port] ni $::env(ECO_PORT_SKIP)} {
      lappend inputs $port
    }
  }
  set found {}
  foreach path [find_timing_paths -from $inputs -path_delay max -group_path_count 1000000 -endpoint_path_count 1] {
    set pin [$path pin]
    if {![get_property $pin is_port]} {
      dict set found [sta::sta_to_db_inst [get_cells -of_objects $pin]] 1
    }
  }
  foreach path [find_timing_paths -to [all_outputs] -path_delay max -group_path_count 1000000 \
                  -endpoint_path_count 2000 -unique_paths_to_endpoint] {
    set pin [get_property $path startpoint]
    if {![get_property $pin is_port]} {
      dict set found [sta::sta_to_db_inst [get_cells -of_objects $pin]] 1
    }
  }
  foreach port $held {
    unset_case_analysis [get_ports $port]
  }
  set registers {}
  # names as the database holds them, hierarchy and bus brackets escaped, as get_pins takes them
  foreach inst [dict keys $found] {
    if {[regexp {^(DFF|SDF)} [[$inst getMaster] getName]]} {
      dict set registers [$inst getName] 1
    }
  }
  return $registers
}

# the clock gate or port that a clock net hangs below, through buffers and inverters, and the inversions on the way
proc eco_clock_source {net} {
  set parity 0
  for {set depth 0} {$depth < 64} {incr depth} {
    set driver [$net getFirstOutput]
    if {$driver eq "NULL"} {
      return [list [join [lsort [lmap bterm [$net getBTerms] {$bterm getName}]]] $parity]
    }
    set inst [$driver getInst]
    set master [[$inst getMaster] getName]
    if {[string match INV* $master]} {
      set parity [expr {1 - $parity}]
    } elseif {![string match BUF* $master]} {
      return [list [$inst getName] $parity]
    }
    set net [[$inst findITerm A] getNet]
    if {$net eq "NULL"} {
      return [list "" $parity]
    }
  }
  error "eco: clock net [$net getName] is deeper than 64 stages"
}
proc eco_arrival {name} {
  set value [get_property [get_pins $name] arrival_max_rise]
  if {$value eq "" || ![string is double $value]} {
    error "eco: no arrival at $name"
  }
  return $value
}
proc eco_centre {iterm} {
  set box [$iterm getBBox]
  return [list [expr {([$box xMin] + [$box xMax]) / 2}] [expr {([$box yMin] + [$box yMax]) / 2}]]
}

# each port register over the limit is judged against every clock net under its own gate whose nearest sink lies within
# the radius, at that sink: hung on the net directly, it takes the sink's arrival with ECO_PORT_WIRE ps per um of the
# new branch (an allowance, not a measured figure), as long as the sink's slew is under ECO_PORT_SLEW; through a
# buffer of its own (ECO_PORT_BUFFER beside the register), it takes the sink's arrival plus ECO_PORT_BUFFER_DELAY ps
# and the same allowance for its wire (also allowances), whatever the sink's slew, since only the buffer's input sees it. The choice nearest the mean
# wins if it is nearer than the register stands. Returns the new buffers, for the legalisation.
proc eco_port_skew {block limit radius} {
  set units [$block getDbUnitsPerMicron]
  set ports [eco_port_registers]
  set sum 0.0
  foreach name [dict keys $ports] {
    set sum [expr {$sum + [eco_arrival $name/CLK]}]
  }
  set mean [expr {$sum / [dict size $ports]}]
  puts [format "eco: %d port registers, mean clock arrival %.1f ps" [dict size $ports] $mean]
  # the clock nets as they stand: source, and each sink's location, arrival and slew
  set nets {}
  foreach net [$block getNets] {
    if {[$net getSigType] ne "CLOCK" || [$net getFirstOutput] eq "NULL"} {
      continue
    }
    set sinks {}
    foreach iterm [$net getITerms] {
      if {[[$iterm getMTerm] getIoType] ne "INPUT"} {
        continue
      }
      set pin "[[$iterm getInst] getName]/[[$iterm getMTerm] getName]"
      lappend sinks [list {*}[eco_centre $iterm] [eco_arrival $pin] [get_property [get_pins $pin] slew_max]]
    }
    if {[llength $sinks]} {
      dict set nets [$net getName] [list [eco_clock_source $net] $sinks]
    }
  }
  set buffer_master [[ord::get_db] findMaster $::env(ECO_PORT_BUFFER)]
  if {$buffer_master eq "NULL"} {
    error "eco: no cell $::env(ECO_PORT_BUFFER)"
  }
  set buffers {}
  set moved 0
  foreach name [lsort [dict keys $ports]] {
    set arrival [eco_arrival $name/CLK]
    set error [expr {abs($arrival - $mean)}]
    if {$error <= $limit} {
      continue
    }
    set iterm [[$block findInst $name] findITerm CLK]
    set current [$iterm getNet]
    set source [eco_clock_source $current]
    lassign [eco_centre $iterm] x y
    set best ""
    set best_error $error
    foreach candidate [dict keys $nets] {
      lassign [dict get $nets $candidate] candidate_source sinks
      if {$candidate_source ne $source} {
        continue
      }
      # the sink nearest the register
      set distance Inf
      foreach sink $sinks {
        lassign $sink sx sy sink_arrival sink_slew
        set d [expr {(abs($sx - $x) + abs($sy - $y)) / double($units)}]
        if {$d < $distance} {
          set distance $d
          set near_arrival $sink_arrival
          set near_slew $sink_slew
        }
      }
      if {$distance > $radius} {
        continue
      }
      if {$candidate ne [$current getName] && $near_slew <= $::env(ECO_PORT_SLEW)} {
        set candidate_error [expr {abs($near_arrival + $distance * $::env(ECO_PORT_WIRE) - $mean)}]
        if {$candidate_error < $best_error} {
          set best [list direct $candidate $near_arrival $distance]
          set best_error $candidate_error
        }
      }
      set candidate_error [expr {abs($near_arrival + $distance * $::env(ECO_PORT_WIRE) + $::env(ECO_PORT_BUFFER_DELAY) - $mean)}]
      if {$candidate_error < $best_error} {
        set best [list buffer $candidate $near_arrival $distance]
        set best_error $candidate_error
      }
    }
    if {$best eq ""} {
      puts [format "eco: port register %s at %.1f ps against a mean of %.1f, no clock net within %g um under %s nearer the mean" \
        $name $arrival $mean $radius [lindex $source 0]]
      continue
    }
    lassign $best kind net_name tap_arrival distance
    $iterm disconnect
    if {$kind eq "direct"} {
      $iterm connect [$block findNet $net_name]
    } else {
      set index [llength $buffers]
      set buffer [odb::dbInst_create $block $buffer_master eco_port_clock_$index]
      set branch [odb::dbNet_create $block eco_port_clock_net_$index]
      $branch setSigType CLOCK
      [$buffer findITerm A] connect [$block findNet $net_name]
      [$buffer findITerm Y] connect $branch
      $iterm connect $branch
      $buffer setLocation [expr {$x - [$buffer_master getWidth] / 2}] [[[$block findInst $name] getBBox] yMin]
      $buffer setPlacementStatus PLACED
      lappend buffers [$buffer getName]
    }
    incr moved
    puts [format "eco: port register %s at %.1f ps against a mean of %.1f hung %s on %s, whose sink %.1f um away arrives at %.1f ps: %.1f ps from the mean with the allowances, under %s" \
      $name $arrival $mean [expr {$kind eq "direct" ? "directly" : "through a buffer of its own"}] $net_name $distance \
      $tap_arrival $best_error [lindex $source 0]]
  }
  puts "eco: $moved port registers moved to another clock net, [llength $buffers] of them through a buffer of their own"
  return $buffers
}

proc eco_pin_keepout {block layer_name width} {
  set layer [[[ord::get_db] getTech] findLayer $layer_name]
  if {$layer eq "NULL"} {
    error "eco: no layer $layer_name"
  }
  set span [ord::microns_to_dbu $width]
  set count 0
  foreach inst [$block getInsts] {
    if {![[$inst getMaster] isBlock]} {
      continue
    }
    set box [$inst getBBox]
    set pin_x ""
    foreach iterm [$inst getITerms] {
      if {[$iterm getSigType] eq "SIGNAL" && [$iterm getNet] ne "NULL"} {
        set pin [$iterm getBBox]
        set pin_x [expr {abs([$pin xMin] - [$box xMin]) < abs([$box xMax] - [$pin xMax]) ? [$box xMin] : [$box xMax]}]
        break
      }
    }
    if {$pin_x eq ""} {
      error "eco: [$inst getName] has no connected signal pin"
    }
    if {$pin_x == [$box xMax]} {
      odb::dbObstruction_create $block $layer [expr {$pin_x - $span}] [$box yMin] $pin_x [$box yMax]
    } else {
      odb::dbObstruction_create $block $layer $pin_x [$box yMin] [expr {$pin_x + $span}] [$box yMax]
    }
    incr count
    puts "eco: $layer_name keep-out $width um inside the pin edge of [$inst getName] at x = [ord::dbu_to_microns $pin_x] um"
  }
  return $count
}
