# Top timing model at one corner

set design $::env(DESIGN_NAME)
set corner $::env(VIEW_CORNER)
set out $::env(VIEW_DIR)

# Load this corner's cells, partitions and sensor alone, because with several corners loaded every model
# gets the slow delays
set cells [dict get {ss WC_NLDM_LIB_FILES tt TC_NLDM_LIB_FILES ff BC_NLDM_LIB_FILES} $corner]
set libraries [concat $::env($cells) \
  $::env(SLICE_VIEW_DIR)/tlbi_slice_$corner.lib $::env(ROOT_VIEW_DIR)/tlbi_root_$corner.lib \
  $::env(SENSOR_DIR)/thermal_droop_sensor_$corner.lib \
  $::env(PLATFORM_DIR)/lib/NLDM/fakeram_256x64.lib $::env(PLATFORM_DIR)/lib/NLDM/fakeregfile_128x64.lib]
foreach library $libraries {
  read_liberty $library
}

puts "Reading $::env(VIEW_ODB) with $out/${design}_$corner.spef"
read_db $::env(VIEW_ODB)
read_spef $out/${design}_$corner.spef
set ::clock_tree_built 1
read_sdc $out/${design}_model.sdc
set_propagated_clock [all_clocks]

# Leave the source latency out of the arcs, which the chip's tree supplies
set_clock_latency -source 0 [all_clocks]

write_timing_model -library_name ${design}_$corner $out/${design}_$corner.lib
puts "Wrote $out/${design}_$corner.lib"
