read_db $::env(IN)
source [file dirname [info script]]/load_timing.tcl
set design $::env(DESIGN)
set corner $::env(CORNER)

# after the clock tree (CLOCK_TREE = 1) the views carry the built tree's latency: the port budgets follow it
set clock_tree [expr {[info exists ::env(CLOCK_TREE)] && $::env(CLOCK_TREE)}]
if {$clock_tree} {
  set ::clock_tree_built 1
}

# write_timing_model adds the clock port's driving cell to every arc, so the views come from the SDC without it
foreach sdc $::env(SDC_FILES) {
  set handle [open $sdc]
  set text [read $handle]
  close $handle
  set stripped [file join $::env(OUT_DIR) abstract_[file tail $sdc]]
  set handle [open $stripped w]
  foreach line [split $text "\n"] {
    if {![regexp {^\s*set_driving_cell\s} $line]} {
      puts $handle $line
    }
  }
  close $handle
  read_sdc $stripped
}
if {$clock_tree} {
  set_propagated_clock [all_clocks]
}
source $::env(PLATFORM_DIR)/setRC.tcl
set_wire_rc -clock -layer M5
set_routing_layers -signal $::env(SIGNAL_LAYERS) -clock $::env(CLOCK_LAYERS)
estimate_parasitics -placement

set view [file join $::env(OUT_DIR) ${design}_$corner.lib]
write_timing_model -library_name ${design}_$corner -cell_name $design $view
if {$clock_tree} {
  source [file dirname [info script]]/constant_outputs.tcl
  mark_constant_outputs $view
}

# mark the view as an estimate
set handle [open $view]
set text [read $handle]
close $handle
set handle [open $view w]
set stage [expr {$clock_tree ? "after its clock tree and repair" : "at placement"}]
puts $handle "/* estimate: $design $stage, placement parasitics, SRAM arcs from typical-only views */"
puts -nonewline $handle $text
close $handle
if {$corner eq "SS"} {
  write_abstract_lef -bloat_occupied_layers [file join $::env(OUT_DIR) $design.lef]
}
