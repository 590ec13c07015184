read_db $::env(IN)
source [file dirname [info script]]/load_timing.tcl
foreach sdc $::env(SDC_FILES) {
  read_sdc $sdc
}
source $::env(PLATFORM_DIR)/setRC.tcl
set_wire_rc -clock -layer M5
set_routing_layers -signal $::env(SIGNAL_LAYERS) -clock $::env(CLOCK_LAYERS)
set_dont_use {*/DFFHQx4* */DFFLQ* */ICGx*DC*}
set_max_fanout 24 [current_design]

source [file dirname [info script]]/sram_lead.tcl
set block [ord::get_db_block]

proc centre_of {iterm} {
  set box [[$iterm getInst] getBBox]
  return [list [expr {([$box xMin] + [$box xMax]) / 2}] [expr {([$box yMin] + [$box yMax]) / 2}]]
}

# sram outlines
set ::macro_boxes {}
foreach inst [$block getInsts] {
  if {[[$inst getMaster] isBlock]} {
    set box [$inst getBBox]
    lappend ::macro_boxes [list [$box xMin] [$box yMin] [$box xMax] [$box yMax]]
  }
}

# a wire between two points needs a detour where the SRAMs between their x positions cover every row from one y to
# the other: the partition routes no horizontal layer above M4, so only M5 crosses an SRAM. the placement estimate
# draws the straight wire, so such a net reads far less slew and delay than it gets when routed.
proc detour {x1 y1 x2 y2} {
  set xlo [expr {min($x1, $x2)}]
  set xhi [expr {max($x1, $x2)}]
  set ylo [expr {min($y1, $y2)}]
  set yhi [expr {max($y1, $y2)}]
  set spans {}
  foreach box $::macro_boxes {
    lassign $box bx0 by0 bx1 by1
    if {$bx0 < $xhi && $bx1 > $xlo} {
      lappend spans [list $by0 $by1]
    }
  }
  set reach $ylo
  set covered 0
  foreach span [lsort -integer -index 0 $spans] {
    lassign $span by0 by1
    if {$by0 > $reach} {
      break
    }
    if {$by1 > $reach} {
      set reach $by1
      set covered 1
    }
  }
  return [expr {$covered && $reach >= $yhi}]
}

# loads split in halves along the longer side until each group spans at most span (half-perimeter, dbu) and
# no SRAM stands between its members
proc split_group {loads span} {
  set xs {}
  set ys {}
  foreach iterm $loads {
    lassign [centre_of $iterm] x y
    lappend xs $x
    lappend ys $y
  }
  set x0 [tcl::mathfunc::min {*}$xs]
  set y0 [tcl::mathfunc::min {*}$ys]
  set x1 [tcl::mathfunc::max {*}$xs]
  set y1 [tcl::mathfunc::max {*}$ys]
  set dx [expr {$x1 - $x0}]
  set dy [expr {$y1 - $y0}]
  if {($dx + $dy <= $span && ![detour $x0 $y0 $x1 $y1]) || [llength $loads] < 2} {
    return [list $loads]
  }
  set axis [expr {$dx >= $dy ? 0 : 1}]
  set sorted [lsort -command [list apply {{axis a b} {
    expr {[lindex [centre_of $a] $axis] - [lindex [centre_of $b] $axis]}
  }} $axis] $loads]
  set half [expr {[llength $sorted] / 2}]
  return [concat [split_group [lrange $sorted 0 [expr {$half - 1}]] $span] [split_group [lrange $sorted $half end] $span]]
}

proc group_centre {group} {
  set sx 0
  set sy 0
  foreach iterm $group {
    lassign [centre_of $iterm] x y
    set sx [expr {$sx + $x}]
    set sy [expr {$sy + $y}]
  }
  return [list [expr {$sx / [llength $group]}] [expr {$sy / [llength $group]}]]
}

