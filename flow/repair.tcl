# setup and hold repair of a stage, at every corner that the stage has loaded
#
# setup is repaired with scan_en held low, as in functional operation, and hold with scan_en free, so that the shift
# paths get their hold buffers. holding scan_en low does not take the scan hops (a register's output into the next
# register's scan input) out of the setup repair on this kit: the scan flop (SDFHx1) has setup and hold arcs on SI with
# no condition beside those conditioned on SE, so OpenSTA times the hops with scan_en low too, as sign-off's func mode
# does (runs/lisp_engine_first_pass.rst). a level without a scan_en port is repaired as it is.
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
