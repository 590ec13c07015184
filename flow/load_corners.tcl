source $::env(KIT_TCL)
define_corners {*}$::env(CORNERS)
foreach corner $::env(CORNERS) {
  foreach lib $kit_libs($corner) {
    read_liberty -corner $corner $lib
  }
  # a partition's view is written for each corner as NAME_SS.lib, _TT.lib and _FF.lib
  foreach lib $::env(MACRO_LIBS) {
    read_liberty -corner $corner [regsub {_SS\.lib$} $lib _$corner.lib]
  }
}