# clock gates beside their loads
# synthesis gives every stage an ICGx1 placed by its enable logic, often far from its registers, and the builder then
# delays the other branches to match. each gate is moved to the centre of its loads and sized up. where GATE_SPAN is
# set, a gate whose registers lie further apart than GATE_SPAN um (half-perimeter) is cloned, one gate for each group.
set gate_master [[ord::get_db] findMaster $::env(CTS_GATE_CELL)]
set gate_span [expr {$::env(GATE_SPAN) eq "" ? 1e12 : [ord::microns_to_dbu $::env(GATE_SPAN)]}]
set gates {}
foreach inst [$block getInsts] {
  if {[string match ICG* [[$inst getMaster] getName]]} {
    lappend gates $inst
  }
}
set gate_clones 0
foreach inst $gates {
  set gclk [[$inst findITerm GCLK] getNet]
  set loads {}
  foreach iterm [$gclk getITerms] {
    if {[$iterm isInputSignal] && ![[[$iterm getInst] getMaster] isBlock]} {
      lappend loads $iterm
    }
  }
  $inst swapMaster $gate_master
  if {![llength $loads]} {
    continue
  }
  set groups [expr {$::env(GATE_SPAN) eq "" ? [list $loads] : [split_group $loads $gate_span]}]
  $inst setLocation {*}[group_centre [lindex $groups 0]]
  $inst setPlacementStatus PLACED
  foreach group [lrange $groups 1 end] {
    set clone [odb::dbInst_create $block $gate_master clock_gate_clone_$gate_clones]
    foreach name {ENA SE CLK} {
      [$clone findITerm $name] connect [[$inst findITerm $name] getNet]
    }
    set net [odb::dbNet_create $block clock_gate_clone_${gate_clones}_net]
    [$clone findITerm GCLK] connect $net
    foreach iterm $group {
      $iterm disconnect
      $iterm connect $net
    }
    $clone setLocation {*}[group_centre $group]
    $clone setPlacementStatus PLACED
    incr gate_clones
  }
}
puts "cts: [llength $gates] clock gates, $gate_clones clones for registers far apart"
detailed_placement

# sram clock pins off the tree
# the builder would give the SRAMs a macro tree of their own. each gets a clone of its stage gate after the tree is
# built, clocked from the branch point whose arrival leaves the lead that the SRAM inputs' hold needs.
set sram_clocks {}
foreach inst [$block getInsts] {
  if {![[$inst getMaster] isBlock]} {
    continue
  }
  set pin [$inst findITerm clk]
  set net [$pin getNet]
  lappend sram_clocks [list $pin $net]
  $pin disconnect
}
puts "cts: [llength $sram_clocks] SRAM clock pins taken off the tree"

# ungated registers
# the few registers clocked straight from the port lie all over the partition. the builder gives them a tree of their
# own behind 13 delay buffers in the north strip, where the static drop was worst, with leaf nets that run round the
# map-cache SRAM, where the routed clock-pin slew and port-register skew were worst (runs/lisp_pipe_signoff.rst). the
# builder still sees them, so that it balances the gated branches as before, and they are moved to taps on the
# tree once it is built.
set clock_roots {}
foreach clock [all_clocks] {
  foreach source [get_property $clock sources] {
    set net [[$block findBTerm [get_full_name $source]] getNet]
    dict set clock_roots [$net getName] $net
  }
}
set ungated {}
dict for {name net} $clock_roots {
  foreach iterm [$net getITerms] {
    set master [[$iterm getInst] getMaster]
    if {[$iterm isInputSignal] && ([string match SDF* [$master getName]] || [string match DFF* [$master getName]])} {
      lappend ungated $iterm
    }
  }
}
puts "cts: [llength $ungated] ungated register clock pins"

# tree, with the slow corner alone
# the builder finds no master for its dummy loads in a session with two corners, so repair follows in a session of its own
set_dont_use {*/*_ASAP7_75t_SL */*_ASAP7_75t_R}
clock_tree_synthesis -buf_list $::env(CTS_BUFFERS) -root_buf $::env(CTS_ROOT_BUFFER) \
  -sink_clustering_enable -sink_clustering_size $::env(CTS_CLUSTER_SIZE) \
  -sink_clustering_max_diameter $::env(CTS_CLUSTER_DIAMETER) -balance_levels -repair_clock_nets

# sram clock gates
set_propagated_clock [all_clocks]
estimate_parasitics -placement
set lead $::env(SRAM_CLOCK_LEAD)
# each clone drives an SRAM clock pin of 25 fF, which an ICGx2 does with 160 ps of slew at SS
set sram_gate_master [[ord::get_db] findMaster $::env(SRAM_GATE_CELL)]
set feed_master [[ord::get_db] findMaster $::env(SRAM_FEED_BUFFER)]

