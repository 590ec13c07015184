# ECO on the routed block: targeted edits against its extracted parasitics, then an incremental route of the nets
# that they touch. Unchanged cells stay locked, so one legalisation places only the new and resized cells.
#   1. clock nets whose sink slew is over ECO_CLOCK_SLEW (ps, at any loaded corner) get a stronger driver (0: none)
#   2. slew and capacitance repair
#   3. endpoints whose hold slack is under ECO_HOLD_MARGIN (ps), or ECO_PARTITION_HOLD_MARGIN on a partition's pin, get
#      a buffer in front of their pin, a round at a time, while the pin keeps ECO_SETUP_KEEP (ps) of setup slack
#   4. nets named in the detailed router's violation report are routed again
# and, where a level sets them, the steps of flow/eco_ports.tcl and flow/eco_port_paths.tcl first
read_db $::env(IN)
if {![grt::have_routes]} {
  error "eco: $::env(IN) has no global routes"
}
source [file dirname [info script]]/load_corners.tcl
set ::clock_tree_built 1
foreach sdc $::env(SDC_FILES) {
  read_sdc $sdc
}
set_propagated_clock [all_clocks]
source $::env(PLATFORM_DIR)/setRC.tcl
set_wire_rc -clock -layer M5
set_routing_layers -signal $::env(SIGNAL_LAYERS) -clock $::env(CLOCK_LAYERS)
set block [ord::get_db_block]
set units [$block getDbUnitsPerMicron]

# a net named like an instance loses its parasitics' inner nodes in SPEF (STA-1652), so such nets take the suffix
# that the finish stage gives them
set instances {}
foreach inst [$block getInsts] {
  dict set instances [$inst getName] 1
}
set renamed 0
foreach net [$block getNets] {
  if {[dict exists $instances [$net getName]]} {
    $net rename "[$net getName]_net"
    incr renamed
  }
}
puts "eco: $renamed nets renamed apart from instances"

# extracted parasitics of the routed block, the same rules at every corner
set spef [file join [file dirname $::env(OUT)] 5_2_eco_before.spef]
extract_parasitics -ext_model_file $::env(PLATFORM_DIR)/rcx_patterns.rules
write_spef $spef
foreach corner $::env(CORNERS) {
  read_spef -corner $corner $spef
}
proc report_state {label} {
  puts "eco: $label"
  report_worst_slack -max
  report_worst_slack -min
  report_tns
}
report_state before

# nets as they stand, so that the wires of every net whose pins change can be removed
proc net_signature {net} {
  set pins {}
  foreach iterm [$net getITerms] {
    lappend pins "[[$iterm getInst] getName]/[[$iterm getMTerm] getName]"
  }
  return [lsort $pins]
}
set before {}
foreach net [$block getNets] {
  dict set before [$net getName] [net_signature $net]
}
set reroute {}

global_route -start_incremental

# 0. a partition's own edits (flow/eco_ports.tcl): port registers far from the port registers' mean clock arrival
#    move to a nearer clock net, and each SRAM's pin edge gets a keep-out on the layer above its pins
set port_buffers {}
if {[info exists ::env(ECO_PORT_SKEW)] && $::env(ECO_PORT_SKEW) ne ""} {
  source [file dirname [info script]]/eco_ports.tcl
  set port_buffers [eco_port_skew $block $::env(ECO_PORT_SKEW) $::env(ECO_PORT_RADIUS)]
}
if {[info exists ::env(ECO_PIN_KEEPOUT)] && $::env(ECO_PIN_KEEPOUT) ne ""} {
  source [file dirname [info script]]/eco_ports.tcl
  eco_pin_keepout $block $::env(ECO_PIN_KEEPOUT_LAYER) $::env(ECO_PIN_KEEPOUT)
}

# 0b. a partition's port paths: margin inside the partition for the top's clock variation (flow/eco_port_paths.tcl)
set port_path_cells {}
if {[info exists ::env(ECO_PORT_PATHS)] && $::env(ECO_PORT_PATHS) ne ""} {
  source [file dirname [info script]]/eco_port_paths.tcl
  eco_trim_port_holds $block
  set port_path_cells [eco_size_port_paths $block]
  report_state "after the port paths"
}

