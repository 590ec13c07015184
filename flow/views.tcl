read_db $::env(IN)
source [file dirname [info script]]/load_timing.tcl
set design $::env(DESIGN)
set corner $::env(CORNER)

# write_timing_model adds the clock port's driving cell to every arc, so the views come from the SDC without it
set ::clock_tree_built 1
foreach sdc $::env(SDC_FILES) {
  set handle [open $sdc]
  set text [read $handle]
  close $handle
  set stripped [file join $::env(OUT_DIR) views_[file tail $sdc]]
  set handle [open $stripped w]
  foreach line [split $text "\n"] {
    if {![regexp {^\s*set_driving_cell\s} $line]} {
      puts $handle $line
    }
  }
  close $handle
  read_sdc $stripped
}
set_propagated_clock [all_clocks]
read_spef $::env(SPEF)

set view [file join $::env(OUT_DIR) ${design}_$corner.lib]
write_timing_model -library_name ${design}_$corner -cell_name $design $view
source [file dirname [info script]]/constant_outputs.tcl
mark_constant_outputs $view

# the SRAM arcs inside come from typical-only views
set handle [open $view]
set text [read $handle]
close $handle
set handle [open $view w]
puts $handle "/* $design routed, extracted parasitics, corner $corner; SRAM arcs from typical-only views, so paths through them are estimates */"
puts -nonewline $handle $text
close $handle
if {$corner eq "SS"} {
  write_abstract_lef -bloat_occupied_layers [file join $::env(OUT_DIR) $design.lef]
}
