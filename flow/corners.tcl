# Kit views at the slow and the fast corner
# Hold is repaired at the fast corner behind the clock tree, so each view that flow/libraries.tcl names is
# read for both corners, the slow file as named there and its fast twin (the SRAM has one typical view).
define_corners slow fast
rename read_liberty read_liberty_corner
proc read_liberty {path} {
  read_liberty_corner -corner slow $path
  read_liberty_corner -corner fast [string map {_SS_ _FF_} $path]
}
source flow/libraries.tcl
rename read_liberty {}
rename read_liberty_corner read_liberty
