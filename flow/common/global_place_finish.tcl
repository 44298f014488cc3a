# After global placement: the level's scan stitching, then the spare clusters

source $::env(SCAN_STITCH_TCL)
if {[catch {source $::env(COMMON_DIR)/spares.tcl} message]} {
  puts $::errorInfo
  error $message
}
