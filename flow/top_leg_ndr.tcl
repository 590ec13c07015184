# a hook of the top's global route stage, after flow/top_legs.tcl: every net of the pass-through's two port legs, from
# the port through its repeaters to the first or from the last register, gets the non-default rule leg_spacing
# (LEG_SPACING, layer and spacing pairs in um), a free track on each side on M4 to M7.
# On the routed top, a port-leg hop of about 138 um on M7 had 26.7 fF, of which 19.2 fF was coupling to the wires on
# the next tracks (7.5 fF to ground) and 1.9 kohm, so coupling set most of each hop's delay, as on the clock spine
# before its own rule (design review case T1; runs/lisp_engine_sixth_views.rst). The middle leg's four hops keep
# minimum spacing: on that route its median bit had 292.9 ps of setup at SS.
proc leg_nets {} {
  set block [ord::get_db_block]
  set nets {}
  foreach bterm [$block getBTerms] {
    if {![regexp {^pt_(in|out)\[} [$bterm getName]]} {
      continue
    }
    lappend nets [$bterm getNet]
    set input [expr {[$bterm getIoType] eq "INPUT"}]
    foreach inst [leg_buffers $bterm] {
      lappend nets [[$inst findITerm [expr {$input ? "Y" : "A"}]] getNet]
    }
  }
  return $nets
}

create_ndr -name leg_spacing -spacing $::env(LEG_SPACING)
set leg_nets [leg_nets]
set leg_ports 0
foreach net $leg_nets {
  if {$net eq "NULL"} {
    error "leg rule: a port leg ends on an unconnected pin"
  }
  assign_ndr -ndr leg_spacing -net [$net getName]
}
foreach bterm [[ord::get_db_block] getBTerms] {
  if {[regexp {^pt_(in|out)\[} [$bterm getName]]} {
    incr leg_ports
  }
}
if {[llength $leg_nets] < 2 * $leg_ports} {
  error "leg rule: [llength $leg_nets] nets on $leg_ports port legs, fewer than a repeater a leg"
}
puts "leg rule: [llength $leg_nets] nets of $leg_ports port legs under leg_spacing ($::env(LEG_SPACING))"
