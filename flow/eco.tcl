read_db $::env(IN)
if {![grt::have_routes]} {
  error "eco: $::env(IN) has no global routes"
}
source [file dirname [info script]]/load_corners.tcl
set ::clock_tree_built 1
foreach sdc $::env(SDC_FILES) {
  read_sdc $sdc
}
set_propagated_clock [all_clocks]
source $::env(PLATFORM_DIR)/setRC.tcl
set_wire_rc -clock -layer M5
set_routing_layers -signal $::env(SIGNAL_LAYERS) -clock $::env(CLOCK_LAYERS)
set_dont_use {*/DFFHQx4* */DFFLQ* */ICGx*DC*}
set block [ord::get_db_block]

# extracted parasitics of the routed block, the same rules at every corner
set spef [file join [file dirname $::env(OUT)] 5_2_eco_before.spef]
extract_parasitics -ext_model_file $::env(PLATFORM_DIR)/rcx_patterns.rules
write_spef $spef
foreach corner $::env(CORNERS) {
  read_spef -corner $corner $spef
}
puts "eco: before"
report_worst_slack -max
report_worst_slack -min
report_tns

# nets as they stand, so that the wires of every net that the repair touches can be removed
proc net_signature {net} {
  set pins {}
  foreach iterm [$net getITerms] {
    lappend pins "[[$iterm getInst] getName]/[[$iterm getMTerm] getName]"
  }
  return [lsort $pins]
}
set before {}
foreach net [$block getNets] {
  dict set before [$net getName] [net_signature $net]
}

# hold repair with setup kept, new cells only are legalised
global_route -start_incremental
set locked {}
foreach inst [$block getInsts] {
  if {[$inst getPlacementStatus] eq "PLACED"} {
    $inst setPlacementStatus LOCKED
    lappend locked $inst
  }
}
repair_timing -hold -setup_margin 0 -hold_margin $::env(ECO_HOLD_MARGIN) -max_buffer_percent $::env(HOLD_BUFFER_PERCENT)
set_placement_padding -global -left 1 -right 1
detailed_placement
set_placement_padding -global -left 0 -right 0
foreach inst $locked {
  $inst setPlacementStatus PLACED
}
check_placement -verbose

set touched 0
foreach net [$block getNets] {
  set name [$net getName]
  if {[$net getSigType] ne "SIGNAL" && [$net getSigType] ne "CLOCK"} {
    continue
  }
  if {![dict exists $before $name] || [dict get $before $name] ne [net_signature $net]} {
    if {[$net getWire] ne "NULL"} {
      odb::dbWire_destroy [$net getWire]
    }
    incr touched
  }
}
puts "eco: $touched nets rerouted"
global_route -end_incremental
detailed_route -output_drc $::env(REPORT_DIR)/5_2_eco_drc.rpt -droute_end_iter $::env(ROUTE_END_ITER) -verbose 1
check_antennas

extract_parasitics -ext_model_file $::env(PLATFORM_DIR)/rcx_patterns.rules
write_spef $spef
foreach corner $::env(CORNERS) {
  read_spef -corner $corner $spef
}
puts "eco: after"
report_worst_slack -max
report_worst_slack -min
report_tns
report_design_area
write_db $::env(OUT)
