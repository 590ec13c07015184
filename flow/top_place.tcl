read_db $::env(IN)
source [file dirname [info script]]/load_timing.tcl
foreach sdc $::env(SDC_FILES) {
  read_sdc $sdc
}
source [file dirname [info script]]/top_fences.tcl
source $::env(PLATFORM_DIR)/setRC.tcl
set_wire_rc -clock -layer M5
set_routing_layers -signal $::env(SIGNAL_LAYERS) -clock $::env(CLOCK_LAYERS)
set_dont_use {*/DFFHQx4* */DFFLQ* */ICGx*DC*}
# a fanout limit of the flow's own makes repair build scan_en a tree; without it the net became a 21-buffer chain
set_max_fanout 24 [current_design]

# electrical repair
# repair_design left the test_mode net unbuffered while the flow's case analysis held it at 0, and its slew then
# reached every reset bypass output. the case is lifted for repair, since the shift mode drives the net.
estimate_parasitics -placement
report_worst_slack -max
unset_case_analysis [get_ports test_mode]
repair_design
set_case_analysis 0 [get_ports test_mode]

# setup repair
# the punt path's arbitration runs through gates of the smallest drive at up to 270 ps of slew after electrical
# repair alone (runs/lisp_engine_place_repair.rst), so the placement is sized for setup before the tree
estimate_parasitics -placement
repair_timing -setup -setup_margin 0
move_off_partitions
fence_new_cells
write_db [file dirname $::env(OUT)]/3_2_repaired.odb

# legalise
# a search of 50 x 20 um left 18 buffers on the even partitions' pin nets unplaced (DPL-0036)
set_placement_padding -global -left 1 -right 1
detailed_placement -max_displacement {150 30}
set_placement_padding -global -left 0 -right 0
detailed_placement -incremental -max_displacement {150 30}
check_placement -verbose

report_fences
estimate_parasitics -placement
report_worst_slack -max
report_tns
report_design_area
write_db $::env(OUT)