# a feed longer than SRAM_FEED_SPAN um gets repeaters of the feed's own cell, evenly along an L-shaped path from the
# feed to the clone, each off the SRAMs' outlines. the map-cache SRAM's feed runs 178 um from the clock port to its
# gate, and read 0.53 ns of slew at the gate's clock pin at SS in sign-off (runs/lisp_pipe_closure.rst, "Second run").
set ::feed_span [ord::microns_to_dbu $::env(SRAM_FEED_SPAN)]
set ::feed_repeaters {}
set ::feed_clones {}
proc point_free {x y} {
  set halo [ord::microns_to_dbu 1.5]
  foreach box $::macro_boxes {
    lassign $box x0 y0 x1 y1
    if {$x > $x0 - $halo && $x < $x1 + $halo && $y > $y0 - $halo && $y < $y1 + $halo} {
      return 0
    }
  }
  return 1
}
# the feed at the clock port stands outside the core, so the path's points are taken into it, a cell's size from its
# edges
proc into_core {point} {
  lassign $point x y
  set core [[ord::get_db_block] getCoreArea]
  set x [expr {min(max($x, [$core xMin]), [$core xMax] - [ord::microns_to_dbu 2])}]
  set y [expr {min(max($y, [$core yMin]), [$core yMax] - [ord::microns_to_dbu 0.54])}]
  return [list $x $y]
}
# the point at distance d along the L from (x0, y0) to (x1, y1), horizontal leg first or vertical leg first
proc path_point {x0 y0 x1 y1 d horizontal} {
  set dx [expr {$x1 - $x0}]
  set dy [expr {$y1 - $y0}]
  if {$horizontal} {
    if {$d <= abs($dx)} {
      return [list [expr {$x0 + ($dx < 0 ? -$d : $d)}] $y0]
    }
    set rest [expr {$d - abs($dx)}]
    return [list $x1 [expr {$y0 + ($dy < 0 ? -$rest : $rest)}]]
  }
  if {$d <= abs($dy)} {
    return [list $x0 [expr {$y0 + ($dy < 0 ? -$d : $d)}]]
  }
  set rest [expr {$d - abs($dy)}]
  return [list [expr {$x0 + ($dx < 0 ? -$rest : $rest)}] $y1]
}
# the free point on the path nearest distance d, searched in 0.5 um steps; "" where none is free
proc free_point {x0 y0 x1 y1 d horizontal} {
  set length [expr {abs($x1 - $x0) + abs($y1 - $y0)}]
  set step [ord::microns_to_dbu 0.5]
  for {set offset 0} {$offset <= $length} {incr offset $step} {
    foreach candidate [list [expr {$d + $offset}] [expr {$d - $offset}]] {
      if {$candidate < 0 || $candidate > $length} {
        continue
      }
      set point [into_core [path_point $x0 $y0 $x1 $y1 $candidate $horizontal]]
      if {[point_free {*}$point]} {
        return $point
      }
    }
  }
  return ""
}
proc chain_feed {feed} {
  set block [ord::get_db_block]
  set name [$feed getName]
  set clone [dict get $::feed_clones $name]
  set fed [[$feed findITerm Y] getNet]
  if {[dict exists $::feed_repeaters $name]} {
    foreach repeater [dict get $::feed_repeaters $name] {
      set net [[$repeater findITerm Y] getNet]
      odb::dbInst_destroy $repeater
      odb::dbNet_destroy $net
    }
  }
  dict set ::feed_repeaters $name {}
  [$clone findITerm CLK] connect $fed
  lassign [$feed getLocation] x0 y0
  lassign [$clone getLocation] x1 y1
  set length [expr {abs($x1 - $x0) + abs($y1 - $y0)}]
  set count [expr {int(ceil(double($length) / $::feed_span)) - 1}]
  if {$count < 1} {
    return
  }
  # the leg order with more evenly spaced points off the SRAMs
  set best_points {}
  set best_free -1
  foreach horizontal {1 0} {
    set points {}
    set free 0
    for {set k 1} {$k <= $count} {incr k} {
      set d [expr {$k * $length / ($count + 1)}]
      set point [into_core [path_point $x0 $y0 $x1 $y1 $d $horizontal]]
      if {[point_free {*}$point]} {
        incr free
      } else {
        set point [free_point $x0 $y0 $x1 $y1 $d $horizontal]
      }
      lappend points $point
    }
    if {$free > $best_free && [lsearch -exact $points ""] < 0} {
      set best_points $points
      set best_free $free
    }
  }
  if {![llength $best_points]} {
    error "cts: no free site for the repeaters of $name"
  }
  set net $fed
  set k 0
  foreach point $best_points {
    set repeater [odb::dbInst_create $block [$feed getMaster] ${name}_repeater_$k]
    set next [odb::dbNet_create $block ${name}_repeater_${k}_net]
    [$repeater findITerm A] connect $net
    [$repeater findITerm Y] connect $next
    $repeater setLocation {*}$point
    $repeater setPlacementStatus PLACED
    dict lappend ::feed_repeaters $name $repeater
    set net $next
    incr k
  }
  [$clone findITerm CLK] connect $net
}
set index 0
foreach entry $sram_clocks {
  lassign $entry pin net
  set sram [$pin getInst]
  set gate ""
  foreach iterm [$net getITerms] {
    if {[$iterm isOutputSignal]} {
      set gate [$iterm getInst]
    }
  }
  set launch {}
  foreach name [launching_registers $sram] {
    lappend launch [pin_arrival $name/CLK min]
  }
  set earliest [tcl::mathfunc::min {*}$launch]

  set clone [odb::dbInst_create $block $sram_gate_master sram_clock_gate_$index]
  foreach name {ENA SE} {
    [$clone findITerm $name] connect [[$gate findITerm $name] getNet]
  }
  set gated [odb::dbNet_create $block sram_clock_$index]
  [$clone findITerm GCLK] connect $gated
  $pin connect $gated
  set box [$pin getBBox]
  $clone setLocation [$box xMin] [$box yMin]
  $clone setPlacementStatus PLACED

  # a buffer beside the tap's driver carries the wire to the clone, so that the tree net itself gains only one
  # nearby input. without it the clone's long wire hung on a leaf net, and the first routed run read 374 ps of
  # clock slew at TT on 155 register clock pins (runs/lisp_pipe_signoff.rst).
  set feed [odb::dbInst_create $block $feed_master sram_clock_feed_$index]
  set fed [odb::dbNet_create $block sram_clock_feed_${index}_net]
  [$feed findITerm Y] connect $fed
  [$clone findITerm CLK] connect $fed
  $feed setPlacementStatus PLACED
  dict set ::feed_clones [$feed getName] $clone

  # start at the gate's own clock net and move up the tree until the lead is reached or the root; where no tap
  # reaches it, the tap with the largest lead is kept. at the root the feed stands by the clock port.
  proc place_feed {feed tap fallback} {
    set source [$tap getFirstOutput]
    if {$source ne "NULL"} {
      $feed setLocation {*}[[$source getInst] getLocation]
    } elseif {[llength [$tap getBTerms]]} {
      set box [[lindex [[lindex [$tap getBTerms] 0] getBPins] 0] getBBox]
      $feed setLocation [$box xMin] [$box yMin]
    } else {
      $feed setLocation {*}$fallback
    }
    chain_feed $feed
  }
  set tap [[$gate findITerm CLK] getNet]
  set best ""
  set best_lead -1e9
  while {1} {
    [$feed findITerm A] connect $tap
    place_feed $feed $tap [list [$box xMin] [$box yMin]]
    estimate_parasitics -placement
    set arrival [pin_arrival [$sram getName]/clk max]
    if {$earliest - $arrival > $best_lead} {
      set best $tap
      set best_lead [expr {$earliest - $arrival}]
    }
    set driver ""
    foreach iterm [$tap getITerms] {
      if {[$iterm isOutputSignal] && [$iterm getInst] ne $feed} {
        set driver $iterm
      }
    }
    if {$earliest - $arrival >= $lead || $driver eq "" || [[$driver getInst] findITerm A] eq "NULL"} {
      break
    }
    set tap [[[$driver getInst] findITerm A] getNet]
  }
  if {$tap ne $best} {
    set tap $best
    [$feed findITerm A] connect $tap
    place_feed $feed $tap [list [$box xMin] [$box yMin]]
    estimate_parasitics -placement
    set arrival [pin_arrival [$sram getName]/clk max]
  }
  puts [format "cts: %s clocked by %s from %s, earliest launch %.1f ps, SRAM clock %.1f ps, %d feed repeaters" \
    [$sram getName] [$clone getName] [$tap getName] $earliest $arrival \
    [llength [dict get $::feed_repeaters [$feed getName]]]]
  incr index
}

