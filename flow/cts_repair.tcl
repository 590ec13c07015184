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
proc legalise {} {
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
