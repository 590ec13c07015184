read_db $::env(IN)
source [file dirname [info script]]/load_timing.tcl
set ::clock_tree_built 1
foreach sdc $::env(SDC_FILES) {
  read_sdc $sdc
}
set_propagated_clock [all_clocks]
read_spef $::env(SPEF)

set corner $::env(CORNER)
set report $::env(OUT)
set handle [open $report w]
puts $handle "corner $corner, mode func, extracted parasitics"
puts $handle "wns [sta::format_time [sta::worst_slack_cmd max] 1]"
puts $handle "tns [sta::format_time [sta::total_negative_slack_cmd max] 1]"
puts $handle "hold_wns [sta::format_time [sta::worst_slack_cmd min] 1]"
puts $handle "hold_tns [sta::format_time [sta::total_negative_slack_cmd min] 1]"
close $handle

report_checks -path_delay max -group_path_count 20 -endpoint_path_count 1 -format end >> $report
report_checks -path_delay max -group_path_count 3 -fields {slew cap fanout} -digits 1 >> $report
report_checks -path_delay min -group_path_count 20 -endpoint_path_count 1 -format end >> $report
report_checks -path_delay min -group_path_count 3 -digits 1 >> $report
report_check_types -max_slew -max_capacitance -max_fanout -violators >> $report
report_design_area >> $report