# ungated registers
# the registers are grouped as the wide leaf nets are below and each group gets a buffer at its centre. the buffer is
# tried on the ungated nets of the tree that it reaches without a detour, ranked by how near the net's own arrival
# and position bring the group to the mean latency of the other registers, and the best measured tap is kept. a group
# that still arrives early gets delay buffers of the smallest tree buffer in front of its own. the clock port's net
# is no tap: a first trial hung six groups on it, and at global route its wire from the port grew to 83 fF and
# 333 ps of slew, which delayed the whole tree by 200 ps.
proc ungated_nets {root} {
  set found {}
  set queue [list $root]
  while {[llength $queue]} {
    set net [lindex $queue 0]
    set queue [lrange $queue 1 end]
    foreach iterm [$net getITerms] {
      set inst [$iterm getInst]
      if {![$iterm isInputSignal] || [string match ICG* [[$inst getMaster] getName]]} {
        continue
      }
      set output [$inst getFirstOutput]
      if {$output eq "NULL" || [$output getNet] eq "NULL" || [string match sram_clock* [[$output getNet] getName]]} {
        continue
      }
      lappend found [$output getNet]
      lappend queue [$output getNet]
    }
  }
  return $found
}

proc group_arrival {group} {
  set sum 0
  foreach iterm $group {
    set sum [expr {$sum + [pin_arrival [[$iterm getInst] getName]/[[$iterm getMTerm] getName] max]}]
  }
  return [expr {$sum / [llength $group]}]
}

