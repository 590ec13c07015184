# one corner a session: CORNER, and PARASITICS (placement, or a SPEF file)
read_db $::env(IN)
source [file dirname [info script]]/../flow/load_timing.tcl
set ::clock_tree_built 1
foreach sdc $::env(SDC_FILES) {
  read_sdc $sdc
}
set_propagated_clock [all_clocks]
source $::env(PLATFORM_DIR)/setRC.tcl
set_wire_rc -clock -layer M5
if {$::env(PARASITICS) eq "placement"} {
  estimate_parasitics -placement
} else {
  read_spef $::env(PARASITICS)
}
set corner $::env(CORNER)

proc summary {values} {
  set sorted [lsort -real $values]
  set mean [expr {[tcl::mathop::+ {*}$values] / [llength $values]}]
  return [list [lindex $sorted 0] [lindex $sorted end] $mean]
}

proc arrival {pin side} {
  set value [get_property $pin arrival_${side}_rise]
  if {$value eq "" || ![string is double $value]} {
    error "clock_report: no $side arrival at [get_full_name $pin]"
  }
  return $value
}

source [file dirname [info script]]/../flow/sram_lead.tcl

# registers, clock gates and macros apart
set register_pins {}
set macro_pins {}
foreach pin [all_registers -clock_pins] {
  if {[string match fakeram* [get_property [get_cells -of_objects $pin] ref_name]]} {
    lappend macro_pins $pin
  } else {
    lappend register_pins $pin
  }
}
# a top has hardened partitions in place of SRAMs
set block_pins {}
foreach inst [[ord::get_db_block] getInsts] {
  set master [$inst getMaster]
  if {[$master isBlock] && ![string match fakeram* [$master getName]]} {
    set pin [get_pins -quiet "[string map {[ \[ ] \]} [$inst getName]]/clk"]
    if {![llength $pin]} {
      error "clock_report: no clock pin on partition [$inst getName]"
    }
    lappend block_pins $pin
  }
}
if {![llength $register_pins] || (![llength $macro_pins] && ![llength $block_pins])} {
  error "clock_report: [llength $register_pins] register, [llength $macro_pins] SRAM and [llength $block_pins] partition clock pins"
}

set late {}
set early {}
foreach pin $register_pins {
  lappend late [arrival $pin max]
  lappend early [arrival $pin min]
}
lassign [summary $late] low high mean
puts [format "corner %s, %d register clock pins" $corner [llength $register_pins]]
puts [format "  latency (late) min %.1f max %.1f mean %.1f ps, skew %.1f ps" $low $high $mean [expr {$high - $low}]]
lassign [summary $early] low high mean
puts [format "  latency (early) min %.1f max %.1f mean %.1f ps" $low $high $mean]

# each clock apart, where there are several; the one with most registers sets the partitions' reference
set register_mean [lindex [summary $late] 2]
if {[llength [all_clocks]] > 1} {
  set most 0
  foreach clock [all_clocks] {
    set values {}
    foreach pin [all_registers -clock $clock -clock_pins] {
      if {![string match fakeram* [get_property [get_cells -of_objects $pin] ref_name]]} {
        lappend values [arrival $pin max]
      }
    }
    if {![llength $values]} {
      continue
    }
    lassign [summary $values] low high mean
    puts [format "  %s: %d register clock pins, latency (late) min %.1f max %.1f mean %.1f ps, skew %.1f ps" \
      [get_name $clock] [llength $values] $low $high $mean [expr {$high - $low}]]
    if {[llength $values] > $most} {
      set most [llength $values]
      set register_mean $mean
    }
  }
}

# clock-pin slew, worst of rise and fall, with the pins over 60 ps (the specification's limit at TT)
set slews {}
set over 0
set worst_pin ""
set worst 0
foreach pin $register_pins {
  set slew 0
  foreach side {rise fall} {
    set value [get_property $pin slew_max_$side]
    if {$value eq "" || ![string is double $value]} {
      error "clock_report: no slew at [get_full_name $pin]"
    }
    set slew [expr {max($slew, $value)}]
  }
  lappend slews $slew
  if {$slew > 60} {
    incr over
  }
  if {$slew > $worst} {
    set worst $slew
    set worst_pin [get_full_name $pin]
  }
}
lassign [summary $slews] low high mean
puts [format "  clock-pin slew max %.1f ps at %s, mean %.1f ps, %d pins over 60 ps" $high $worst_pin $mean $over]

# partition clock pins against the registers' mean
if {[llength $block_pins]} {
  set pin_late {}
  puts [format "corner %s, %d partition clock pins" $corner [llength $block_pins]]
  foreach pin [lsort -command {apply {{a b} {string compare [get_full_name $a] [get_full_name $b]}}} $block_pins] {
    set value [arrival $pin max]
    lappend pin_late $value
    puts [format "  %-40s late %.1f ps, %.1f ps before the registers' mean" [get_full_name $pin] $value \
      [expr {$register_mean - $value}]]
  }
  lassign [summary $pin_late] low high mean
  puts [format "  partition pin latency (late) min %.1f max %.1f mean %.1f ps, spread %.1f ps" $low $high $mean \
    [expr {$high - $low}]]
}
if {[llength $macro_pins]} {
  # each SRAM against the registers that launch into it: lead for hold is the earliest launch less the SRAM's late arrival
  set sram_late {}
  set leads {}
  puts [format "corner %s, %d SRAM clock pins" $corner [llength $macro_pins]]
  foreach pin [lsort -command {apply {{a b} {string compare [get_full_name $a] [get_full_name $b]}}} $macro_pins] {
    set instance [get_cells -of_objects $pin]
    set launch {}
    foreach name [launching_registers [sta::sta_to_db_inst $instance]] {
      lappend launch [arrival [get_pins "$name/CLK"] min]
    }
    set capture [arrival $pin max]
    lappend sram_late $capture
    if {[llength $launch]} {
      set lead [expr {[tcl::mathfunc::min {*}$launch] - $capture}]
      lappend leads $lead
      puts [format "  %-40s late %.1f ps, earliest launch %.1f ps, lead %.1f ps (%d launching registers)" \
        [get_full_name $instance] $capture [tcl::mathfunc::min {*}$launch] $lead [llength $launch]]
    } else {
      puts [format "  %-40s late %.1f ps, no launching register" [get_full_name $instance] $capture]
    }
  }
  lassign [summary $sram_late] low high mean
  puts [format "  SRAM latency (late) min %.1f max %.1f mean %.1f ps" $low $high $mean]
  if {[llength $leads]} {
    puts [format "  SRAM lead min %.1f ps" [tcl::mathfunc::min {*}$leads]]
  }
}
