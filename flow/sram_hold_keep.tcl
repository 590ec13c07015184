# SRAM inputs without hold buffers, a hook of the partition's repair stages (the tree's and global route's)
#
# the SRAMs are clocked ahead of the registers that launch into them, so that hold at every SRAM input is met by that
# lead and not by delay cells on its net (doc/spec.rst, "SRAM clock lead"; review case R10). the hold repair still put
# buffers upstream of 117 SRAM inputs in the second closure run (the upper update-word bits of nine SRAMs): it
# delays a whole net where some of its register loads miss hold, and the SRAM inputs on that net come along
# (runs/lisp_pipe_closure.rst, "Second run"). after each repair the SRAM inputs behind a hold buffer are moved back
# ahead of it, to the net that the hold buffer's chain starts from, and the slew and capacitance repair then drives
# that net again. the hold that is left at the SRAM inputs is reported, and scripts/sram_hold.tcl judges it on the
# routed block.

# the net ahead of the furthest hold buffer on the chain of buffers that drives an input, or "" where no hold buffer
# lies on it
proc hold_free_net {iterm} {
  set net [$iterm getNet]
  set found ""
  for {set depth 0} {$depth < 64 && $net ne "NULL"} {incr depth} {
    set driver [$net getFirstOutput]
    if {$driver eq "NULL"} {
      break
    }
    set source [$driver getInst]
    set inputs [lmap input [$source getITerms] {
      if {![$input isInputSignal] || [$input getSigType] ne "SIGNAL"} continue
      set input
    }]
    # only through buffers, which keep the value: never across an inverter
    if {[[$source getMaster] isBlock] || [llength $inputs] != 1 || ![string match BUF* [[$source getMaster] getName]]} {
      break
    }
    set net [[lindex $inputs 0] getNet]
    if {[string match hold* [$source getName]]} {
      set found $net
    }
  }
  return $found
}

proc sram_inputs_off_hold_buffers {label} {
  set block [ord::get_db_block]
  set moved 0
  set srams {}
  foreach inst [$block getInsts] {
    if {![string match fakeram* [[$inst getMaster] getName]]} {
      continue
    }
    lappend srams $inst
    foreach iterm [$inst getITerms] {
      if {![$iterm isInputSignal] || [$iterm getNet] eq "NULL" || [[$iterm getMTerm] getName] eq "clk"} {
        continue
      }
      set net [hold_free_net $iterm]
      if {$net ne ""} {
        $iterm disconnect
        $iterm connect $net
        incr moved
      }
    }
  }
  puts "$label: $moved SRAM inputs moved ahead of hold buffers"
  if {$moved} {
    # a hold buffer whose only load moved away is removed
    set removed 0
    set again 1
    while {$again} {
      set again 0
      foreach inst [$block getInsts] {
        if {![string match hold* [$inst getName]]} {
          continue
        }
        set out [[$inst findITerm Y] getNet]
        set loads [lmap iterm [$out getITerms] {if {![$iterm isInputSignal]} continue; set iterm}]
        if {![llength $loads] && ![llength [$out getBTerms]]} {
          odb::dbInst_destroy $inst
          odb::dbNet_destroy $out
          incr removed
          set again 1
        }
      }
    }
    puts "$label: $removed hold buffers left without loads removed"
    repair_design
  }
  # hold at the SRAM inputs at every loaded corner
  foreach inst $srams {
    set worst ""
    set worst_pin ""
    foreach iterm [$inst getITerms] {
      if {![$iterm isInputSignal] || [$iterm getNet] eq "NULL" || [[$iterm getMTerm] getName] eq "clk"} {
        continue
      }
      set name "[$inst getName]/[[$iterm getMTerm] getName]"
      set slack [get_property [get_pins $name] slack_min]
      if {$slack ne "" && [string is double $slack] && abs($slack) < 1e6 && ($worst eq "" || $slack < $worst)} {
        set worst $slack
        set worst_pin [[$iterm getMTerm] getName]
      }
    }
    if {$worst eq ""} {
      puts "$label: [$inst getName] has no hold check on its inputs"
    } else {
      puts [format "%s: %s worst input hold %.1f ps on %s" $label [$inst getName] $worst $worst_pin]
    }
  }
}

rename repair_setup_then_hold repair_setup_then_hold_with_sram_buffers
proc repair_setup_then_hold {} {
  repair_setup_then_hold_with_sram_buffers
  sram_inputs_off_hold_buffers "sram_hold_keep"
}
