# Top clock tree finish

source $::env(TOP_DIR)/summary.tcl

# Order the scan chains by clock leaf
source $::env(TOP_DIR)/scan_reorder.tcl
estimate_parasitics -placement

# Time the tree as built
set ::clock_tree_built 1
log_cmd read_sdc $::env(TOP_SDC)

# Even out the leaves of the register tree, then clock the partitions by branches of their own,
# balanced against the registers
source $::env(TOP_DIR)/clock_balance.tcl
source $::env(TOP_DIR)/clock_leaves.tcl
source $::env(TOP_DIR)/clock_branches.tcl

# Read the constraints again, so that the port budgets count from the registers' mean arrival as balanced
estimate_parasitics -placement
log_cmd read_sdc $::env(TOP_SDC)
report_clock_summary
report_partition_clocks

# Pad the sensor's configuration inputs, then repair setup at SS and hold at SS and FF, and legalize
source $::env(TOP_DIR)/sensor_hold.tcl
repair_timing_helper
detailed_placement
check_placement -verbose
global_connect

# Write the summary and the worst paths
estimate_parasitics -placement
set report $::env(REPORTS_DIR)/4_cts_summary.rpt
tee -file $report -quiet report_top_summary
report_checks -path_delay max -group_path_count 5 -fields {slew cap fanout} -digits 1 >> $report
report_checks -path_delay min -group_path_count 5 -fields {slew cap fanout} -digits 1 >> $report
