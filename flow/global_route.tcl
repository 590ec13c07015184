read_db $::env(IN)
source [file dirname [info script]]/load_corners.tcl
source [file dirname [info script]]/repair.tcl
set ::clock_tree_built 1
foreach sdc $::env(SDC_FILES) {
  read_sdc $sdc
}
set_propagated_clock [all_clocks]
source $::env(PLATFORM_DIR)/setRC.tcl
set_wire_rc -clock -layer M5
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

# routing resources
set_routing_layers -signal $::env(SIGNAL_LAYERS) -clock $::env(CLOCK_LAYERS)
set_global_routing_layer_adjustment $::env(SIGNAL_LAYERS) $::env(ROUTING_ADJUSTMENT)

# SRAM pin columns
# an SRAM's pins stand on every M4 track of its pin edge, and each leaves on its own track. the global router still
# counts the gcell column across that edge as free where most of it lies outside the SRAM, and the detailed router
# then reached some pins there through a via whose enclosure lies inside the SRAM (shorts beside g_level[4], g_level[5]
# and the map-cache SRAM, runs/lisp_pipe_closure.rst). the column's M3 and M4 take a lower capacity.
if {[info exists ::env(PIN_EDGE_ADJUSTMENT)] && $::env(PIN_EDGE_ADJUSTMENT) ne ""} {
  set block [ord::get_db_block]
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
      continue
    }
    set x [ord::dbu_to_microns $pin_x]
    set region [list [expr {$x - 0.05}] [ord::dbu_to_microns [$box yMin]] [expr {$x + 0.05}] \
      [ord::dbu_to_microns [$box yMax]]]
    foreach layer {M3 M4} {
      set_global_routing_region_adjustment $region -layer $layer -adjustment $::env(PIN_EDGE_ADJUSTMENT)
    }
    puts "global_route: pin column of [$inst getName] at x = $x um, M3 and M4 adjusted by $::env(PIN_EDGE_ADJUSTMENT)"
  }
}
pin_access
# a level's own router options, such as the top's resistance-aware layer assignment
set grt_args [expr {[info exists ::env(GRT_ARGS)] ? $::env(GRT_ARGS) : ""}]
global_route -congestion_report_file $::env(REPORT_DIR)/5_1_congestion.rpt -congestion_iterations 30 {*}$grt_args

estimate_parasitics -global_routing
report_repair_slack "global_route: before repair"

# repair at global route
repair_design -slew_margin $::env(REPAIR_SLEW_MARGIN) -cap_margin $::env(REPAIR_SLEW_MARGIN)
global_route -start_incremental
legalise
global_route -end_incremental {*}$::env(GRT_INCREMENTAL_ARGS) -congestion_report_file $::env(REPORT_DIR)/5_1_congestion_repair_design.rpt

estimate_parasitics -global_routing
repair_setup_then_hold
global_route -start_incremental
legalise
global_route -end_incremental {*}$::env(GRT_INCREMENTAL_ARGS) -congestion_report_file $::env(REPORT_DIR)/5_1_congestion_repair_timing.rpt
check_placement -verbose

# antennas
# the kit's technology LEF has no antenna rules and the library no diode, so there is nothing to repair
check_antennas

estimate_parasitics -global_routing
report_repair_slack "global_route: after repair"
report_design_area
write_db $::env(OUT)
