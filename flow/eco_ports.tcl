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

# returns the instances whose clock pin moved
proc eco_port_skew {block limit radius} {
  set units [$block getDbUnitsPerMicron]
  set ports [eco_port_registers]
  set sum 0.0
  foreach name [dict keys $ports] {
    set sum [expr {$sum + [eco_arrival $name/CLK]}]
  }
  set mean [expr {$sum / [dict size $ports]}]
  puts [format "eco: %d port registers, mean clock arrival %.1f ps" [dict size $ports] $mean]
  # the clock nets as they stand: source, sinks' mean arrival and sink locations
  set nets {}
  foreach net [$block getNets] {
    if {[$net getSigType] ne "CLOCK" || [$net getFirstOutput] eq "NULL"} {
      continue
    }
    set total 0.0
    set count 0
    set points {}
    set slew 0.0
    foreach iterm [$net getITerms] {
      if {[[$iterm getMTerm] getIoType] ne "INPUT"} {
        continue
      }
      set pin "[[$iterm getInst] getName]/[[$iterm getMTerm] getName]"
      set total [expr {$total + [eco_arrival $pin]}]
      set slew [expr {max($slew, [get_property [get_pins $pin] slew_max])}]
      incr count
      lappend points [eco_centre $iterm]
    }
    if {$count} {
      dict set nets [$net getName] [list [eco_clock_source $net] [expr {$total / $count}] $points $slew $count]
    }
  }
  set moved {}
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
      lassign [dict get $nets $candidate] candidate_source candidate_arrival points slew count
      if {$candidate eq [$current getName] || $candidate_source ne $source || $slew > $::env(ECO_PORT_SLEW)} {
        continue
      }
      set distance Inf
      foreach point $points {
        set distance [expr {min($distance, (abs([lindex $point 0] - $x) + abs([lindex $point 1] - $y)) / double($units))}]
      }
      # the new branch's wire is allowed ECO_PORT_WIRE ps per um: an allowance, not a measured figure
      set candidate_error [expr {abs($candidate_arrival + $distance * $::env(ECO_PORT_WIRE) - $mean)}]
      if {$distance <= $radius && $candidate_error < $best_error} {
        set best $candidate
        set best_error $candidate_error
      }
    }
    if {$best eq ""} {
      puts [format "eco: port register %s at %.1f ps against a mean of %.1f, no clock net within %g um under %s nearer the mean" \
        $name $arrival $mean $radius [lindex $source 0]]
      continue
    }
    $iterm disconnect
    $iterm connect [$block findNet $best]
    lappend moved $name
    puts [format "eco: port register %s at %.1f ps against a mean of %.1f moved from %s to %s (sinks at %.1f ps, %.1f ps from the mean with the wire's allowance), under %s" \
      $name $arrival $mean [$current getName] $best [lindex [dict get $nets $best] 1] $best_error [lindex $source 0]]
  }
  puts "eco: [llength $moved] port registers moved to another clock net"
  return $moved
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
