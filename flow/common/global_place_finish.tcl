# After global placement: the level's scan stitching, then any spare clusters

source $::env(SCAN_STITCH_TCL)
if {$::env(SPARE_CELLS)} {
  if {[catch {source $::env(COMMON_DIR)/spares.tcl} message]} {
    puts $::errorInfo
    error $message
  }
} else {
  puts "Spare clusters: none, SPARE_CELLS is 0"
}
