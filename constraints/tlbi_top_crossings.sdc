# Top clock-domain crossings, both modes

# Every crossing below ends on a synchronizer's first stage, or on a held word that is read only after its
# toggle or acknowledgement has passed a synchronizer. Each is bounded to one clk period so that the word
# settles before the qualifier arrives, and none has a hold check because the receiving edge is unrelated.

# FILL_CTRL, hclk to clk: toggle and held word, and the acknowledgement back
set_max_delay 1000 -ignore_clock_latency -from [get_cells u_ahb/u_fill_ctrl/toggle*] -to [get_pins u_crossing_clk/u_fill_ctrl/u_toggle_sync/stage1*/D]
set_false_path -hold -from [get_cells u_ahb/u_fill_ctrl/toggle*] -to [get_pins u_crossing_clk/u_fill_ctrl/u_toggle_sync/stage1*/D]
set_max_delay 1000 -ignore_clock_latency -from [get_cells u_ahb/u_fill_ctrl/data*] -to [get_pins u_crossing_clk/u_fill_ctrl/value*/D]
set_false_path -hold -from [get_cells u_ahb/u_fill_ctrl/data*] -to [get_pins u_crossing_clk/u_fill_ctrl/value*/D]
set_max_delay 1000 -ignore_clock_latency -from [get_cells u_crossing_clk/u_fill_ctrl/ack*] -to [get_pins u_ahb/u_fill_ctrl/u_ack_sync/stage1*/D]
set_false_path -hold -from [get_cells u_crossing_clk/u_fill_ctrl/ack*] -to [get_pins u_ahb/u_fill_ctrl/u_ack_sync/stage1*/D]

# Status snapshot, clk to hclk: request, acknowledgement, held snapshot and the sensor codes' valid flag
set_max_delay 1000 -ignore_clock_latency -from [get_cells u_ahb/u_status/request*] -to [get_pins u_crossing_clk/u_status/u_request_sync/stage1*/D]
set_false_path -hold -from [get_cells u_ahb/u_status/request*] -to [get_pins u_crossing_clk/u_status/u_request_sync/stage1*/D]
set_max_delay 1000 -ignore_clock_latency -from [get_cells u_crossing_clk/u_status/ack*] -to [get_pins u_ahb/u_status/u_ack_sync/stage1*/D]
set_false_path -hold -from [get_cells u_crossing_clk/u_status/ack*] -to [get_pins u_ahb/u_status/u_ack_sync/stage1*/D]
set_max_delay 1000 -ignore_clock_latency -from [get_cells u_crossing_clk/u_status/snapshot*] -to [get_pins {u_ahb/u_status/status*/D u_ahb/u_status/sensor*/D}]
set_false_path -hold -from [get_cells u_crossing_clk/u_status/snapshot*] -to [get_pins {u_ahb/u_status/status*/D u_ahb/u_status/sensor*/D}]
set_max_delay 1000 -ignore_clock_latency -from [get_cells u_crossing_clk/u_codes/value*] -to [get_pins u_ahb/u_status/u_sensor_valid_sync/stage1*/D]
set_false_path -hold -from [get_cells u_crossing_clk/u_codes/value*] -to [get_pins u_ahb/u_status/u_sensor_valid_sync/stage1*/D]

# Sensor codes, ref_clk to clk: toggle and held word, and the acknowledgement back
set_max_delay 1000 -ignore_clock_latency -from [get_cells u_readout/u_codes/toggle*] -to [get_pins u_crossing_clk/u_codes/u_toggle_sync/stage1*/D]
set_false_path -hold -from [get_cells u_readout/u_codes/toggle*] -to [get_pins u_crossing_clk/u_codes/u_toggle_sync/stage1*/D]
set_max_delay 1000 -ignore_clock_latency -from [get_cells u_readout/u_codes/data*] -to [get_pins u_crossing_clk/u_codes/value*/D]
set_false_path -hold -from [get_cells u_readout/u_codes/data*] -to [get_pins u_crossing_clk/u_codes/value*/D]
set_max_delay 1000 -ignore_clock_latency -from [get_cells u_crossing_clk/u_codes/ack*] -to [get_pins u_readout/u_codes/u_ack_sync/stage1*/D]
set_false_path -hold -from [get_cells u_crossing_clk/u_codes/ack*] -to [get_pins u_readout/u_codes/u_ack_sync/stage1*/D]

# SENSOR_CFG, hclk to ref_clk: toggle and held word, and the acknowledgement back
set_max_delay 1000 -ignore_clock_latency -from [get_cells u_ahb/u_sensor_cfg/toggle*] -to [get_pins u_readout/u_sensor_cfg/u_toggle_sync/stage1*/D]
set_false_path -hold -from [get_cells u_ahb/u_sensor_cfg/toggle*] -to [get_pins u_readout/u_sensor_cfg/u_toggle_sync/stage1*/D]
set_max_delay 1000 -ignore_clock_latency -from [get_cells u_ahb/u_sensor_cfg/data*] -to [get_pins u_readout/u_sensor_cfg/value*/D]
set_false_path -hold -from [get_cells u_ahb/u_sensor_cfg/data*] -to [get_pins u_readout/u_sensor_cfg/value*/D]
set_max_delay 1000 -ignore_clock_latency -from [get_cells u_readout/u_sensor_cfg/ack*] -to [get_pins u_ahb/u_sensor_cfg/u_ack_sync/stage1*/D]
set_false_path -hold -from [get_cells u_readout/u_sensor_cfg/ack*] -to [get_pins u_ahb/u_sensor_cfg/u_ack_sync/stage1*/D]