# 1. clock drivers
# the next stronger cell of the same threshold voltage; a clock gate keeps its kind
proc stronger {master} {
  if {[regexp {^BUFx(\d+)f?_ASAP7_75t_(\w+)$} $master -> size vt]} {
    foreach candidate {BUFx12f BUFx16f BUFx24} strength {12 16 24} {
      if {$strength > $size} {
        return ${candidate}_ASAP7_75t_$vt
      }
    }
  } elseif {[regexp {^ICGx(\d)_ASAP7_75t_(\w+)$} $master -> size vt]} {
    if {$size < 5} {
      return ICGx5_ASAP7_75t_$vt
    }
  }
  return ""
}
# the port registers' own clock buffers are new cells, legalised with the resized ones
set resized [concat $port_buffers $port_path_cells]
set clock_drivers 0
# times here are in the libraries' unit, ps
set limit $::env(ECO_CLOCK_SLEW)
foreach net [$block getNets] {
  if {[$net getSigType] ne "CLOCK"} {
    continue
  }
  set driver ""
  set worst 0.0
  foreach iterm [$net getITerms] {
    if {[$iterm isOutputSignal]} {
      set driver [$iterm getInst]
      continue
    }
    set pin [get_pins -quiet "[[$iterm getInst] getName]/[[$iterm getMTerm] getName]"]
    if {$pin ne ""} {
      set worst [expr {max($worst, [get_property $pin slew_max])}]
    }
  }
  if {$limit <= 0 || $driver eq "" || $worst <= $limit} {
    continue
  }
  set name [[$driver getMaster] getName]
  set to [stronger $name]
  if {$to eq ""} {
    puts "eco: clock net [$net getName] slew [format %.1f $worst] ps, driver $name has no stronger cell"
    continue
  }
  replace_cell [get_cells [$driver getName]] [lindex [get_lib_cells */$to] 0]
  lappend resized [$driver getName]
  incr clock_drivers
  puts "eco: clock net [$net getName] slew [format %.1f $worst] ps, [$driver getName] $name -> $to"
}
# the count of the clock drivers alone; the fifth closure run's log printed the whole list of cells to legalise here
puts "eco: $clock_drivers clock drivers resized"

# slew and capacitance on the extracted parasitics
# the estimate at global route reads long nets under their routed slew (bus_word[23]_reg/D 349.8 ps against 320 at SS
# in the partition's routed pass), so what is left over the limit is repaired here
set masters {}
foreach inst [$block getInsts] {
  dict set masters [$inst getName] [[$inst getMaster] getName]
}
# with ECO_SLEW_MARGIN percent of margin, since the route of every net and the hold buffers that follow move a slew by a
# few picoseconds: the third closure run's fourth ECO left two pins 1.1 ps over the 320 ps limit at SS
repair_design -slew_margin $::env(ECO_SLEW_MARGIN) -cap_margin $::env(ECO_SLEW_MARGIN)
set repaired {}
foreach inst [$block getInsts] {
  set name [$inst getName]
  if {![dict exists $masters $name] || [dict get $masters $name] ne [[$inst getMaster] getName]} {
    lappend repaired $name
    lappend resized $name
  }
}
puts "eco: repair_design added or resized [llength $repaired] cells"

# 3. hold buffers, one round at a time
# hold into a partition is repaired with more margin at the top, since flat timing reads those paths up to 15 ps worse
# than the partition's views (review case R15)
set hold_cell $::env(ECO_HOLD_CELL)
set margin $::env(ECO_HOLD_MARGIN)
set partition_margin [expr {[info exists ::env(ECO_PARTITION_HOLD_MARGIN)] && $::env(ECO_PARTITION_HOLD_MARGIN) ne "" ?
  $::env(ECO_PARTITION_HOLD_MARGIN) : $margin}]
set keep $::env(ECO_SETUP_KEEP)
set inserted 0
set count 0
for {set round 1} {$round <= $::env(ECO_HOLD_ROUNDS)} {incr round} {
  set pins {}
  foreach path [find_timing_paths -path_delay min -slack_max [expr {max($margin, $partition_margin)}] \
                  -group_path_count 100000 -endpoint_path_count 1] {
    lappend pins [get_full_name [$path pin]]
  }
  set done 0
  set under 0
  foreach name [lsort -unique $pins] {
    set pin [get_pins -quiet $name]
    if {$pin eq ""} {
      puts "eco: round $round $name is a port, left to its budget"
      continue
    }
    set hold [get_property $pin slack_min]
    set setup [get_property $pin slack_max]
    set odb_pin [sta::sta_to_db_pin $pin]
    set odb_inst [$odb_pin getInst]
    if {$hold >= ([[$odb_inst getMaster] isBlock] ? $partition_margin : $margin)} {
      continue
    }
    incr under
    if {$setup < $keep} {
      puts "eco: round $round $name hold [format %.1f $hold] ps left, setup [format %.1f $setup] ps"
      continue
    }
    # beside the pin: a partition's origin can lie 130 um from its pin
    set box [$odb_pin getBBox]
    set location [list [expr {([$box xMin] + [$box xMax]) / 2}] [expr {([$box yMin] + [$box yMax]) / 2}]]
    set net [get_full_name [get_nets -of_objects $pin]]
    incr count
    insert_buffer -buffer_cell $hold_cell -net $net -load_pins [list $name] \
      -location [list [expr {[lindex $location 0] / double($units)}] [expr {[lindex $location 1] / double($units)}]] \
      -buffer_name eco_hold_$count -net_name eco_hold_net_$count
    incr done
  }
  puts "eco: round $round, $under endpoints under the margin, $done buffers"
  incr inserted $done
  if {$done == 0} {
    break
  }
}
puts "eco: $inserted hold buffers"
# 3b. a level's hold margin on its input port paths (flow/eco_port_paths.tcl)
if {[info exists ::env(ECO_PORT_HOLD_MARGIN)] && $::env(ECO_PORT_HOLD_MARGIN) ne ""} {
  eco_port_holds $block $units
  report_state "after the port hold buffers"
}

