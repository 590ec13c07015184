proc fail {message} {
  puts "flat_timing: FAIL: $message"
  exit 1
}

foreach name {CORNER MODE KIT_TCL TOP TOP_NETLIST BLOCK BLOCK_NETLIST SDC_FILES MACRO_LIBS} {
  if {![info exists ::env($name)] || $::env($name) eq ""} {
    fail "$name is not set"
  }
}
set corner $::env(CORNER)
set mode $::env(MODE)
set no_spef [expr {[info exists ::env(NO_SPEF)] && $::env(NO_SPEF) eq "1"}]
set inputs [concat $::env(KIT_TCL) $::env(TOP_NETLIST) $::env(BLOCK_NETLIST) $::env(SDC_FILES) $::env(MACRO_LIBS)]
if {!$no_spef} {
  foreach name {TOP_SPEF BLOCK_SPEF} {
    if {![info exists ::env($name)] || $::env($name) eq ""} {
      fail "$name is not set (NO_SPEF=1 runs without parasitics)"
    }
  }
  lappend inputs $::env(TOP_SPEF) $::env(BLOCK_SPEF)
}
foreach path $inputs {
  if {![file isfile $path]} {
    fail "$path not found"
  }
}

# libraries, one corner a session
source $::env(KIT_TCL)
if {![info exists kit_libs($corner)]} {
  fail "the kit has no corner $corner"
}
foreach lib $kit_libs($corner) {
  read_liberty $lib
}
foreach lib $::env(MACRO_LIBS) {
  read_liberty $lib
}

# netlists
read_verilog $::env(BLOCK_NETLIST)
read_verilog $::env(TOP_NETLIST)
if {![link_design $::env(TOP)]} {
  fail "link_design $::env(TOP) failed"
}
set blocks [get_cells -quiet -filter "ref_name == $::env(BLOCK)" *]
if {[llength $blocks] == 0} {
  fail "no instance of $::env(BLOCK) in $::env(TOP)"
}
set block_names [lmap block $blocks {get_full_name $block}]

# parasitics
# the block's extraction is read once for each copy, under that copy's path
if {!$no_spef} {
  if {![read_spef $::env(TOP_SPEF)]} {
    fail "could not read $::env(TOP_SPEF)"
  }
  foreach name $block_names {
    if {![read_spef -path $name $::env(BLOCK_SPEF)]} {
      fail "could not read $::env(BLOCK_SPEF) for $name"
    }
  }
  with_output_to_variable annotation { report_parasitic_annotation }
  if {![regexp {Found (\d+) unannotated drivers} $annotation -> unannotated]
      || ![regexp {Found (\d+) partially unannotated drivers} $annotation -> partial]} {
    fail "cannot read the parasitic annotation report: $annotation"
  }
  # a driver whose net reaches no load, such as a clock tree's dummy load or an unread input, has nothing to annotate
  if {$unannotated || $partial} {
    with_output_to_variable listing { report_parasitic_annotation -report_unannotated }
    set missing {}
    set partly {}
    set floating 0
    set section ""
    foreach line [split $listing "\n"] {
      if {[regexp {^Found \d+ unannotated} $line]} {
        set section unannotated
        continue
      }
      if {[regexp {^Found \d+ partially} $line]} {
        set section partial
        continue
      }
      # drivers stand one space in, the loads of a partly annotated driver two
      if {![regexp {^ (\S+)$} $line -> name]} {
        continue
      }
      if {$section eq "partial"} {
        lappend partly $name
        continue
      }
      set driver [get_pins -quiet $name]
      set net [expr {$driver eq "" ? "" : [get_nets -quiet -of_objects $driver]}]
      if {$driver eq ""} {
        # an input port's net carries the port's name
        set driver [get_ports -quiet $name]
        set net [expr {$driver eq "" ? "" : [get_nets -quiet $name]}]
      }
      set loads [expr {$net eq "" ? {} : [concat [get_pins -quiet -of_objects $net -filter "direction == input"] \
        [get_ports -quiet -of_objects $net -filter "direction == output"]]}]
      if {$driver ne "" && [llength $loads] == 0} {
        incr floating
      } else {
        lappend missing $name
      }
    }
    puts "flat_timing: $floating unannotated drivers reach no load"
    if {[llength $missing] + [llength $partly] != $unannotated + $partial - $floating} {
      fail "cannot read the list of unannotated drivers: $listing"
    }
    if {[llength $missing] || [llength $partly]} {
      puts "flat_timing: without parasitics: [join [lrange [concat $missing $partly] 0 19] { }]"
      fail "[llength $missing] nets without parasitics and [llength $partly] partly annotated after reading the SPEF"
    }
  }
}

# constraints of the top, in this mode; with parasitics the tree is built, so port budgets count from the mean arrival
set ::env(SIGNOFF_MODE) $mode
set ::clock_tree_built [expr {!$no_spef}]
foreach sdc $::env(SDC_FILES) {
  read_sdc $sdc
}
# a netlist without parasitics has no clock tree yet, so its clocks stay ideal
if {!$no_spef} {
  set_propagated_clock [all_clocks]
}

# figures
set setup [sta::worst_slack_cmd max]
set tns [sta::total_negative_slack_cmd max]
set hold [sta::worst_slack_cmd min]
if {$setup > 1e20 || $hold > 1e20} {
  fail "$mode $corner: no constrained path"
}

set sram_pins {}
foreach cell [get_cells -quiet -hierarchical -filter "ref_name =~ fakeram*"] {
  foreach pin [get_pins -quiet -of_objects $cell -filter "direction == input"] {
    lappend sram_pins $pin
  }
}
set sram_count [llength [get_cells -quiet -hierarchical -filter "ref_name =~ fakeram*"]]
set sram_hold 1e30
foreach pin $sram_pins {
  set slack [get_property $pin slack_min]
  if {$slack eq "" || $slack eq "INF"} {
    continue
  }
  set slack [sta::time_ui_sta $slack]
  if {$slack < $sram_hold} {
    set sram_hold $slack
  }
}

proc ps {seconds} {
  if {$seconds > 1e20} {
    return "none"
  }
  return [format %.1f [expr {$seconds * 1e12}]]
}

set parasitics [expr {$no_spef ? "no parasitics, ideal clocks" : "SPEF, propagated clocks"}]
puts "flat_timing: $mode $corner: [llength $block_names] copies of $::env(BLOCK), $sram_count SRAMs, $parasitics"
puts "flat_timing: $mode $corner: setup wns [ps $setup] ps, tns [ps $tns] ps, hold wns [ps $hold] ps, SRAM input hold wns [ps $sram_hold] ps"

report_checks -path_delay max -group_path_count 3 -format full_clock_expanded -digits 1
report_checks -path_delay min -group_path_count 3 -format full_clock_expanded -digits 1
if {[llength $sram_pins] && $sram_hold < 1e20} {
  report_checks -path_delay min -to $sram_pins -digits 1
}

set failed 0
if {$setup < 0} {
  puts "flat_timing: $mode $corner: setup fails"
  set failed 1
}
if {$hold < 0} {
  puts "flat_timing: $mode $corner: hold fails"
  set failed 1
}
if {$failed} {
  puts "flat_timing: FAIL: $mode $corner"
  exit 1
}
if {$no_spef} {
  puts "flat_timing: INCOMPLETE: $mode $corner: met without parasitics, which is no sign-off result"
  exit 2
}
puts "flat_timing: PASS: $mode $corner"
exit 0
