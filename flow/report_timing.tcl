read_db $::env(IN)
source [file dirname [info script]]/load_timing.tcl
foreach sdc $::env(SDC_FILES) {
  read_sdc $sdc
}
source $::env(PLATFORM_DIR)/setRC.tcl
set_wire_rc -clock -layer M5
set_routing_layers -signal $::env(SIGNAL_LAYERS) -clock $::env(CLOCK_LAYERS)
estimate_parasitics -placement

set report $::env(OUT)
set handle [open $report w]
puts $handle "corner SS, mode func, placement parasitics"
puts $handle "wns [sta::format_time [sta::worst_slack_cmd max] 1]"
puts $handle "tns [sta::format_time [sta::total_negative_slack_cmd max] 1]"
puts $handle "hold_wns [sta::format_time [sta::worst_slack_cmd min] 1]"
close $handle

report_checks -path_delay max -group_path_count 30 -endpoint_path_count 1 -format end >> $report
report_checks -path_delay max -group_path_count 5 -fields {slew cap fanout} -digits 1 >> $report
report_checks -path_delay min -group_path_count 5 -digits 1 >> $report
report_check_types -max_slew -max_capacitance -max_fanout -violators >> $report
report_design_area >> $report
