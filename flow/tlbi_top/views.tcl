# Top views: abstract, netlist and parasitics

set design $::env(DESIGN_NAME)
set out $::env(VIEW_DIR)
file mkdir $out

source $::env(SCRIPTS_DIR)/util.tcl
foreach library [concat $::env(TC_NLDM_LIB_FILES) $::env(ADDITIONAL_LIBS)] {
  read_liberty $library
}
puts "Reading $::env(VIEW_ODB)"
read_db $::env(VIEW_ODB)

# Write the abstract and the netlist without fill, taps and other cells that have no function
write_abstract_lef -bloat_occupied_layers $out/$design.lef
puts "Wrote $out/$design.lef"
write_verilog -remove_cells [find_physical_only_masters] $out/$design.v
puts "Wrote $out/$design.v"

# Extract once and write a SPEF for each corner.
# The kit has one set of extraction rules, so the files are the same.
define_process_corner -ext_model_index 0 X
extract_parasitics -ext_model_file $::env(RCX_RULES)
foreach corner $::env(VIEW_CORNERS) {
  write_spef $out/${design}_$corner.spef
  puts "Wrote $out/${design}_$corner.spef"
}
