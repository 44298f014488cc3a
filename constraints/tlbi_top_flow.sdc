# Top constraints for the flow

# Free scan_en and test_mode again, so that placement and hold repair also see the shift and reset bypass paths, at the functional clocks.
source constraints/tlbi_top_func.sdc
source constraints/tlbi_top_crossings.sdc
unset_case_analysis [get_ports scan_en]
unset_case_analysis [get_ports test_mode]

# In shift, test_mode takes rst_n and ref_rst_n past their synchronizers and times them as inputs of their
# clocks, from 0 ps. Give them that minimum here too, and take back the functional mode's hold exception on
# their synchronizers, so that hold repair also covers those paths.
unset_path_exceptions -hold -from [get_ports rst_n] -to [get_pins u_clk_reset_sync/u_sync/stage1*/D]
unset_path_exceptions -hold -from [get_ports ref_rst_n] -to [get_pins u_ref_reset_sync/u_sync/stage1*/D]
set_input_delay {*}$clk_outside -min 0 [get_ports rst_n]
set_input_delay {*}$ref_outside -min 0 [get_ports ref_rst_n]

# Repair hold on the clk data inputs to 20 ps past their budget. Flat timing counts these budgets from the
# mean of every register of the subsystem, partitions' included, which lies earlier at FF than the mean that
# the top sees through the partitions' views, and the top's run of record missed hold there by 6.6 ps.
set clk_data_inputs [concat $command_inputs $fill_inputs $lookup_inputs $clk_scan_inputs]
set_input_delay {*}$clk_outside -min -20 $clk_data_inputs

# Repair hold on the paths from the root's outputs as flat timing reads them. The root's timing view gives each
# clock-to-output arc its latest path alone, which the top also reads for hold, and run 034 missed flat hold
# at FF by 4.3 ps on the tree bus into the station of slice 1 while the top's own timing read more than
# +6.2 ps there. make root-views writes each output's latest arrival less its earliest at FF
# (flow/tlbi_root/output_spread.tcl). Each path through a root output must here have that spread and 5 ps
# more as hold slack: on the root as built (whose figures repeat from run 033 on) the spread of tree_data[46]
# is 5.9 ps, which leaves at least 4.6 ps of run 034's 10.5 ps between the two readings to the root's clock
# pin and its own paths as flat timing times them. A minimum delay through the pin raises the hold
# requirement of those paths alone, with the clocks' latency and uncertainty kept; a hold uncertainty on the
# registers that the outputs reach (commit a453213) also raised every other path into them, and hold repair
# at the tree put in 2,112 buffers. Every root output takes it but cmd_ready and the scan outputs: on cmd_ready,
# which enables every register of the command station, it put in hold buffers, and sign-off read 0.69 ns of
# slew there and -28.3 ps of setup into the done station (run 036). Run 041 missed flat hold at FF by 2.1 ps on
# cmd_done_id and by 1.2 ps on status_cmd_count while only the tree bus took it, because the top's registers
# stand up to 82 ps after the root's mean clock arrival. The flow alone reads this; sign-off times the
# functional constraints. Built from abstracts (CI), the top has no such table and leaves this out.
if {[info exists ::env(ROOT_OUTPUT_SPREAD)] && $::env(ROOT_OUTPUT_SPREAD) ne ""} {
  source $::env(ROOT_OUTPUT_SPREAD)
  set count 0
  foreach {port spread} $root_output_spread_ps {
    if {$port eq "cmd_ready" || [string match scan_out* $port]} {
      continue
    }
    set root_pin [get_pins -quiet u_root/$port]
    if {![llength $root_pin]} {
      error "u_root has no pin $port"
    }
    set_min_delay [expr {$spread + 5.0}] -through $root_pin
    incr count
  }
  if {!$count} {
    error "No output of the root in $::env(ROOT_OUTPUT_SPREAD)"
  }
  puts "Hold raised by the root's output spread on the paths through $count root outputs"
}
