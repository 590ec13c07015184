set_cmd_units -time ps -capacitance fF

# sign-off passes its mode in SIGNOFF_MODE. the flow runs func.
set timing_mode func
if {[info exists ::env(SIGNOFF_MODE)]} {
    set timing_mode $::env(SIGNOFF_MODE)
}

# clk
if {$timing_mode eq "shift"} {
    set core_period 10000
} else {
    set core_period 909
}
create_clock -name clk -period $core_period [get_ports clk]
set_clock_uncertainty -setup 27 [get_clocks clk]
set_clock_uncertainty -hold 8 [get_clocks clk]

# test pins
# scan_en and test_mode are static within each sign-off mode, low in func and high in shift.
if {[info exists ::env(SIGNOFF_MODE)]} {
    set_case_analysis [expr {$timing_mode eq "shift"}] [get_ports {scan_en test_mode}]
}
# the flow leaves scan_en free so that shift paths get hold repair. test_mode only selects the reset bypass, and
# left free it would time rst_n into every register against the core period, so the flow holds it low.
if {![info exists ::env(SIGNOFF_MODE)]} {
    set_case_analysis 0 [get_ports test_mode]
}

# port electrical
set_load 5 [all_outputs]
set_driving_cell -lib_cell BUFx4_ASAP7_75t_R -pin Y [all_inputs]

# on-chip variation
set_timing_derate -early 0.95
set_timing_derate -late 1.05

# the SRAM views are typical only, so they carry twice the derate of the cells
set sram_cells [get_lib_cells -quiet */fakeram*]
if {[llength $sram_cells]} {
    set_timing_derate -early -cell_delay 0.90 $sram_cells
    set_timing_derate -late -cell_delay 1.10 $sram_cells
}

source /opt/signoff/sdc.tcl
set core [at_mean_arrival clk]

if {$timing_mode eq "shift"} {
    # all ports in shift
    # 3000 ps at the top's ports, plus the top's port buffer and wire, rounded up to 3100 ps.
    # north-edge ports come from the top's own registers and need far less.
    set_input_delay {*}$core -max 3100 [all_inputs -no_clocks]
    set_input_delay {*}$core -min 0 [all_inputs -no_clocks]
    set_output_delay {*}$core -max 3100 [all_outputs]
    set_output_delay {*}$core -min 0 [all_outputs]
} else {
    # descriptors, west edge
    # top budget 410 ps, plus the top's BUFx4 port buffer and 5 um of strip wire at SS with OCV: 45 ps in, 65 ps out into the 5 fF port load.
    set_input_delay {*}$core -max 455 [get_ports {desc_valid desc_data[*]}]
    set_input_delay {*}$core -min 0 [get_ports {desc_valid desc_data[*]}]
    set_output_delay {*}$core -max 475 [get_ports desc_ready]
    set_output_delay {*}$core -min 0 [get_ports desc_ready]

    # headers, east edge
    # top budget 365 ps, plus the same port buffer and wire
    set_input_delay {*}$core -max 410 [get_ports hdr_ready]
    set_input_delay {*}$core -min 0 [get_ports hdr_ready]
    set_output_delay {*}$core -max 430 [get_ports {hdr_valid hdr_data[*]}]
    set_output_delay {*}$core -min 0 [get_ports {hdr_valid hdr_data[*]}]

    # north edge: update, punt, configuration, status, reset
    # these ports meet the top's channel registers. clock to output 72 ps, one 280 um M7 segment with its repeater
    # about 126 ps and the final buffer into the pin 45 ps, all at SS with OCV, make 243 ps, taken as 250 ps.
    # outputs get the same 250 ps, which covers the segment, the buffer and a 19 ps setup.
    set north_inputs [get_ports {rst_n upd_valid upd_data[*] cfg_udp_dport[*] cfg_ttl[*] cfg_enable pipe_id[*]}]
    set north_outputs [get_ports {upd_credit punt_valid punt_data[*] stat_lookup stat_encap stat_drop stat_punt stat_upd_drop}]
    set_input_delay {*}$core -max 250 $north_inputs
    set_input_delay {*}$core -min 0 $north_inputs
    set_output_delay {*}$core -max 250 $north_outputs
    set_output_delay {*}$core -min 0 $north_outputs

    # scan enable, north edge
    # it comes from the top's port with no register, and both sign-off modes hold it. the flow's bound is at the end.
    set_input_delay {*}$core -max 250 [get_ports {scan_en test_mode}]
    set_input_delay {*}$core -min 0 [get_ports {scan_en test_mode}]

    # scan chains, west in and east out
    # the top's ports are held to half the core period, 455 ps, plus the port buffer and wire
    set_input_delay {*}$core -max 500 [get_ports {scan_in[*]}]
    set_input_delay {*}$core -min 0 [get_ports {scan_in[*]}]
    set_output_delay {*}$core -max 520 [get_ports {scan_out[*]}]
    set_output_delay {*}$core -min 0 [get_ports {scan_out[*]}]
}

# scan enable in the flow
# free in the flow, scan_en is timed against the core period, which no sign-off mode does. it is low in functional
# operation and changes only between shift and capture, on the tester's 10 ns clock, so it is bounded by that cycle
# less the 3100 ps shift budget and the SE setup.
if {![info exists ::env(SIGNOFF_MODE)]} {
    set_max_delay 6800 -from [get_ports scan_en]
}
