# Top constraints, functional mode

# Clocks
create_clock -name clk -period 1000 [get_ports clk]
create_clock -name hclk -period 1000 [get_ports hclk]
create_clock -name ref_clk -period 10000 [get_ports ref_clk]
set_clock_uncertainty -setup 30 [all_clocks]
set_clock_uncertainty -hold 8 [all_clocks]

# On-chip variation
set_timing_derate -early -cell_delay 0.95
set_timing_derate -late -cell_delay 1.05
set_timing_derate -early -net_delay 0.95
set_timing_derate -late -net_delay 1.05

# The memories have only a typical view and the sensor's view is written from its datasheet figures,
# so their own delays carry 10% each way.
set typical_views [get_lib_cells {*/fakeram_256x64 */fakeregfile_128x64 */thermal_droop_sensor}]
set_timing_derate -early -cell_delay 0.90 $typical_views
set_timing_derate -late -cell_delay 1.10 $typical_views

# Hold scan_en and test_mode low: shift paths are timed in the shift mode, and here the reset pins reach the logic only through their synchronizers.
set_case_analysis 0 [get_ports scan_en]
set_case_analysis 0 [get_ports test_mode]

# Drivers and loads
set_driving_cell -lib_cell BUFx4_ASAP7_75t_R -pin Y [all_inputs]
set_load 10 [all_outputs]

# Budgets count from the mean clock arrival at the registers
source /opt/signoff/sdc.tcl
set clk_outside [at_mean_arrival clk]
set hclk_outside [at_mean_arrival hclk]
set ref_outside [at_mean_arrival ref_clk]

# Command link and SYNC completion
set command_inputs [get_ports {cmd_valid cmd_data[*] cmd_done_ready}]
set command_outputs [get_ports {cmd_ready cmd_done_valid cmd_done_id[*]}]
set_input_delay {*}$clk_outside -max 550 $command_inputs
set_input_delay {*}$clk_outside -min 0 $command_inputs
set_output_delay {*}$clk_outside -max 550 $command_outputs
set_output_delay {*}$clk_outside -min 0 $command_outputs

# Fill port
set fill_inputs [get_ports {fill_valid fill_slice[*] fill_data[*]}]
set fill_outputs [get_ports fill_ready]
set_input_delay {*}$clk_outside -max 450 $fill_inputs
set_input_delay {*}$clk_outside -min 0 $fill_inputs
set_output_delay {*}$clk_outside -max 450 $fill_outputs
set_output_delay {*}$clk_outside -min 0 $fill_outputs

# Lookup ports
set lookup_inputs [get_ports {lookup*_req_valid lookup*_req_data[*] lookup*_resp_ready}]
set lookup_outputs [get_ports {lookup*_req_ready lookup*_resp_valid lookup*_resp_data[*]}]
set_input_delay {*}$clk_outside -max 400 $lookup_inputs
set_input_delay {*}$clk_outside -min 0 $lookup_inputs
set_output_delay {*}$clk_outside -max 400 $lookup_outputs
set_output_delay {*}$clk_outside -min 0 $lookup_outputs

# AHB-Lite, with hresetn as one of its inputs
set ahb_inputs [get_ports {hresetn hsel haddr[*] htrans[*] hwrite hsize[*] hburst[*] hprot[*] hwdata[*] hready}]
set ahb_outputs [get_ports {hreadyout hresp hrdata[*]}]
set_input_delay {*}$hclk_outside -max 350 $ahb_inputs
set_input_delay {*}$hclk_outside -min 0 $ahb_inputs
set_output_delay {*}$hclk_outside -max 350 $ahb_outputs
set_output_delay {*}$hclk_outside -min 0 $ahb_outputs

# Scan chain ends, each on its chain's clock: the partitions' chains and the top's clk chain, then hclk and ref_clk
set clk_scan_inputs [get_ports {scan_in[0] scan_in[1] scan_in[2] scan_in[3] scan_in[4] scan_in[5] scan_in[6] scan_in[7] scan_in[8] scan_in[9] scan_in[10]}]
set clk_scan_outputs [get_ports {scan_out[0] scan_out[1] scan_out[2] scan_out[3] scan_out[4] scan_out[5] scan_out[6] scan_out[7] scan_out[8] scan_out[9] scan_out[10]}]
set_input_delay {*}$clk_outside -max 350 $clk_scan_inputs
set_input_delay {*}$clk_outside -min 0 $clk_scan_inputs
set_output_delay {*}$clk_outside -max 350 $clk_scan_outputs
set_output_delay {*}$clk_outside -min 0 $clk_scan_outputs
set_input_delay {*}$hclk_outside -max 350 [get_ports {scan_in[11]}]
set_input_delay {*}$hclk_outside -min 0 [get_ports {scan_in[11]}]
set_output_delay {*}$hclk_outside -max 350 [get_ports {scan_out[11]}]
set_output_delay {*}$hclk_outside -min 0 [get_ports {scan_out[11]}]
set_input_delay {*}$ref_outside -max 3500 [get_ports {scan_in[12]}]
set_input_delay {*}$ref_outside -min 0 [get_ports {scan_in[12]}]
set_output_delay {*}$ref_outside -max 3500 [get_ports {scan_out[12]}]
set_output_delay {*}$ref_outside -min 0 [get_ports {scan_out[12]}]

# The slices tie lookup_resp_data[63:60] low, as the interface reserves them, and their timing model has no
# arc for a constant. Give the timer the constant, so that these outputs are not taken as unconstrained.
set_case_analysis 0 [get_pins {u_slice*/lookup_resp_data[60] u_slice*/lookup_resp_data[61] u_slice*/lookup_resp_data[62] u_slice*/lookup_resp_data[63]}]

# rst_n and ref_rst_n are asynchronous and reach only the first stage of their reset synchronizers here,
# so each is bounded to one clk period and has no hold check.
set_max_delay 1000 -ignore_clock_latency -from [get_ports rst_n] -to [get_pins u_clk_reset_sync/u_sync/stage1*/D]
set_false_path -hold -from [get_ports rst_n] -to [get_pins u_clk_reset_sync/u_sync/stage1*/D]
set_max_delay 1000 -ignore_clock_latency -from [get_ports ref_rst_n] -to [get_pins u_ref_reset_sync/u_sync/stage1*/D]
set_false_path -hold -from [get_ports ref_rst_n] -to [get_pins u_ref_reset_sync/u_sync/stage1*/D]

# hresetn level into ref_clk, which keeps the sensor codes stale through a long hclk reset. In shift, hresetn
# comes 3 ns into the cycle like every input and is timed into this synchronizer as a path between the shift
# clocks, so the bound stands in this mode alone.
set_max_delay 1000 -ignore_clock_latency -from [get_ports hresetn] -to [get_pins u_readout/u_hresetn_sync/stage1*/D]
set_false_path -hold -from [get_ports hresetn] -to [get_pins u_readout/u_hresetn_sync/stage1*/D]
