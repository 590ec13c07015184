# faster repeaters on the pass-through's port legs, a hook of the tree's repair stage
# each port leg has two hops for one cycle with the port's budget, and missed setup by 10 to 30 ps on the
# estimates. a scratch timing run on one 132 um hop of the bus (M7 estimate, SS) read 68.6 ps through the repair's
# BUFx16f of regular threshold, 56.7 ps through the low-threshold cell and 50.2 ps through the super-low one; BUFx24
# was slower (76.6 ps) and BUFx12f gained 3.7 ps (runs/lisp_engine_third_pass.rst, "Port-leg repeaters"). the
# buffers of both port legs take LEG_REPEATER_VT ahead of the general repair, which then sees the faster legs.

# leg_buffers comes from flow/top_legs.tcl, a hook of the same stage ahead of this one

proc swap_leg_repeaters {} {
  set block [ord::get_db_block]
  set vt $::env(LEG_REPEATER_VT)
  set swapped 0
  set buffers 0
  foreach bterm [$block getBTerms] {
    if {![regexp {^pt_(in|out)\[} [$bterm getName]]} {
      continue
    }
    foreach inst [leg_buffers $bterm] {
      incr buffers
      if {![regexp {^(BUFx\d+f?)_ASAP7_75t_(R|L|SL)$} [[$inst getMaster] getName] -> size from]} {
        continue
      }
      if {$from eq $vt} {
        continue
      }
      set cell [lindex [get_lib_cells */${size}_ASAP7_75t_$vt] 0]
      if {$cell eq ""} {
        error "leg repeaters: no ${size}_ASAP7_75t_$vt in the libraries"
      }
      replace_cell [get_cells [$inst getName]] $cell
      incr swapped
    }
  }
  puts "leg repeaters: $swapped of $buffers port-leg buffers now of threshold $vt"
  if {!$buffers} {
    error "leg repeaters: no buffer found on the pass-through's port legs"
  }
}

if {![llength [info procs leg_repair_setup_then_hold]]} {
  rename repair_setup_then_hold leg_repair_setup_then_hold
  proc repair_setup_then_hold {} {
    swap_leg_repeaters
    leg_repair_setup_then_hold
  }
}
