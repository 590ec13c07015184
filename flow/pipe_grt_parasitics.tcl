read_db $::env(IN)
source [file dirname [info script]]/load_timing.tcl
source $::env(PLATFORM_DIR)/setRC.tcl
set_wire_rc -clock -layer M5

# the stage's routes are not kept in its database, so the design is routed again with the stage's own settings
set_routing_layers -signal $::env(SIGNAL_LAYERS) -clock $::env(CLOCK_LAYERS)
set_global_routing_layer_adjustment $::env(SIGNAL_LAYERS) $::env(ROUTING_ADJUSTMENT)
pin_access
global_route -congestion_report_file $::env(REPORT_DIR)/5_1_grt_parasitics_congestion.rpt -congestion_iterations 30
estimate_parasitics -global_routing -spef_file $::env(OUT)