# the branch that the builder made for them is removed, buffers and dummy loads, once no register hangs on it
proc prune_branch {nets} {
  set removed 0
  while {[llength $nets]} {
    set net [lindex $nets 0]
    set nets [lrange $nets 1 end]
    if {[llength [$net getBTerms]]} {
      continue
    }
    set live 0
    set dummies {}
    foreach iterm [$net getITerms] {
      if {[$iterm isInputSignal]} {
        if {[string match clkload* [[$iterm getInst] getName]]} {
          lappend dummies [$iterm getInst]
        } else {
          set live 1
        }
      }
    }
    set driver [$net getFirstOutput]
    if {$live || $driver eq "NULL" || ![string match BUF* [[[$driver getInst] getMaster] getName]]} {
      continue
    }
    foreach dummy $dummies {
      odb::dbInst_destroy $dummy
    }
    set inst [$driver getInst]
    set upstream [[$inst findITerm A] getNet]
    odb::dbInst_destroy $inst
    odb::dbNet_destroy $net
    incr removed
    if {$upstream ne "NULL"} {
      lappend nets $upstream
    }
  }
  return $removed
}

if {[llength $ungated]} {
  set branch_nets {}
  foreach iterm $ungated {
    lappend branch_nets [$iterm getNet]
    $iterm disconnect
  }
  puts "cts: [prune_branch [lsort -unique $branch_nets]] buffers of the ungated registers' branch removed"
  estimate_parasitics -placement
  set sum 0
  set count 0
  foreach pin [all_registers -clock_pins] {
    if {[string match fakeram* [get_property [get_cells -of_objects $pin] ref_name]]} {
      continue
    }
    set value [get_property $pin arrival_max_rise]
    if {$value ne "" && [string is double $value] && abs($value) < 1e6} {
      set sum [expr {$sum + $value}]
      incr count
    }
  }
  set target [expr {$sum / $count}]

  # taps with their driver's position and output arrival
  set taps {}
  dict for {name net} $clock_roots {
    foreach tap [ungated_nets $net] {
      set driver [$tap getFirstOutput]
      lappend taps [list $tap {*}[centre_of $driver] \
        [pin_arrival [[$driver getInst] getName]/[[$driver getMTerm] getName] max]]
    }
  }
  set tap_master [[ord::get_db] findMaster $::env(SPLIT_BUFFER)]
  set delay_master [[ord::get_db] findMaster [lindex $::env(CTS_BUFFERS) 0]]
  # rough cost of the group's buffer and of its wire, for the ranking only
  set buffer_delay 35.0
  set wire_delay [expr {0.5 / [ord::microns_to_dbu 1]}]
  set corners {}
  set margin [ord::microns_to_dbu 2]
  set core [$block getCoreArea]
  foreach box $::macro_boxes {
    lassign $box x0 y0 x1 y1
    foreach x [list [expr {$x0 - $margin}] [expr {$x1 + $margin}]] {
      foreach y [list [expr {$y0 - $margin}] [expr {$y1 + $margin}]] {
        lappend corners [list [expr {min(max($x, [$core xMin]), [$core xMax])}] [expr {min(max($y, [$core yMin]), [$core yMax])}]]
      }
    }
  }
  set dbu [ord::microns_to_dbu 1]
  set index 0
  set delay_count 0
  foreach group [split_group $ungated [ord::microns_to_dbu $::env(SPLIT_SPAN)]] {
    lassign [group_centre $group] gx gy
    set buffer [odb::dbInst_create $block $tap_master register_clock_$index]
    set branch [odb::dbNet_create $block register_clock_${index}_net]
    [$buffer findITerm Y] connect $branch
    foreach iterm $group {
      $iterm connect $branch
    }
    $buffer setLocation $gx $gy
    $buffer setPlacementStatus PLACED

    set ranked {}
    foreach entry $taps {
      lassign $entry net sx sy arrival
      if {![detour $sx $sy $gx $gy]} {
        set distance [expr {abs($sx - $gx) + abs($sy - $gy)}]
        lappend ranked [list [expr {abs($arrival + $buffer_delay + $distance * $wire_delay - $target)}] $net]
      }
    }
    # with no tap on the same side of the SRAMs, the wire is led round them by a second buffer at an SRAM's corner, so
    # that the estimate measures the wire that the router will draw
    set corner_buffer ""
    if {![llength $ranked]} {
      set corner_buffer [odb::dbInst_create $block $tap_master register_clock_${index}_corner]
      set corner_net [odb::dbNet_create $block register_clock_${index}_corner_net]
      [$corner_buffer findITerm Y] connect $corner_net
      [$buffer findITerm A] connect $corner_net
      $corner_buffer setPlacementStatus PLACED
      foreach entry $taps {
        lassign $entry net sx sy arrival
        set shortest ""
        foreach point $corners {
          lassign $point cx cy
          if {![detour $sx $sy $cx $cy] && ![detour $cx $cy $gx $gy]} {
            set distance [expr {abs($sx - $cx) + abs($sy - $cy) + abs($cx - $gx) + abs($cy - $gy)}]
            if {$shortest eq "" || $distance < [lindex $shortest 0]} {
              set shortest [list $distance $cx $cy]
            }
          }
        }
        if {$shortest ne ""} {
          lassign $shortest distance cx cy
          lappend ranked [list [expr {abs($arrival + 2 * $buffer_delay + $distance * $wire_delay - $target)}] $net $cx $cy]
        }
      }
    }
    if {![llength $ranked]} {
      error "cts: no tap reaches register_clock_$index"
    }
    set best ""
    set best_error 1e9
    foreach entry [lrange [lsort -real -index 0 $ranked] 0 [expr {$::env(REGISTER_TAPS) - 1}]] {
      lassign $entry score net cx cy
      if {$corner_buffer ne ""} {
        $corner_buffer setLocation $cx $cy
        [$corner_buffer findITerm A] connect $net
      } else {
        [$buffer findITerm A] connect $net
      }
      estimate_parasitics -placement
      set error [expr {abs([group_arrival $group] - $target)}]
      if {$error < $best_error} {
        set best $entry
        set best_error $error
      }
    }
    lassign $best score best cx cy
    if {$corner_buffer ne ""} {
      $corner_buffer setLocation $cx $cy
      [$corner_buffer findITerm A] connect $best
    } else {
      [$buffer findITerm A] connect $best
    }
    estimate_parasitics -placement
    set arrival [group_arrival $group]

    # delay for a group that is still early, one buffer at a time while it brings the group nearer the mean
    set stages 0
    while {$arrival < $target - 10 && $stages < 12} {
      set delay [odb::dbInst_create $block $delay_master register_clock_${index}_delay_$stages]
      set delayed [odb::dbNet_create $block register_clock_${index}_delay_${stages}_net]
      [$delay findITerm A] connect [[$buffer findITerm A] getNet]
      [$delay findITerm Y] connect $delayed
      [$buffer findITerm A] connect $delayed
      $delay setLocation $gx $gy
      $delay setPlacementStatus PLACED
      estimate_parasitics -placement
      set delayed_arrival [group_arrival $group]
      if {abs($delayed_arrival - $target) >= abs($arrival - $target)} {
        [$buffer findITerm A] connect [[$delay findITerm A] getNet]
        odb::dbInst_destroy $delay
        odb::dbNet_destroy $delayed
        estimate_parasitics -placement
        break
      }
      set arrival $delayed_arrival
      incr stages
      incr delay_count
    }
    puts [format "cts: register_clock_%d with %d registers at (%.1f, %.1f) from %s%s and %d delay buffers, %.1f ps against a mean of %.1f ps" \
      $index [llength $group] [expr {$gx / double($dbu)}] [expr {$gy / double($dbu)}] [$best getName] \
      [expr {$corner_buffer eq "" ? "" : [format " round an SRAM by (%.1f, %.1f)" [expr {$cx / double($dbu)}] [expr {$cy / double($dbu)}]]}] \
      $stages $arrival $target]
    incr index
  }
  puts "cts: [llength $ungated] ungated registers in $index groups, $delay_count delay buffers"
}

