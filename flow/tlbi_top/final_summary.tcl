# Top final summary

source $::env(TOP_DIR)/summary.tcl
source $::env(TOP_DIR)/mesh_bands.tcl

# Annotate each corner on its own, since one read_spef left fast-corner hold a few ps off
foreach corner $::env(CORNERS) {
  read_spef -corner $corner $::env(RESULTS_DIR)/6_final.spef
}

set report $::env(REPORTS_DIR)/6_final_summary.rpt
tee -file $report -quiet report_top_summary

# Hold the signal wiring to the M7 bands kept for the chip mesh, the first 10 um of every 30 um
lassign [mesh_band_wiring $::env(RESULTS_DIR)/6_final.def 30.0 10.0] pieces length
set line [format "M7 mesh bands: %d signal pieces, %.1f um of wire" $pieces $length]
puts $line
set stream [open $report a]
puts $stream $line
close $stream
if {$pieces} {
  utl::error FLW 9821 "Signal wiring lies in the M7 bands kept for the chip mesh"
}

report_checks -path_delay max -group_path_count 5 -fields {slew cap fanout} -digits 1 >> $report
report_checks -path_delay min -group_path_count 5 -fields {slew cap fanout} -digits 1 >> $report
