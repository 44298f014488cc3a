# Partition constraints of one mode, as the layout resolves them

set design $::env(DESIGN_NAME)
set mode $::env(VIEW_MODE)
set out $::env(VIEW_DIR)
file mkdir $out

# Read the typical corner with its parasitics, as the top's constraints are written
foreach library [concat $::env(TC_NLDM_LIB_FILES) $::env(ADDITIONAL_LIBS)] {
  read_liberty $library
}
puts "Reading $::env(VIEW_ODB) with $::env(VIEW_SPEF)"
read_db $::env(VIEW_ODB)
read_spef $::env(VIEW_SPEF)
set ::clock_tree_built 1
read_sdc constraints/${design}_$mode.sdc

write_sdc -no_timestamp $out/${design}_$mode.sdc
puts "Wrote $out/${design}_$mode.sdc"
