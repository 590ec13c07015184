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

# loads split in halves along the longer side until each group spans at most span (half-perimeter, dbu)
proc split_group {loads span} {
  set xs {}
  set ys {}
  foreach iterm $loads {
    lassign [centre_of $iterm] x y
    lappend xs $x
    lappend ys $y
  }
  set dx [expr {[tcl::mathfunc::max {*}$xs] - [tcl::mathfunc::min {*}$xs]}]
  set dy [expr {[tcl::mathfunc::max {*}$ys] - [tcl::mathfunc::min {*}$ys]}]
  if {$dx + $dy <= $span || [llength $loads] < 2} {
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
  set groups [split_group $loads $gate_span]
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
set feed_master [[ord::get_db] findMaster $::env(SRAM_FEED_BUFFER)]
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

  set clone [odb::dbInst_create $block $gate_master sram_clock_gate_$index]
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
  puts [format "cts: %s clocked by %s from %s, earliest launch %.1f ps, SRAM clock %.1f ps" [$sram getName] \
    [$clone getName] [$tap getName] $earliest $arrival]
  incr index
}

# wide leaf nets
# the builder can leave a leaf net of a gated clock with a few registers far apart: the first routed run and this
# tree's own report read up to 158 ps of clock-pin slew against 60 on the map-cache gate's leaves, which reach the
# punt registers 130 um away. each leaf net with a register clock pin over the limit is split into groups of
# at most SPLIT_SPAN um, and every group but the one at the driver gets a buffer of its own.
set split_master [[ord::get_db] findMaster $::env(SPLIT_BUFFER)]
set span [ord::microns_to_dbu $::env(SPLIT_SPAN)]
estimate_parasitics -placement
set wide {}
foreach pin [all_registers -clock_pins] {
  if {[string match fakeram* [get_property [get_cells -of_objects $pin] ref_name]]} {
    continue
  }
  set slew [expr {max([get_property $pin slew_max_rise], [get_property $pin slew_max_fall])}]
  if {$slew > $::env(SPLIT_SLEW)} {
    set net [[sta::sta_to_db_pin $pin] getNet]
    dict set wide [$net getName] $net
  }
}
set split_count 0
dict for {name net} $wide {
  set driver [$net getFirstOutput]
  set loads {}
  foreach iterm [$net getITerms] {
    if {[$iterm isInputSignal] && ![string match clkload* [[$iterm getInst] getName]]} {
      lappend loads $iterm
    }
  }
  set groups [split_group $loads $span]
  if {[llength $groups] < 2} {
    continue
  }
  # the group nearest the driver stays on the net
  lassign [centre_of $driver] dx dy
  set nearest -1
  set nearest_distance 1e18
  for {set i 0} {$i < [llength $groups]} {incr i} {
    lassign [centre_of [lindex [lindex $groups $i] 0]] gx gy
    set distance [expr {abs($gx - $dx) + abs($gy - $dy)}]
    if {$distance < $nearest_distance} {
      set nearest $i
      set nearest_distance $distance
    }
  }
  for {set i 0} {$i < [llength $groups]} {incr i} {
    if {$i == $nearest} {
      continue
    }
    set group [lindex $groups $i]
    set buffer [odb::dbInst_create $block $split_master clock_split_$split_count]
    set branch [odb::dbNet_create $block clock_split_${split_count}_net]
    set sx 0
    set sy 0
    foreach iterm $group {
      lassign [centre_of $iterm] x y
      set sx [expr {$sx + $x}]
      set sy [expr {$sy + $y}]
      $iterm disconnect
      $iterm connect $branch
    }
    [$buffer findITerm A] connect $net
    [$buffer findITerm Y] connect $branch
    # halfway between the driver and the group, so that neither wire is long
    $buffer setLocation [expr {($sx / [llength $group] + $dx) / 2}] [expr {($sy / [llength $group] + $dy) / 2}]
    $buffer setPlacementStatus PLACED
    incr split_count
  }
  puts "cts: leaf net $name split into [llength $groups] groups"
}
puts "cts: [dict size $wide] wide leaf nets, $split_count buffers added"
global_connect

# legalise the tree
set_placement_padding -global -left 1 -right 1
detailed_placement
set_placement_padding -global -left 0 -right 0

report_design_area
write_db $::env(OUT)
