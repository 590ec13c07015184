name,figure,value
lisp_pipe,bench_cycles,20380
lisp_pipe,bench_latency_cycles,27
lisp_pipe,bench_lookups_per_cycle,1
lisp_pipe,bench_window_end_ns,18493.2
lisp_pipe,bench_window_start_ns,16585.2
lisp_pipe,cell_area_um2,3967.06
lisp_pipe,core_area_um2,35771.3
lisp_pipe,die_area_um2,36556
lisp_pipe,excepted_endpoints,0
lisp_pipe,exceptions,1
lisp_pipe,hold_slack_ns,0.004102
lisp_pipe,period_ns,0.909
lisp_pipe,power_mw,66.6943
lisp_pipe,setup_slack_ns,0.035726
lisp_pipe,synth_cells,18036
lisp_pipe,timed_endpoints,27912
lisp_pipe,wire_length_um,301847
