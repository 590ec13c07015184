# registers whose data reaches an instance's inputs through logic alone
proc launching_registers {inst} {
  set found {}
  set seen {}
  set nets {}
  foreach iterm [$inst getITerms] {
    if {[$iterm isInputSignal] && [$iterm getNet] ne "NULL" && [[$iterm getMTerm] getName] ne "clk"} {
      lappend nets [$iterm getNet]
    }
  }
  while {[llength $nets]} {
    set net [lindex $nets end]
    set nets [lrange $nets 0 end-1]
    if {[dict exists $seen [$net getName]]} {
      continue
    }
    dict set seen [$net getName] 1
    foreach driver [$net getITerms] {
      if {![$driver isOutputSignal]} {
        continue
      }
      set source [$driver getInst]
      set master [[$source getMaster] getName]
      if {[string match SDFH* $master] || [string match DFF* $master]} {
        dict set found [$source getName] 1
      } elseif {![[$source getMaster] isBlock]} {
        foreach input [$source getITerms] {
          if {[$input isInputSignal] && [$input getSigType] eq "SIGNAL" && [$input getNet] ne "NULL"} {
            lappend nets [$input getNet]
          }
        }
      }
    }
  }
  return [dict keys $found]
}

proc pin_arrival {name side} {
  set value [get_property [get_pins $name] arrival_${side}_rise]
  if {$value eq "" || ![string is double $value]} {
    error "no $side arrival at $name"
  }
  return $value
}