# wide leaf nets
# the builder can leave a leaf net of a gated clock with a few registers far apart: the map-cache gate's leaves reach
# the punt record registers in the north strip 80 um away, at up to 197 ps of clock-pin slew against 60. each leaf net
# with a register clock pin over SPLIT_SLEW ps, or with a register that its driver reaches only round an SRAM, is split
# into groups of at most SPLIT_SPAN um on one side of every SRAM. the group nearest the driver stays on the net if it
# lies within SPLIT_SPAN of the driver with no SRAM between them, and every other group gets a buffer at its own
# centre, since only the registers' pins are held to the slew limit. with the buffer halfway to the driver, as
# before, the registers still saw 58 to 65 ps here, and a trial that left the nearest group on the net at any
# distance read 129 ps on punt_data[4]_reg.
set split_master [[ord::get_db] findMaster $::env(SPLIT_BUFFER)]
set span [ord::microns_to_dbu $::env(SPLIT_SPAN)]
estimate_parasitics -placement
set wide {}
foreach pin [all_registers -clock_pins] {
  if {[string match fakeram* [get_property [get_cells -of_objects $pin] ref_name]]} {
    continue
  }
  set iterm [sta::sta_to_db_pin $pin]
  set net [$iterm getNet]
  set slew [expr {max([get_property $pin slew_max_rise], [get_property $pin slew_max_fall])}]
  set driver [$net getFirstOutput]
  if {$driver eq "NULL"} {
    continue
  }
  if {$slew > $::env(SPLIT_SLEW) || [detour {*}[centre_of $driver] {*}[centre_of $iterm]]} {
    dict set wide [$net getName] $net
  }
}
set split_count 0
set split_groups {}
dict for {name net} $wide {
  set driver [$net getFirstOutput]
  set loads {}
  foreach iterm [$net getITerms] {
    if {[$iterm isInputSignal] && ![string match clkload* [[$iterm getInst] getName]]} {
      lappend loads $iterm
    }
  }
  set groups [split_group $loads $span]
  lassign [centre_of $driver] dx dy
  set nearest -1
  set nearest_distance 1e18
  for {set i 0} {$i < [llength $groups]} {incr i} {
    lassign [group_centre [lindex $groups $i]] gx gy
    set distance [expr {abs($gx - $dx) + abs($gy - $dy)}]
    if {$distance < $nearest_distance && $distance <= $span && ![detour $dx $dy $gx $gy]} {
      set nearest $i
      set nearest_distance $distance
    }
  }
  if {[llength $groups] < 2 && $nearest == 0} {
    continue
  }
  for {set i 0} {$i < [llength $groups]} {incr i} {
    if {$i == $nearest} {
      continue
    }
    set group [lindex $groups $i]
    set buffer [odb::dbInst_create $block $split_master clock_split_$split_count]
    set branch [odb::dbNet_create $block clock_split_${split_count}_net]
    foreach iterm $group {
      $iterm disconnect
      $iterm connect $branch
    }
    [$buffer findITerm A] connect $net
    [$buffer findITerm Y] connect $branch
    $buffer setLocation {*}[group_centre $group]
    $buffer setPlacementStatus PLACED
    lappend split_groups [list $buffer $group]
    incr split_count
  }
  puts "cts: leaf net $name split into [llength $groups] groups, [expr {$nearest < 0 ? 0 : 1}] left at its driver"
}
puts "cts: [dict size $wide] wide leaf nets, $split_count buffers added"

