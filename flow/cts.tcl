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

# clock gates beside their loads
# synthesis gives every stage an ICGx1 placed by its enable logic, often far from its registers, and the builder then
# delays the other branches to match. each gate is moved to the centre of its loads and sized up.
set gate_master [[ord::get_db] findMaster $::env(CTS_GATE_CELL)]
foreach inst [$block getInsts] {
  if {![string match ICG* [[$inst getMaster] getName]]} {
    continue
  }
  set xs {}
  set ys {}
  foreach iterm [[[$inst findITerm GCLK] getNet] getITerms] {
    if {[$iterm isInputSignal] && ![[[$iterm getInst] getMaster] isBlock]} {
      set box [[$iterm getInst] getBBox]
      lappend xs [expr {([$box xMin] + [$box xMax]) / 2}]
      lappend ys [expr {([$box yMin] + [$box yMax]) / 2}]
    }
  }
  $inst swapMaster $gate_master
  $inst setLocation [expr {[tcl::mathop::+ {*}$xs] / [llength $xs]}] [expr {[tcl::mathop::+ {*}$ys] / [llength $ys]}]
  $inst setPlacementStatus PLACED
}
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

  # start at the gate's own clock net and move up the tree until the lead is reached or the root
  set tap [[$gate findITerm CLK] getNet]
  while {1} {
    [$clone findITerm CLK] connect $tap
    estimate_parasitics -placement
    set arrival [pin_arrival [$sram getName]/clk max]
    set driver ""
    foreach iterm [$tap getITerms] {
      if {[$iterm isOutputSignal] && [$iterm getInst] ne $clone} {
        set driver $iterm
      }
    }
    if {$earliest - $arrival >= $lead || $driver eq "" || [[$driver getInst] findITerm A] eq "NULL"} {
      break
    }
    set tap [[[$driver getInst] findITerm A] getNet]
  }
  puts [format "cts: %s clocked by %s from %s, earliest launch %.1f ps, SRAM clock %.1f ps" [$sram getName] \
    [$clone getName] [$tap getName] $earliest $arrival]
  incr index
}
global_connect

# legalise the tree
set_placement_padding -global -left 1 -right 1
detailed_placement
set_placement_padding -global -left 0 -right 0

report_design_area
write_db $::env(OUT)
