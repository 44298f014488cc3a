# Slice constraints, functional mode

# Clock
create_clock -name clk -period 1000 [get_ports clk]
set_clock_uncertainty -setup 30 [get_clocks clk]
set_clock_uncertainty -hold 8 [get_clocks clk]

# On-chip variation
set_timing_derate -early -cell_delay 0.95
set_timing_derate -late -cell_delay 1.05
set_timing_derate -early -net_delay 0.95
set_timing_derate -late -net_delay 1.05

# The SRAM has only a typical view, so its own delays carry 10% each way.
set_timing_derate -early -cell_delay 0.90 [get_lib_cells */fakeram_256x64]
set_timing_derate -late -cell_delay 1.10 [get_lib_cells */fakeram_256x64]

# Hold scan_en low, because shift paths are timed in the shift mode.
set_case_analysis 0 [get_ports scan_en]

# Drivers and loads
set_driving_cell -lib_cell BUFx4_ASAP7_75t_R -pin Y [all_inputs]
set_load 10 [all_outputs]

# Budgets count from the mean clock arrival at the registers. Every output holds its value 30 ps past that
# arrival, because a station of the top may be clocked up to 30 ps after the partition's registers.
source /opt/signoff/sdc.tcl
set outside [at_mean_arrival clk]

# Lookup port
set lookup_inputs [get_ports {lookup_req_valid lookup_req_data[*] lookup_resp_ready}]
set lookup_outputs [get_ports {lookup_req_ready lookup_resp_valid lookup_resp_data[*]}]
set_input_delay {*}$outside -max 450 $lookup_inputs
set_input_delay {*}$outside -min 0 $lookup_inputs
set_output_delay {*}$outside -max 450 $lookup_outputs
set_output_delay {*}$outside -min -30 $lookup_outputs

# Fill port
set fill_inputs [get_ports {fill_valid fill_data[*]}]
set fill_outputs [get_ports fill_ready]
set_input_delay {*}$outside -max 350 $fill_inputs
set_input_delay {*}$outside -min 0 $fill_inputs
set_output_delay {*}$outside -max 350 $fill_outputs
set_output_delay {*}$outside -min -30 $fill_outputs

# Tree port
set tree_inputs [get_ports {tree_valid tree_data[*]}]
set tree_outputs [get_ports {tree_credit tree_sync_ack}]
set_input_delay {*}$outside -max 350 $tree_inputs
set_input_delay {*}$outside -min 0 $tree_inputs
set_output_delay {*}$outside -max 350 $tree_outputs
set_output_delay {*}$outside -min -30 $tree_outputs

# Registers and reset
set register_inputs [get_ports {rst_n config_discard_limit[*] config_hold_timeout[*]}]
set register_outputs [get_ports {status_fill_count[*] status_discard_count[*] status_busy status_hold}]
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
