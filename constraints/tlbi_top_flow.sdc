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
set clk_data_inputs [concat $command_inputs $fill_inputs $lookup_inputs]
set_input_delay {*}$clk_outside -min -20 $clk_data_inputs
