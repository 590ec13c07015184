read_db $::env(IN)
source [file dirname [info script]]/load_timing.tcl
foreach sdc $::env(SDC_FILES) {
  read_sdc $sdc
}
source $::env(PLATFORM_DIR)/setRC.tcl
set_wire_rc -clock -layer M5
set_routing_layers -signal $::env(SIGNAL_LAYERS) -clock $::env(CLOCK_LAYERS)

# placement estimate, kept for comparison
estimate_parasitics -placement
set placement_wns [sta::worst_slack_cmd max]
set placement_tns [sta::total_negative_slack_cmd max]

# layer-aware estimate
# the partitions block M1 to M5, so a wire over them runs on M6 or M7. a global route assigns each net its layers.
# clk is skipped because it is ideal until the tree is built, and as one net of 3,752 pins it kept an earlier
# route from converging. the route only gives parasitics and is not kept, so it stops after five extra
# iterations with whatever overflow is left.
set_global_routing_layer_adjustment $::env(SIGNAL_LAYERS) 0.3
# the resistance-aware assignment lifts the worst tenth of the nets by slack to the low-resistance layers: without it the
# pass-through bus ran on M3 in the edge strips (runs/lisp_engine_paths.rst)
global_route -skip_large_fanout_nets 1000 -congestion_iterations 5 -allow_congestion \
  -resistance_aware -critical_nets_percentage $::env(CRITICAL_NETS_PERCENT) \
  -congestion_report_file $::env(REPORT_DIR)/3_place_congestion.rpt -verbose
estimate_parasitics -global_routing

set report $::env(OUT)
set handle [open $report w]
puts $handle "corner SS, mode func, global-route parasitics without clk, ideal clocks"
puts $handle "wns [sta::format_time [sta::worst_slack_cmd max] 1]"
puts $handle "tns [sta::format_time [sta::total_negative_slack_cmd max] 1]"
puts $handle "hold_wns [sta::format_time [sta::worst_slack_cmd min] 1]"
puts $handle "placement_wns [sta::format_time $placement_wns 1]"
puts $handle "placement_tns [sta::format_time $placement_tns 1]"
close $handle

report_checks -path_delay max -group_path_count 40 -endpoint_path_count 1 -format end >> $report
report_checks -path_delay max -group_path_count 8 -fields {slew cap fanout} -digits 1 >> $report
report_checks -path_delay min -group_path_count 5 -digits 1 >> $report
report_check_types -max_slew -max_capacitance -max_fanout -violators >> $report
report_design_area >> $report

# layers of the worst path into each group of long wires
proc path_nets {endpoints} {
  set end [lindex [find_timing_paths -to $endpoints -sort_by_slack -group_path_count 1] 0]
  set nets {}
  foreach pin [[$end path] pins] {
    set net [get_nets -quiet -of_objects $pin]
    if {$net eq "NULL" || [llength $net] == 0} {
      continue
    }
    set name [get_full_name $net]
    if {$name ne "clk" && [lsearch $nets $name] < 0} {
      lappend nets $name
    }
  }
  puts "path_layers: [get_full_name [$end pin]] slack [sta::format_time [$end slack] 1]"
  return $nets
}

foreach endpoints [list [get_pins {pt_out*_reg/D}] [get_pins {g_pipe*.u_pipe/rst_n}] [get_pins {fifo_level*_reg/D}]] {
  report_wire_length -net [path_nets $endpoints] -global_route -verbose
}
