# Top constraints of one mode, as the layout resolves them

set design $::env(DESIGN_NAME)
set mode $::env(VIEW_MODE)
set out $::env(VIEW_DIR)

# Read the typical corner with its parasitics, so that the budgets' reference pins are the registers nearest the mean
foreach library [concat $::env(TC_NLDM_LIB_FILES) $::env(ADDITIONAL_LIBS)] {
  read_liberty $library
}
puts "Reading $::env(VIEW_ODB)"
read_db $::env(VIEW_ODB)
read_spef $out/${design}_tt.spef
set ::clock_tree_built 1
foreach sdc [list constraints/${design}_$mode.sdc constraints/${design}_crossings.sdc] {
  read_sdc $sdc
}

write_sdc -no_timestamp $out/${design}_$mode.sdc
puts "Wrote $out/${design}_$mode.sdc"
