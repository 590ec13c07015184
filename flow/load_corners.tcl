source $::env(KIT_TCL)
define_corners {*}$::env(CORNERS)
foreach corner $::env(CORNERS) {
  foreach lib $kit_libs($corner) {
    read_liberty -corner $corner $lib
  }
  foreach lib $::env(MACRO_LIBS) {
    read_liberty -corner $corner $lib
  }
}
