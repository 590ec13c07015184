read_db $::env(IN)
source [file dirname [info script]]/load_corners.tcl
source [file dirname [info script]]/repair.tcl
source $::env(PLATFORM_DIR)/setRC.tcl
set_wire_rc -clock -layer M5
set_routing_layers -signal $::env(SIGNAL_LAYERS) -clock $::env(CLOCK_LAYERS)
set_dont_use {*/DFFHQx4* */DFFLQ* */ICGx*DC*}
set_max_fanout 24 [current_design]

# a level's own placement procedures: the top moves new cells off its partitions and into its fences before each
# legalisation; the partition has none
set ::dpl_args {}
if {[info exists ::env(PLACE_HOOKS)]} {
  foreach hook $::env(PLACE_HOOKS) {
    source $hook
  }
  set ::dpl_args $::env(DPL_ARGS)
}
# repair can place a buffer beyond the core, at the pin of a port on the die's edge; outside the core it would join
# no fence, and a fenced region keeps out every cell of no group, so 43 such hold buffers at the top's north edge
# found no site (DPL-0036). they move to the core's edge first.
proc move_into_core {} {
  set block [ord::get_db_block]
  set core [$block getCoreArea]
  set moved 0
  foreach inst [$block getInsts] {
    if {[$inst getPlacementStatus] ne "PLACED" || [[$inst getMaster] getType] ne "CORE"} {
      continue
    }
    set box [$inst getBBox]
    set x [expr {min(max([$box xMin], [$core xMin]), [$core xMax] - ([$box xMax] - [$box xMin]))}]
    set y [expr {min(max([$box yMin], [$core yMin]), [$core yMax] - ([$box yMax] - [$box yMin]))}]
    if {$x != [$box xMin] || $y != [$box yMin]} {
      $inst setLocation $x $y
      incr moved
    }
  }
  puts "cts: $moved cells moved into the core"
}
proc legalise {} {
  move_into_core
  if {[llength [info procs move_off_partitions]]} {
    move_off_partitions
    fence_new_cells
  }
  detailed_placement {*}$::dpl_args
}

# port budgets against the built tree
set ::clock_tree_built 1
foreach sdc $::env(SDC_FILES) {
  read_sdc $sdc
}
set_propagated_clock [all_clocks]
estimate_parasitics -placement
report_repair_slack "cts: before repair"

# repair at both corners
repair_design
repair_setup_then_hold

# a level may legalise without the site of padding on each side (REPAIR_PADDING), where its fences are too full for it
set padding [expr {[info exists ::env(REPAIR_PADDING)] ? $::env(REPAIR_PADDING) : 1}]
set_placement_padding -global -left $padding -right $padding
# a failed legalisation keeps its database for a look at the cells that found no site
if {[catch {legalise} message]} {
  write_db [file rootname $::env(OUT)]_unlegalised.odb
  error $message
}
set_placement_padding -global -left 0 -right 0
detailed_placement -incremental {*}$::dpl_args
check_placement -verbose

estimate_parasitics -placement
report_repair_slack "cts: after repair"
report_design_area
write_db $::env(OUT)
