# Top global route summary

source $::env(TOP_DIR)/summary.tcl

set report $::env(REPORTS_DIR)/5_grt_summary.rpt
tee -file $report -quiet report_top_summary
report_checks -path_delay max -group_path_count 5 -fields {slew cap fanout} -digits 1 >> $report
report_checks -path_delay min -group_path_count 5 -fields {slew cap fanout} -digits 1 >> $report
