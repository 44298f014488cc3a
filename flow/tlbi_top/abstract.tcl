# Partition views for the top, one corner a session

set design $::env(DESIGN_NAME)
set corner $::env(ABSTRACT_CORNER)
set out $::env(ABSTRACT_DIR)

# Load this corner's libraries alone, because with several loaded every view gets the slow clock-to-output
set corner_libraries [dict get {ss WC_NLDM_LIB_FILES tt TC_NLDM_LIB_FILES ff BC_NLDM_LIB_FILES} $corner]
foreach library [concat $::env($corner_libraries) $::env(ADDITIONAL_LIBS)] {
  read_liberty $library
}

# Partition with its budgets, less the input drivers that write_timing_model would count into every arc.
# A database from the clock tree on is timed with the tree, so that the clock pin's arcs carry its insertion delay.
puts "Reading $::env(ABSTRACT_ODB)"
read_db $::env(ABSTRACT_ODB)
set tree_built [regexp {/[45]_[^/]*\.odb$} $::env(ABSTRACT_ODB)]
if {$tree_built} {
  set ::clock_tree_built 1
}
read_sdc $::env(ABSTRACT_SDC)
source $::env(SET_RC_TCL)
if {$tree_built} {
  set_wire_rc -clock -layer M5
  set_propagated_clock [all_clocks]
}
estimate_parasitics -placement

# Leave the source latency out of the arcs
set_clock_latency -source 0 [all_clocks]

# Write the timing model, and the LEF once
write_timing_model -library_name ${design}_$corner $out/${design}_$corner.lib
puts "Wrote $out/${design}_$corner.lib"
if {$corner eq "ss"} {
  write_abstract_lef -bloat_occupied_layers $out/$design.lef
  puts "Wrote $out/$design.lef"
}
