# A bound on a synchronizer that does not exist

set_max_delay 1000 -ignore_clock_latency -from [get_cells u_ahb/u_fill_ctrl/toggle*] -to [get_pins u_crossing_clk/u_fill_ctrl/u_missing_sync/stage1*/D]
