# the pass-through's port legs, shared by the hooks that treat them (flow/top_leg_repeaters.tcl, flow/top_leg_ndr.tcl)

# buffers from a port to the first register, forward from an input or backward from an output
proc leg_buffers {bterm} {
  set found {}
  set net [$bterm getNet]
  set forward [expr {[$bterm getIoType] eq "INPUT"}]
  while {$net ne "NULL"} {
    if {$forward} {
      set loads [lmap iterm [$net getITerms] {if {![$iterm isInputSignal]} continue; set iterm}]
      if {[llength $loads] != 1} {
        break
      }
      set inst [[lindex $loads 0] getInst]
    } else {
      set driver [$net getFirstOutput]
      if {$driver eq "NULL"} {
        break
      }
      set inst [$driver getInst]
    }
    if {![string match BUF* [[$inst getMaster] getName]]} {
      break
    }
    lappend found $inst
    set net [[$inst findITerm [expr {$forward ? "Y" : "A"}]] getNet]
  }
  return $found
}

