read_db $::env(IN)
if {![grt::have_routes]} {
  error "route: $::env(IN) has no global routes"
}
set_routing_layers -signal $::env(SIGNAL_LAYERS) -clock $::env(CLOCK_LAYERS)

# violations left after the last iteration go to the ECO stage
detailed_route -output_drc $::env(REPORT_DIR)/5_route_drc.rpt -drc_report_iter_step 5 -verbose 1 \
  -droute_end_iter $::env(ROUTE_END_ITER)
check_antennas
write_db $::env(OUT)