# legalise the new and resized cells only
set locked {}
foreach inst [$block getInsts] {
  if {[$inst getPlacementStatus] eq "PLACED" && [lsearch -exact $resized [$inst getName]] < 0
      && ![string match eco_hold_* [$inst getName]]} {
    $inst setPlacementStatus LOCKED
    lappend locked $inst
  }
}
# a level's own placement procedures: the top moves new cells off its partitions and into its fences first
set dpl_args {}
if {[info exists ::env(PLACE_HOOKS)] && $::env(PLACE_HOOKS) ne ""} {
  foreach hook $::env(PLACE_HOOKS) {
    source $hook
  }
  move_off_partitions
  fence_new_cells
  set dpl_args $::env(DPL_ARGS)
}
set_placement_padding -global -left 1 -right 1
detailed_placement {*}$dpl_args
set_placement_padding -global -left 0 -right 0
foreach inst $locked {
  $inst setPlacementStatus PLACED
}
check_placement -verbose

# 4. the router's violations: every net that the report names
set report $::env(ROUTE_DRC)
if {![file exists $report]} {
  error "eco: no violation report $report"
}
set handle [open $report]
foreach line [split [read $handle] "\n"] {
  foreach {- name} [regexp -all -inline {net:(\S+)} $line] {
    # the report writes names as the database holds them, hierarchical brackets escaped
    if {[$block findNet $name] eq "NULL"} {
      set name [string map {\\ ""} $name]
    }
    if {$name ne "VSS" && $name ne "VDD"} {
      lappend reroute $name
    }
  }
}
close $handle

# nets whose pins changed, nets of resized cells and the violations' nets lose their wires
foreach name $resized {
  foreach iterm [[$block findInst $name] getITerms] {
    if {[$iterm getNet] ne "NULL"} {
      lappend reroute [[$iterm getNet] getName]
    }
  }
}
foreach net [$block getNets] {
  set name [$net getName]
  if {![dict exists $before $name] || [dict get $before $name] ne [net_signature $net]} {
    lappend reroute $name
  }
}
# The detailed router takes every net from its guides, and where an untouched net kept its old wires it routed it
# again over them (over a million violations after the first pass). So every signal and clock net loses its wires,
# and the nets that the edits touched also get new guides.
if {$::env(ECO_REROUTE_ALL)} {
  foreach net [$block getNets] {
    if {([$net getSigType] eq "SIGNAL" || [$net getSigType] eq "CLOCK") && [$net getWire] ne "NULL"} {
      lappend reroute [$net getName]
    }
  }
}
set touched 0
foreach name [lsort -unique $reroute] {
  set net [$block findNet $name]
  if {$net eq "NULL"} {
    error "eco: net $name of the edits is not in the block"
  }
  if {[$net getSigType] ne "SIGNAL" && [$net getSigType] ne "CLOCK"} {
    continue
  }
  if {[$net getWire] ne "NULL"} {
    odb::dbWire_destroy [$net getWire]
  }
  incr touched
}
puts "eco: $touched nets rerouted"
global_route -end_incremental
detailed_route -output_drc $::env(REPORT_DIR)/5_2_eco_drc.rpt -droute_end_iter $::env(ROUTE_END_ITER) -verbose 1
check_antennas
# the database is written before extraction, which drops the router's patches (the finish stage does the same)
write_db $::env(OUT)

extract_parasitics -ext_model_file $::env(PLATFORM_DIR)/rcx_patterns.rules
write_spef $spef
foreach corner $::env(CORNERS) {
  read_spef -corner $corner $spef
}
report_state after
report_design_area
