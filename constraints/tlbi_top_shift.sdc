# Top constraints, scan shift mode

# Clocks, all at the shift rate
create_clock -name clk -period 10000 [get_ports clk]
create_clock -name hclk -period 10000 [get_ports hclk]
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

# Hold scan_en and test_mode high, so that every scan flop takes SI and the reset pins bypass their synchronizers.
set_case_analysis 1 [get_ports scan_en]
set_case_analysis 1 [get_ports test_mode]

# Drivers and loads
set_driving_cell -lib_cell BUFx4_ASAP7_75t_R -pin Y [all_inputs]
set_load 10 [all_outputs]

# Budgets count from the mean clock arrival at the registers
source /opt/signoff/sdc.tcl
set clk_outside [at_mean_arrival clk]
set hclk_outside [at_mean_arrival hclk]
set ref_outside [at_mean_arrival ref_clk]

# hclk ports: AHB-Lite and the hclk chain
set hclk_inputs [get_ports {hresetn hsel haddr[*] htrans[*] hwrite hsize[*] hburst[*] hprot[*] hwdata[*] hready scan_in[11]}]
set hclk_outputs [get_ports {hreadyout hresp hrdata[*] scan_out[11]}]
set_input_delay {*}$hclk_outside -max 3000 $hclk_inputs
set_input_delay {*}$hclk_outside -min 0 $hclk_inputs
set_output_delay {*}$hclk_outside -max 3000 $hclk_outputs
set_output_delay {*}$hclk_outside -min 0 $hclk_outputs

# ref_clk ports: its reset and the ref_clk chain
set ref_inputs [get_ports {ref_rst_n scan_in[12]}]
set ref_outputs [get_ports {scan_out[12]}]
set_input_delay {*}$ref_outside -max 3000 $ref_inputs
set_input_delay {*}$ref_outside -min 0 $ref_inputs
set_output_delay {*}$ref_outside -max 3000 $ref_outputs
set_output_delay {*}$ref_outside -min 0 $ref_outputs

# clk ports: every other port, the partitions' chains and the top's clk chain among them
set clk_inputs [get_ports {cmd_valid cmd_data[*] cmd_done_ready fill_valid fill_slice[*] fill_data[*]
  lookup*_req_valid lookup*_req_data[*] lookup*_resp_ready rst_n scan_en test_mode
  scan_in[0] scan_in[1] scan_in[2] scan_in[3] scan_in[4] scan_in[5] scan_in[6] scan_in[7] scan_in[8] scan_in[9] scan_in[10]}]
set clk_outputs [get_ports {cmd_ready cmd_done_valid cmd_done_id[*] fill_ready lookup*_req_ready lookup*_resp_valid lookup*_resp_data[*]
  scan_out[0] scan_out[1] scan_out[2] scan_out[3] scan_out[4] scan_out[5] scan_out[6] scan_out[7] scan_out[8] scan_out[9] scan_out[10]}]
set_input_delay {*}$clk_outside -max 3000 $clk_inputs
set_input_delay {*}$clk_outside -min 0 $clk_inputs
set_output_delay {*}$clk_outside -max 3000 $clk_outputs
set_output_delay {*}$clk_outside -min 0 $clk_outputs

# The slices tie lookup_resp_data[63:60] low, as the interface reserves them, and their timing model has no
# arc for a constant. Give the timer the constant, so that these outputs are not taken as unconstrained.
set_case_analysis 0 [get_pins {u_slice*/lookup_resp_data[60] u_slice*/lookup_resp_data[61] u_slice*/lookup_resp_data[62] u_slice*/lookup_resp_data[63]}]
