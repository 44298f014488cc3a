# Root constraints, functional mode

# Clock
create_clock -name clk -period 1000 [get_ports clk]
set_clock_uncertainty -setup 30 [get_clocks clk]
set_clock_uncertainty -hold 8 [get_clocks clk]

# On-chip variation
set_timing_derate -early -cell_delay 0.95
set_timing_derate -late -cell_delay 1.05
set_timing_derate -early -net_delay 0.95
set_timing_derate -late -net_delay 1.05

# The register file has only a typical view, so its own delays carry 10% each way.
set_timing_derate -early -cell_delay 0.90 [get_lib_cells */fakeregfile_128x64]
set_timing_derate -late -cell_delay 1.10 [get_lib_cells */fakeregfile_128x64]

# Hold scan_en low, because shift paths are timed in the shift mode.
set_case_analysis 0 [get_ports scan_en]

# Drivers and loads
set_driving_cell -lib_cell BUFx4_ASAP7_75t_R -pin Y [all_inputs]
set_load 10 [all_outputs]

# Budgets count from the mean clock arrival at the registers. Every output holds its value 30 ps past that
# arrival, because a station of the top may be clocked up to 30 ps after the partition's registers.
source /opt/signoff/sdc.tcl
set outside [at_mean_arrival clk]

# Command link and SYNC completion
set command_inputs [get_ports {cmd_valid cmd_data[*] cmd_done_ready}]
set command_outputs [get_ports {cmd_ready cmd_done_valid cmd_done_id[*]}]
set_input_delay {*}$outside -max 350 $command_inputs
set_input_delay {*}$outside -min 0 $command_inputs
set_output_delay {*}$outside -max 350 $command_outputs
set_output_delay {*}$outside -min -30 $command_outputs

# Tree port
set tree_inputs [get_ports {tree_credit[*] tree_sync_ack[*]}]
set tree_outputs [get_ports {tree_valid tree_slice[*] tree_data[*]}]
set_input_delay {*}$outside -max 350 $tree_inputs
set_input_delay {*}$outside -min 0 $tree_inputs
set_output_delay {*}$outside -max 350 $tree_outputs
set_output_delay {*}$outside -min -30 $tree_outputs

# Registers and reset
set register_inputs [get_ports rst_n]
set register_outputs [get_ports {status_cmd_count[*] status_sync_count[*] status_buffer_level[*]}]
set_input_delay {*}$outside -max 350 $register_inputs
set_input_delay {*}$outside -min 0 $register_inputs
set_output_delay {*}$outside -max 350 $register_outputs
set_output_delay {*}$outside -min -30 $register_outputs

# Scan
set scan_inputs [get_ports {scan_en scan_in[*]}]
set scan_outputs [get_ports {scan_out[*]}]
set_input_delay {*}$outside -max 350 $scan_inputs
set_input_delay {*}$outside -min 0 $scan_inputs
set_output_delay {*}$outside -max 350 $scan_outputs
set_output_delay {*}$outside -min -30 $scan_outputs
