read_db $::env(IN)
source [file dirname [info script]]/load_timing.tcl
foreach sdc $::env(SDC_FILES) {
  read_sdc $sdc
}
foreach hook $::env(PLACE_HOOKS) {
  source $hook
}
source $::env(PLATFORM_DIR)/setRC.tcl
set_wire_rc -clock -layer M5
set_routing_layers -signal $::env(SIGNAL_LAYERS) -clock $::env(CLOCK_LAYERS)
set_dont_use {*/DFFHQx4* */DFFLQ* */ICGx*DC*}
set_max_fanout 24 [current_design]

# trees for clk and apb_clk, with the slow corner alone
# the partitions' clock pins are sinks of clk like the top's registers. the builder gives them a macro tree of their
# own, balanced against the register tree; the latency inside each partition is in its view's arcs, and repair
# after the tree works against it.
set_dont_use {*/*_ASAP7_75t_SL */*_ASAP7_75t_R}
clock_tree_synthesis -buf_list $::env(CTS_BUFFERS) -root_buf $::env(CTS_ROOT_BUFFER) \
  -sink_clustering_enable -sink_clustering_size $::env(CTS_CLUSTER_SIZE) \
  -sink_clustering_max_diameter $::env(CTS_CLUSTER_DIAMETER) -balance_levels -repair_clock_nets

# legalise the tree: buffers over a partition move to its nearer channel, and each joins the fence under it
move_off_partitions
fence_new_cells
set_placement_padding -global -left 1 -right 1
detailed_placement {*}$::env(DPL_ARGS)
set_placement_padding -global -left 0 -right 0
check_placement -verbose

set_propagated_clock [all_clocks]
estimate_parasitics -placement
report_clock_skew
report_worst_slack -max
report_worst_slack -min
report_design_area
write_db $::env(OUT)
