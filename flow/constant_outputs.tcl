# outputs that a tie cell drives, through buffers only, are constants of the block. write_timing_model gives them no
# arc, so a level above would find them unconstrained; the view names their value as the pin's function, as a tie
# cell's own Liberty does.
proc constant_outputs {} {
  set found {}
  foreach bterm [[ord::get_db_block] getBTerms] {
    if {[$bterm getIoType] ne "OUTPUT" || [$bterm getNet] eq "NULL"} {
      continue
    }
    set net [$bterm getNet]
    for {set depth 0} {$depth < 16} {incr depth} {
      set driver [$net getFirstOutput]
      if {$driver eq "NULL"} {
        break
      }
      set master [[[$driver getInst] getMaster] getName]
      if {[string match TIELO* $master]} {
        dict set found [$bterm getName] 0
        break
      } elseif {[string match TIEHI* $master]} {
        dict set found [$bterm getName] 1
        break
      } elseif {[string match BUF* $master]} {
        set net [[[$driver getInst] findITerm A] getNet]
        if {$net eq "NULL"} {
          break
        }
      } else {
        break
      }
    }
  }
  return $found
}

proc mark_constant_outputs {view} {
  set handle [open $view]
  set text [read $handle]
  close $handle
  set marked 0
  dict for {name value} [constant_outputs] {
    set pattern "pin(\"$name\") \{\n      direction : output;\n"
    set at [string first $pattern $text]
    if {$at < 0} {
      error "mark_constant_outputs: no output pin $name in $view"
    }
    set end [expr {$at + [string length $pattern]}]
    set text "[string range $text 0 [expr {$end - 1}]]      function : \"$value\";\n[string range $text $end end]"
    incr marked
  }
  set handle [open $view w]
  puts -nonewline $handle $text
  close $handle
  puts "views: $marked constant outputs marked in $view"
}
