read_db $::env(IN)
source [file dirname [info script]]/load_timing.tcl
foreach sdc $::env(SDC_FILES) {
  read_sdc $sdc
}

# wire models
source $::env(PLATFORM_DIR)/setRC.tcl
set_wire_rc -clock -layer M5
set_routing_layers -signal $::env(SIGNAL_LAYERS) -clock $::env(CLOCK_LAYERS)
set_dont_use {*/DFFHQx4* */DFFLQ* */ICGx*DC*}
# a fanout limit of the flow's own makes repair build scan_en a tree; without it the net became a 21-buffer chain
set_max_fanout 24 [current_design]

repair_tie_fanout TIELOx1_ASAP7_75t_L/L
repair_tie_fanout TIEHIx1_ASAP7_75t_L/H

# port buffers
# an input that reaches a gate other than a register, or an output that a gate drives, gets a buffer of its own at
# the port, so that the partition's port timing does not depend on the logic behind it. synthesis leaves
# hdr_ready, rst_n and upd_valid on gates (runs/lisp_pipe_signoff.rst).
set block [ord::get_db_block]
set port_buffer_master [[ord::get_db] findMaster BUFx2_ASAP7_75t_R]
proc is_register {master} {
  return [expr {[string match SDF* $master] || [string match DFF* $master] || [string match ASYNC_DFF* $master]}]
}
set port_buffers 0
foreach bterm [$block getBTerms] {
  set net [$bterm getNet]
  if {$net eq "NULL" || [$bterm getSigType] ne "SIGNAL"} {
    continue
  }
  set name [$bterm getName]
  set tag [regsub -all {[^A-Za-z0-9_]} $name _]
  if {[$bterm getIoType] eq "INPUT"} {
    if {[llength [get_clocks -quiet [list $name]]] > 0} {
      continue
    }
    set gated 0
    foreach iterm [$net getITerms] {
      set master [[[$iterm getInst] getMaster] getName]
      if {![is_register $master] && ![[[$iterm getInst] getMaster] isBlock]} {
        set gated 1
      }
    }
    if {!$gated} {
      continue
    }
    set buffer [odb::dbInst_create $block $port_buffer_master port_buffer_$tag]
    set inner [odb::dbNet_create $block port_net_$tag]
    foreach iterm [$net getITerms] {
      $iterm disconnect
      $iterm connect $inner
    }
    [$buffer findITerm A] connect $net
    [$buffer findITerm Y] connect $inner
  } elseif {[$bterm getIoType] eq "OUTPUT"} {
    set driver ""
    foreach iterm [$net getITerms] {
      if {[$iterm isOutputSignal]} {
        set driver [$iterm getInst]
      }
    }
    if {$driver eq "" || [is_register [[$driver getMaster] getName]] || [string match TIE* [[$driver getMaster] getName]]} {
      continue
    }
    set buffer [odb::dbInst_create $block $port_buffer_master port_buffer_$tag]
    set inner [odb::dbNet_create $block port_net_$tag]
    foreach iterm [$net getITerms] {
      $iterm disconnect
      $iterm connect $inner
    }
    [$buffer findITerm A] connect $inner
    [$buffer findITerm Y] connect $net
  } else {
    continue
  }
  # the buffer starts at its port
  set box [[lindex [$bterm getBPins] 0] getBBox]
  $buffer setLocation [$box xMin] [$box yMin]
  incr port_buffers
}
global_connect
puts "port buffers: $port_buffers"

global_placement -density $::env(PLACE_DENSITY) -timing_driven -routability_driven -pad_left 1 -pad_right 1

# scan-in ties
# open SI pins are tied low by one tie cell for each 20 um square of placed flops, until the chains are stitched
set block [ord::get_db_block]
set tie_master [[ord::get_db] findMaster TIELOx1_ASAP7_75t_L]
set bin [ord::microns_to_dbu 20]
foreach inst [$block getInsts] {
  set scan_in [$inst findITerm SI]
  if {$scan_in eq "NULL" || [$scan_in getNet] ne "NULL"} {
    continue
  }
  lassign [$inst getLocation] x y
  set key "[expr {$x / $bin}]_[expr {$y / $bin}]"
  lappend scan_ties($key) $scan_in
  set scan_tie_location($key) [list $x $y]
}
foreach key [lsort [array names scan_ties]] {
  set tie [odb::dbInst_create $block $tie_master scan_tie_$key]
  set net [odb::dbNet_create $block scan_tie_$key]
  [$tie findITerm L] connect $net
  foreach scan_in $scan_ties($key) {
    $scan_in connect $net
  }
  $tie setLocation {*}$scan_tie_location($key)
  $tie setPlacementStatus PLACED
}
global_connect
puts "scan-in ties: [array size scan_ties]"

estimate_parasitics -placement
report_worst_slack -max
report_tns
write_db $::env(OUT)