# Reset indications from clk: requests to hclk and ref_clk, and their acknowledgements back
set_max_delay 1000 -ignore_clock_latency -from [get_cells u_crossing_clk/u_reset_to_hclk/request*] -to [get_pins u_ahb/u_clk_reset/u_request_sync/stage1*/D]
set_false_path -hold -from [get_cells u_crossing_clk/u_reset_to_hclk/request*] -to [get_pins u_ahb/u_clk_reset/u_request_sync/stage1*/D]
set_max_delay 1000 -ignore_clock_latency -from [get_cells u_ahb/u_clk_reset/ack*] -to [get_pins u_crossing_clk/u_reset_to_hclk/u_ack_sync/stage1*/D]
set_false_path -hold -from [get_cells u_ahb/u_clk_reset/ack*] -to [get_pins u_crossing_clk/u_reset_to_hclk/u_ack_sync/stage1*/D]
set_max_delay 1000 -ignore_clock_latency -from [get_cells u_crossing_clk/u_reset_to_ref/request*] -to [get_pins u_readout/u_clk_reset/u_request_sync/stage1*/D]
set_false_path -hold -from [get_cells u_crossing_clk/u_reset_to_ref/request*] -to [get_pins u_readout/u_clk_reset/u_request_sync/stage1*/D]
set_max_delay 1000 -ignore_clock_latency -from [get_cells u_readout/u_clk_reset/ack*] -to [get_pins u_crossing_clk/u_reset_to_ref/u_ack_sync/stage1*/D]
set_false_path -hold -from [get_cells u_readout/u_clk_reset/ack*] -to [get_pins u_crossing_clk/u_reset_to_ref/u_ack_sync/stage1*/D]

# Reset indications from hclk: requests to clk and ref_clk, and their acknowledgements back
set_max_delay 1000 -ignore_clock_latency -from [get_cells u_ahb/u_reset_to_clk/request*] -to [get_pins u_crossing_clk/u_hclk_reset/u_request_sync/stage1*/D]
set_false_path -hold -from [get_cells u_ahb/u_reset_to_clk/request*] -to [get_pins u_crossing_clk/u_hclk_reset/u_request_sync/stage1*/D]
set_max_delay 1000 -ignore_clock_latency -from [get_cells u_crossing_clk/u_hclk_reset/ack*] -to [get_pins u_ahb/u_reset_to_clk/u_ack_sync/stage1*/D]
set_false_path -hold -from [get_cells u_crossing_clk/u_hclk_reset/ack*] -to [get_pins u_ahb/u_reset_to_clk/u_ack_sync/stage1*/D]
set_max_delay 1000 -ignore_clock_latency -from [get_cells u_ahb/u_reset_to_ref/request*] -to [get_pins u_readout/u_hclk_reset/u_request_sync/stage1*/D]
set_false_path -hold -from [get_cells u_ahb/u_reset_to_ref/request*] -to [get_pins u_readout/u_hclk_reset/u_request_sync/stage1*/D]
set_max_delay 1000 -ignore_clock_latency -from [get_cells u_readout/u_hclk_reset/ack*] -to [get_pins u_ahb/u_reset_to_ref/u_ack_sync/stage1*/D]
set_false_path -hold -from [get_cells u_readout/u_hclk_reset/ack*] -to [get_pins u_ahb/u_reset_to_ref/u_ack_sync/stage1*/D]

# Reset indications from ref_clk: requests to clk and hclk, and their acknowledgements back
set_max_delay 1000 -ignore_clock_latency -from [get_cells u_readout/u_reset_to_clk/request*] -to [get_pins u_crossing_clk/u_ref_reset/u_request_sync/stage1*/D]
set_false_path -hold -from [get_cells u_readout/u_reset_to_clk/request*] -to [get_pins u_crossing_clk/u_ref_reset/u_request_sync/stage1*/D]
set_max_delay 1000 -ignore_clock_latency -from [get_cells u_crossing_clk/u_ref_reset/ack*] -to [get_pins u_readout/u_reset_to_clk/u_ack_sync/stage1*/D]
set_false_path -hold -from [get_cells u_crossing_clk/u_ref_reset/ack*] -to [get_pins u_readout/u_reset_to_clk/u_ack_sync/stage1*/D]
set_max_delay 1000 -ignore_clock_latency -from [get_cells u_readout/u_reset_to_hclk/request*] -to [get_pins u_ahb/u_ref_reset/u_request_sync/stage1*/D]
set_false_path -hold -from [get_cells u_readout/u_reset_to_hclk/request*] -to [get_pins u_ahb/u_ref_reset/u_request_sync/stage1*/D]
set_max_delay 1000 -ignore_clock_latency -from [get_cells u_ahb/u_ref_reset/ack*] -to [get_pins u_readout/u_reset_to_hclk/u_ack_sync/stage1*/D]
set_false_path -hold -from [get_cells u_ahb/u_ref_reset/ack*] -to [get_pins u_readout/u_reset_to_hclk/u_ack_sync/stage1*/D]
