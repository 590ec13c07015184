run,design,stage,wns_ps,tns_ps,hold_ps,overflow,drc,area_um2,note
first_synthesis,lisp_pipe,synth,,,,,not run,,"17534 standard cells, SLVT 5.7%, default ABC script"
first_synthesis,lisp_engine,synth,,,,,not run,,"38609 standard cells, SLVT 9.4%, partition black box"
lisp_pipe_mapping,lisp_pipe,synth,-134.1,-599.0,,,not run,,"default ABC script, OpenSTA without wires"
lisp_pipe_mapping,lisp_pipe,synth,263.7,0.0,,,not run,,"delay mapping, OpenSTA without wires"
lisp_pipe_mapping,lisp_pipe,global_place,-861.1,-1102080.0,-7.5,,not run,,"default ABC script; worst path scan_en, logic -478.4"
lisp_pipe_endcaps,lisp_pipe,place,,,,,not run,,"DPL-0033: 2016 endcaps inside pin keep-outs"
lisp_pipe_scan_enable,lisp_pipe,place,-721.0,-1004158.9,-7.5,,not run,18725,"scan_en buffered as a 21-buffer chain"
lisp_pipe_scan_enable,lisp_pipe,place,111.6,0.0,-7.5,0.099,not run,18675,"fanout limit 24"
lisp_pipe_place,lisp_pipe,place,88.9,0.0,-7.5,0.099,not run,18698,"present flow and RTL; utilization 50.7% of the core"
lisp_engine_floorplan,lisp_engine,global_place,,,,0.766,not run,,"did not converge in 1200 iterations; stopped"