# port registers behind split buffers
# a split buffer adds a stage below its leaf, and a group far from its gate also gets the long wire to it: the punt
# record registers in the north strip, 80 um from the map-cache gate, came 55 ps after the port registers' mean at
# SS in sign-off (punt_data[17]_reg), over the 45.45 ps port skew limit. a split group with a port register that
# arrives over SPLIT_PORT_LATE ps after that mean is hung instead on the upstream net of its own branch, up to the
# gate's output, that brings it nearest the mean.
proc upstream_nets {net} {
  set nets {}
  while {1} {
    set driver [$net getFirstOutput]
    if {$driver eq "NULL" || ![string match BUF* [[[$driver getInst] getMaster] getName]]} {
      break
    }
    set net [[[$driver getInst] findITerm A] getNet]
    if {$net eq "NULL" || [llength [$net getBTerms]]} {
      break
    }
    lappend nets $net
  }
  return $nets
}

# the mean latency of the port registers at the loaded corner
proc port_mean {} {
  set sum 0
  foreach name [dict keys $::port_registers] {
    set sum [expr {$sum + [pin_arrival $name/CLK max]}]
  }
  return [expr {$sum / [dict size $::port_registers]}]
}
# port registers: the sequential cells reached through logic from the data inputs, or reaching the data outputs
proc sequential {inst} {
  return [regexp {^(DFF|SDF|DHL|DLL|ICG|fakeram)} [[$inst getMaster] getName]]
}
proc port_walk {nets forward} {
  set found {}
  set seen {}
  while {[llength $nets]} {
    set net [lindex $nets end]
    set nets [lrange $nets 0 end-1]
    if {[dict exists $seen $net] || [$net getSigType] ne "SIGNAL"} {
      continue
    }
    dict set seen $net 1
    if {$forward} {
      set iterms [lmap iterm [$net getITerms] {if {![$iterm isInputSignal]} continue; set iterm}]
    } else {
      set iterms [lmap iterm [$net getITerms] {if {![$iterm isOutputSignal]} continue; set iterm}]
    }
    foreach iterm $iterms {
      set inst [$iterm getInst]
      if {[sequential $inst]} {
        if {[regexp {^(DFF|SDF)} [[$inst getMaster] getName]] && [[$iterm getMTerm] getName] ne "SI"} {
          dict set found [$inst getName] 1
        }
        continue
      }
      foreach other [$inst getITerms] {
        if {($forward && [$other isOutputSignal]) || (!$forward && [$other isInputSignal])} {
          if {[$other getNet] ne "NULL"} {
            lappend nets [$other getNet]
          }
        }
      }
    }
  }
  return $found
}
set data_inputs {}
set data_outputs {}
foreach bterm [[ord::get_db_block] getBTerms] {
  set name [$bterm getName]
  if {[$bterm getNet] eq "NULL" || [string match scan_* $name] || $name in {test_mode clk}} {
    continue
  }
  if {[$bterm getIoType] eq "INPUT"} {
    lappend data_inputs [$bterm getNet]
  } else {
    lappend data_outputs [$bterm getNet]
  }
}
set port_registers [dict merge [port_walk $data_inputs 1] [port_walk $data_outputs 0]]
set ::port_registers $port_registers
estimate_parasitics -placement
set port_mean [port_mean]
puts [format "cts: %d port registers, mean latency %.1f ps" [dict size $port_registers] $port_mean]
# the groups are judged in rounds, each against the mean of that round, since hanging groups on a gate's output loads
# the gate: in the second closure run six groups hung on the map-cache gate (ICGx2) raised its output slew to 164 ps,
# and punt_data[35]_reg, in a group that the first look had left on its leaf, came 81.7 ps after the mean in sign-off
# (runs/lisp_pipe_closure.rst, "Second run"). a gate that drives a rehung group takes PORT_GATE_CELL.
set port_groups {}
foreach entry $split_groups {
  lassign $entry buffer group
  set ports {}
  foreach iterm $group {
    if {[dict exists $port_registers [[$iterm getInst] getName]]} {
      lappend ports $iterm
    }
  }
  if {[llength $ports]} {
    lappend port_groups [list $buffer $ports [[$buffer findITerm A] getNet]]
  }
}
set port_gate_master [[ord::get_db] findMaster $::env(PORT_GATE_CELL)]
set rehung {}
set upsized 0
for {set round 1} {$round <= $::env(PORT_ROUNDS)} {incr round} {
  set port_mean [port_mean]
  set moved 0
  foreach entry $port_groups {
    lassign $entry buffer ports leaf
    set current [[$buffer findITerm A] getNet]
    set arrival [group_arrival $ports]
    if {abs($arrival - $port_mean) <= $::env(SPLIT_PORT_LATE)} {
      continue
    }
    lassign [centre_of [$buffer findITerm Y]] bx by
    set best $current
    set best_error [expr {abs($arrival - $port_mean)}]
    foreach net [concat [list $leaf] [upstream_nets $leaf]] {
      if {$net eq $current || ($net ne $leaf && [detour {*}[centre_of [$net getFirstOutput]] $bx $by])} {
        continue
      }
      [$buffer findITerm A] connect $net
      estimate_parasitics -placement
      set error [expr {abs([group_arrival $ports] - $port_mean)}]
      if {$error < $best_error} {
        set best $net
        set best_error $error
      }
    }
    [$buffer findITerm A] connect $best
    estimate_parasitics -placement
    puts [format "cts: round %d, %s with %d port registers at %.1f ps against a mean of %.1f, now %.1f ps on %s" \
      $round [$buffer getName] [llength $ports] $arrival $port_mean [group_arrival $ports] [$best getName]]
    if {$best ne $current} {
      incr moved
    }
    if {$best ne $leaf} {
      dict set rehung [$buffer getName] 1
    }
  }
  # gates that drive a rehung group
  foreach entry $port_groups {
    lassign $entry buffer ports leaf
    set driver [[[$buffer findITerm A] getNet] getFirstOutput]
    if {$driver eq "NULL"} {
      continue
    }
    set gate [$driver getInst]
    if {[string match ICG* [[$gate getMaster] getName]] && [$gate getMaster] ne $port_gate_master} {
      puts "cts: [$gate getName] [[$gate getMaster] getName] -> $::env(PORT_GATE_CELL), it drives [$buffer getName]"
      $gate swapMaster $port_gate_master
      incr upsized
      incr moved
    }
  }
  estimate_parasitics -placement
  puts [format "cts: round %d, %d changes" $round $moved]
  if {!$moved} {
    break
  }
}
set port_mean [port_mean]
set worst 0
foreach entry $port_groups {
  lassign $entry buffer ports leaf
  foreach iterm $ports {
    set arrival [pin_arrival [[$iterm getInst] getName]/CLK max]
    set worst [expr {max($worst, abs($arrival - $port_mean))}]
  }
}
puts [format "cts: %d split buffers of port registers hung higher, %d gates sized up; port mean %.1f ps, split port registers at most %.1f ps from it" \
  [dict size $rehung] $upsized $port_mean $worst]
global_connect

# legalise the tree
set_placement_padding -global -left 1 -right 1
detailed_placement
set_placement_padding -global -left 0 -right 0

report_design_area
write_db $::env(OUT)
