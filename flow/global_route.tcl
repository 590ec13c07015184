read_db $::env(IN)
source [file dirname [info script]]/load_corners.tcl
set ::clock_tree_built 1
foreach sdc $::env(SDC_FILES) {
  read_sdc $sdc
}
set_propagated_clock [all_clocks]
source $::env(PLATFORM_DIR)/setRC.tcl
set_wire_rc -clock -layer M5
set_dont_use {*/DFFHQx4* */DFFLQ* */ICGx*DC*}
set_max_fanout 24 [current_design]

# routing resources
set_routing_layers -signal $::env(SIGNAL_LAYERS) -clock $::env(CLOCK_LAYERS)
set_global_routing_layer_adjustment $::env(SIGNAL_LAYERS) $::env(ROUTING_ADJUSTMENT)
pin_access
global_route -congestion_report_file $::env(REPORT_DIR)/5_1_congestion.rpt -congestion_iterations 30

estimate_parasitics -global_routing
puts "global_route: before repair"
report_worst_slack -max
report_worst_slack -min
report_tns

# repair at global route
repair_design
global_route -start_incremental
detailed_placement
global_route -end_incremental -congestion_report_file $::env(REPORT_DIR)/5_1_congestion_repair_design.rpt

estimate_parasitics -global_routing
repair_timing -setup -hold -setup_margin $::env(SETUP_MARGIN) -hold_margin $::env(HOLD_MARGIN) \
  -max_buffer_percent $::env(HOLD_BUFFER_PERCENT)
global_route -start_incremental
detailed_placement
global_route -end_incremental -congestion_report_file $::env(REPORT_DIR)/5_1_congestion_repair_timing.rpt
check_placement -verbose

# antennas
# the kit's technology LEF has no antenna rules and the library no diode, so there is nothing to repair
check_antennas

estimate_parasitics -global_routing
puts "global_route: after repair"
report_worst_slack -max
report_worst_slack -min
report_tns
report_design_area
write_db $::env(OUT)
