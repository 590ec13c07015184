read_db $::env(IN)
source [file dirname [info script]]/load_timing.tcl
set failures {}

# constraints: every object that the SDC names must exist
sta::redirect_string_begin
foreach sdc $::env(SDC_FILES) {
  read_sdc $sdc
}
if {[info exists ::env(CI_FAULTS)] && $::env(CI_FAULTS) ne ""} {
  source $::env(CI_FAULTS)
}
set sdc_messages [sta::redirect_string_end]
puts $sdc_messages
foreach line [split $sdc_messages "\n"] {
  if {[regexp {WARNING STA-\d+\].*(not found|no valid objects|matches nothing)} $line]} {
    lappend failures "sdc: $line"
  }
}

# timing setup: unconstrained endpoints, unclocked registers, loops
source $::env(PLATFORM_DIR)/setRC.tcl
estimate_parasitics -placement
sta::redirect_string_begin
check_setup -verbose
set setup_messages [sta::redirect_string_end]
puts $setup_messages
foreach line [split $setup_messages "\n"] {
  if {[regexp {^Warning: (.*)$} $line -> text]} {
    lappend failures "check_setup: $text"
  }
}
sta::redirect_string_begin
report_checks -unconstrained -path_delay max -format end -group_path_count 10
set unconstrained [sta::redirect_string_end]
set unconstrained_count [regexp -all -line {^\S+.*\(unconstrained\)|^\S+\s+\S+\s+\S+\s+\S+\s*$} $unconstrained]
if {[regexp -line {No paths found} $unconstrained] == 0 && [regexp {unconstrained} $unconstrained]} {
  lappend failures "report_checks -unconstrained lists unconstrained paths"
  puts $unconstrained
}

# macros: inside the core, on the grid, no overlap, signal pins on M4 tracks
set block [ord::get_db_block]
set core [$block getCoreArea]
set tech [[ord::get_db] getTech]
set grid [$tech getManufacturingGrid]
set m4 [$block findTrackGrid [$tech findLayer M4]]
set m4_tracks [$m4 getGridY]
set m4_origin [lindex $m4_tracks 0]
set m4_pitch [expr {[lindex $m4_tracks 1] - $m4_origin}]
set macros {}
foreach inst [$block getInsts] {
  if {![[$inst getMaster] isBlock]} {
    continue
  }
  lappend macros $inst
  set name [$inst getName]
  set box [$inst getBBox]
  if {![$inst isFixed]} {
    lappend failures "macro $name is not fixed"
  }
  if {[$box xMin] < [$core xMin] || [$box yMin] < [$core yMin] || [$box xMax] > [$core xMax] || [$box yMax] > [$core yMax]} {
    lappend failures "macro $name lies outside the core"
  }
  lassign [$inst getLocation] x y
  if {$x % $grid != 0 || $y % $grid != 0} {
    lappend failures "macro $name is off the manufacturing grid"
  }
  foreach iterm [$inst getITerms] {
    if {[$iterm getSigType] ne "SIGNAL"} {
      continue
    }
    set pin [$iterm getBBox]
    set centre [expr {([$pin yMin] + [$pin yMax]) / 2}]
    if {($centre - $m4_origin) % $m4_pitch != 0} {
      lappend failures "macro $name pin [[$iterm getMTerm] getName] is off the M4 tracks"
      break
    }
  }
}
foreach first $macros {
  foreach second $macros {
    if {[$first getName] >= [$second getName]} {
      continue
    }
    set a [$first getBBox]
    set b [$second getBBox]
    if {[$a xMin] < [$b xMax] && [$b xMin] < [$a xMax] && [$a yMin] < [$b yMax] && [$b yMin] < [$a yMax]} {
      lappend failures "macros [$first getName] and [$second getName] overlap"
    }
  }
}
if {[llength $macros] == 0} {
  lappend failures "no macro found"
}

# supplies: every supply pin on its net, every macro supply pin joined by a via to the straps
foreach inst [$block getInsts] {
  foreach iterm [$inst getITerms] {
    set type [$iterm getSigType]
    if {$type ni {POWER GROUND}} {
      continue
    }
    set net [$iterm getNet]
    if {$net eq "NULL" || [$net getSigType] ne $type} {
      lappend failures "supply pin [$inst getName]/[[$iterm getMTerm] getName] is unconnected"
      continue
    }
    if {![[$inst getMaster] isBlock]} {
      continue
    }
    set pin [$iterm getBBox]
    set joined 0
    foreach swire [$net getSWires] {
      foreach wire [$swire getWires] {
        if {![$wire isVia]} {
          continue
        }
        if {[$wire xMin] >= [$pin xMin] && [$wire xMax] <= [$pin xMax] && [$wire yMin] >= [$pin yMin] && [$wire yMax] <= [$pin yMax]} {
          set joined 1
          break
        }
      }
      if {$joined} {
        break
      }
    }
    if {!$joined} {
      lappend failures "supply pin [$inst getName]/[[$iterm getMTerm] getName] has no via to the grid"
    }
  }
}

foreach failure $failures {
  puts "ci_checks: FAIL: $failure"
}
if {[llength $failures] > 0} {
  puts "ci_checks: [llength $failures] failures"
  exit 1
}
puts "ci_checks: PASS: [llength $macros] macros, constraints and supplies clean"
