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

# apb_clk
create_clock -name apb_clk -period 10000 [get_ports apb_clk]
set_clock_uncertainty -setup 27 [get_clocks apb_clk]
set_clock_uncertainty -hold 8 [get_clocks apb_clk]

# test pins
# scan_en and test_mode are static within each sign-off mode, low in func and high in shift.
if {[info exists ::env(SIGNOFF_MODE)]} {
    set_case_analysis [expr {$timing_mode eq "shift"}] [get_ports {scan_en test_mode}]
}
# the flow leaves scan_en free so that shift paths get hold repair. test_mode only selects the reset bypasses, and
# left free it would time rst_n across the die into every register against the core period, so the flow holds it low.
if {![info exists ::env(SIGNOFF_MODE)]} {
    set_case_analysis 0 [get_ports test_mode]
}

# the tester holds both reset pins inactive while it shifts. test mode would otherwise pass them across the die into
# every synchronous reset, a path that only capture uses.
if {$timing_mode eq "shift"} {
    set_case_analysis 1 [get_ports {rst_n apb_rst_n}]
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
set apb [at_mean_arrival apb_clk]

# scan ports by domain
# bits 151:148 are the top's apb_clk chains, every other bit is on clk
set apb_scan_in {}
set apb_scan_out {}
for {set bit 148} {$bit <= 151} {incr bit} {
    lappend apb_scan_in "scan_in\[$bit\]"
    lappend apb_scan_out "scan_out\[$bit\]"
}
set core_scan_in {}
set core_scan_out {}
for {set bit 0} {$bit < 148} {incr bit} {
    lappend core_scan_in "scan_in\[$bit\]"
    lappend core_scan_out "scan_out\[$bit\]"
}
set apb_inputs [get_ports [concat {apb_addr[*] apb_sel apb_enable apb_write apb_wdata[*]} $apb_scan_in]]
set apb_outputs [get_ports [concat {apb_rdata[*] apb_ready apb_slverr} $apb_scan_out]]

if {$timing_mode eq "shift"} {
    # all ports in shift
    set core_inputs [get_ports [concat {desc_valid[*] desc_data[*] hdr_ready[*] upd_valid upd_data[*] punt_ready pt_in[*] scan_en test_mode} $core_scan_in]]
    set core_outputs [get_ports [concat {desc_ready[*] hdr_valid[*] hdr_data[*] upd_ready punt_valid punt_data[*] pt_out[*]} $core_scan_out]]
    set_input_delay {*}$core -max 3000 $core_inputs
    set_input_delay {*}$core -min 0 $core_inputs
    set_output_delay {*}$core -max 3000 $core_outputs
    set_output_delay {*}$core -min 0 $core_outputs
    set_input_delay {*}$apb -max 3000 $apb_inputs
    set_input_delay {*}$apb -min 0 $apb_inputs
    set_output_delay {*}$apb -max 3000 $apb_outputs
    set_output_delay {*}$apb -min 0 $apb_outputs
} else {
    # descriptors, west edge
    set_input_delay {*}$core -max 410 [get_ports {desc_valid[*] desc_data[*]}]
    set_input_delay {*}$core -min 0 [get_ports {desc_valid[*] desc_data[*]}]
    set_output_delay {*}$core -max 410 [get_ports {desc_ready[*]}]
    set_output_delay {*}$core -min 0 [get_ports {desc_ready[*]}]

    # headers, east edge
    set_input_delay {*}$core -max 365 [get_ports {hdr_ready[*]}]
    set_input_delay {*}$core -min 0 [get_ports {hdr_ready[*]}]
    set_output_delay {*}$core -max 365 [get_ports {hdr_valid[*] hdr_data[*]}]
    set_output_delay {*}$core -min 0 [get_ports {hdr_valid[*] hdr_data[*]}]

    # table update, north edge
    set_input_delay {*}$core -max 365 [get_ports {upd_valid upd_data[*]}]
    set_input_delay {*}$core -min 0 [get_ports {upd_valid upd_data[*]}]
    set_output_delay {*}$core -max 365 [get_ports upd_ready]
    set_output_delay {*}$core -min 0 [get_ports upd_ready]

    # punt records, north edge
    set_input_delay {*}$core -max 320 [get_ports punt_ready]
    set_input_delay {*}$core -min 0 [get_ports punt_ready]
    set_output_delay {*}$core -max 320 [get_ports {punt_valid punt_data[*]}]
    set_output_delay {*}$core -min 0 [get_ports {punt_valid punt_data[*]}]

    # pass-through, north in and south out
    set_input_delay {*}$core -max 455 [get_ports {pt_in[*]}]
    set_input_delay {*}$core -min 0 [get_ports {pt_in[*]}]
    set_output_delay {*}$core -max 455 [get_ports {pt_out[*]}]
    set_output_delay {*}$core -min 0 [get_ports {pt_out[*]}]

    # scan and test pins on clk, half the core period
    set core_inputs [get_ports [concat {scan_en test_mode} $core_scan_in]]
    set_input_delay {*}$core -max 455 $core_inputs
    set_input_delay {*}$core -min 0 $core_inputs
    set_output_delay {*}$core -max 455 [get_ports $core_scan_out]
    set_output_delay {*}$core -min 0 [get_ports $core_scan_out]

    # APB3 and the apb_clk scan chains, half the APB period
    set_input_delay {*}$apb -max 5000 $apb_inputs
    set_input_delay {*}$apb -min 0 $apb_inputs
    set_output_delay {*}$apb -max 5000 $apb_outputs
    set_output_delay {*}$apb -min 0 $apb_outputs
}

# clock-domain crossings
# apb_clk and clk are asynchronous. every crossing goes through a two-flop synchroniser or is held data under a
# synchronised handshake, so it is bounded to one core period, instead of being cut, to keep the held data ahead of its request.
set_max_delay 909 -ignore_clock_latency -from [get_clocks apb_clk] -to [get_clocks clk]
set_max_delay 909 -ignore_clock_latency -from [get_clocks clk] -to [get_clocks apb_clk]
# hold between asynchronous clocks has no meaning, since the synchronisers absorb any arrival
set_false_path -hold -from [get_clocks apb_clk] -to [get_clocks clk]
set_false_path -hold -from [get_clocks clk] -to [get_clocks apb_clk]

# asynchronous resets
# rst_n and apb_rst_n are asserted at any time and reach only their reset synchronisers, so they are bounded like a crossing
set_max_delay 909 -ignore_clock_latency -from [get_ports {rst_n apb_rst_n}]
# a reset pin has no clock to hold against, so its hold check is cut
set_false_path -hold -from [get_ports {rst_n apb_rst_n}]

# scan enable in the flow
# free in the flow, scan_en is timed against the core period, which no sign-off mode does. it is low in functional
# operation and changes only between shift and capture, on the tester's 10 ns clock, so it is bounded by that cycle
# less the 3000 ps shift budget and the SE setup.
if {![info exists ::env(SIGNOFF_MODE)]} {
    set_max_delay 6900 -from [get_ports scan_en]
}
