read_db $::env(IN)
source [file dirname [info script]]/load_timing.tcl
foreach sdc $::env(SDC_FILES) {
  read_sdc $sdc
}
source [file dirname [info script]]/top_fences.tcl

# wire models
source $::env(PLATFORM_DIR)/setRC.tcl
set_wire_rc -clock -layer M5
set_routing_layers -signal $::env(SIGNAL_LAYERS) -clock $::env(CLOCK_LAYERS)
set_dont_use {*/DFFHQx4* */DFFLQ* */ICGx*DC*}
# a fanout limit of the flow's own makes repair build scan_en a tree; without it the net became a 21-buffer chain
set_max_fanout 24 [current_design]

# port buffers
# buffers of north and south ports join those regions, the rest stay free for the edge strips
set before [llength [[ord::get_db_block] getInsts]]
buffer_ports -buffer_cell BUFx2_ASAP7_75t_R
puts "port buffers: [expr {[llength [[ord::get_db_block] getInsts]] - $before}]"
fence_new_cells

repair_tie_fanout TIELOx1_ASAP7_75t_L/L
repair_tie_fanout TIEHIx1_ASAP7_75t_L/H
fence_ties

# the fences keep every register slice in its own channel, so placement runs on wire length alone: timing-driven
# repair would add buffers that join no fence while placement is still spreading
global_placement -density $::env(PLACE_DENSITY) -pad_left 1 -pad_right 1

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
  set scan_tie_group($key) [$inst getGroup]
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
  if {$scan_tie_group($key) ne "NULL"} {
    $scan_tie_group($key) addInst $tie
  }
}
global_connect
puts "scan-in ties: [array size scan_ties]"

report_fences
estimate_parasitics -placement
report_worst_slack -max
report_tns
write_db $::env(OUT)
