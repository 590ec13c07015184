# setup and hold repair of a stage, at every corner that the stage has loaded
#
# shift runs on the tester's 10 ns clock in sign-off, and scan_en is low in functional operation, so the scan hops
# (a register's output into the next register's scan input) have no setup check at the core period in any sign-off
# mode. setup is therefore repaired with scan_en held low, which leaves the scan hops untimed for setup, and hold with
# scan_en free, so that the shift paths get their hold buffers. a level without a scan_en port is repaired as it is.
proc report_repair_slack {label} {
  set scan_en [get_ports -quiet scan_en]
  if {[llength $scan_en]} {
    set_case_analysis 0 $scan_en
  }
  puts "$label, setup with scan_en low"
  report_worst_slack -max
  report_tns
  if {[llength $scan_en]} {
    unset_case_analysis $scan_en
  }
  puts "$label, hold with scan_en free"
  report_worst_slack -min
}

proc repair_setup_then_hold {} {
  set scan_en [get_ports -quiet scan_en]
  if {[llength $scan_en]} {
    set_case_analysis 0 $scan_en
  }
  repair_timing -setup -setup_margin $::env(SETUP_MARGIN)
  if {[llength $scan_en]} {
    unset_case_analysis $scan_en
  }
  # at its cap of hold buffers the repair stops with RSZ-0060; the buffers placed so far stay, the stage goes on, and
  # its report after the repair gives the hold that is left
  if {[catch {repair_timing -hold -hold_margin $::env(HOLD_MARGIN) -max_buffer_percent $::env(HOLD_BUFFER_PERCENT)} \
         message]} {
    if {![string match *RSZ-0060* $message]} {
      error $message
    }
    puts "repair: hold repair stopped at its cap of $::env(HOLD_BUFFER_PERCENT)% of the instances in buffers (RSZ-0060)"
  }
}
