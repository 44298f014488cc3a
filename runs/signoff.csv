name,figure,value
tlbi_root,bench_discarded_fill_pct,19.5
tlbi_root,bench_fill_rate_pct,50
tlbi_root,bench_full_scan_cycles,511
tlbi_root,bench_hit_latency_cycles,7
tlbi_root,bench_lookup_fill_rate_pct,100
tlbi_root,bench_lookup_rate_pct,100
tlbi_root,bench_walk_lookup_rate_pct,50
tlbi_root,bench_warm_lookup_fill_rate_pct,99.7
tlbi_root,cell_area_um2,3592.86
tlbi_root,core_area_um2,6999.27
tlbi_root,die_area_um2,7497.44
tlbi_root,excepted_endpoints,0
tlbi_root,exceptions,2
tlbi_root,hold_slack_ns,0.007333
tlbi_root,period_ns,1
tlbi_root,power_mw,18.2282
tlbi_root,setup_slack_ns,0.195972
tlbi_root,synth_cells,13266
tlbi_root,timed_endpoints,26594
tlbi_root,wire_length_um,145291
tlbi_slice,bench_discarded_fill_pct,19.5
tlbi_slice,bench_fill_rate_pct,50
tlbi_slice,bench_full_scan_cycles,511
tlbi_slice,bench_hit_latency_cycles,7
tlbi_slice,bench_lookup_fill_rate_pct,100
tlbi_slice,bench_lookup_rate_pct,100
tlbi_slice,bench_walk_lookup_rate_pct,50
tlbi_slice,bench_warm_lookup_fill_rate_pct,99.7
tlbi_slice,cell_area_um2,3662.93
tlbi_slice,core_area_um2,16690.9
tlbi_slice,die_area_um2,17373
tlbi_slice,excepted_endpoints,0
tlbi_slice,exceptions,2
tlbi_slice,hold_slack_ns,0.010164
tlbi_slice,period_ns,1
tlbi_slice,power_mw,62.3641
tlbi_slice,setup_slack_ns,0.006456
tlbi_slice,synth_cells,24943
tlbi_slice,timed_endpoints,16814
tlbi_slice,wire_length_um,210279
tlbi_slice-drill,bench_discarded_fill_pct,19.5
tlbi_slice-drill,bench_fill_rate_pct,50
tlbi_slice-drill,bench_full_scan_cycles,511
tlbi_slice-drill,bench_hit_latency_cycles,7
tlbi_slice-drill,bench_lookup_fill_rate_pct,100
tlbi_slice-drill,bench_lookup_rate_pct,100
tlbi_slice-drill,bench_walk_lookup_rate_pct,50
tlbi_slice-drill,bench_warm_lookup_fill_rate_pct,99.7
tlbi_slice-drill,cell_area_um2,3700.37
tlbi_slice-drill,core_area_um2,16690.9
tlbi_slice-drill,die_area_um2,17373
tlbi_slice-drill,excepted_endpoints,0
tlbi_slice-drill,exceptions,2
tlbi_slice-drill,hold_slack_ns,0.009988
tlbi_slice-drill,period_ns,1
tlbi_slice-drill,power_mw,63.241
tlbi_slice-drill,setup_slack_ns,0.015442
tlbi_slice-drill,synth_cells,24084
tlbi_slice-drill,timed_endpoints,17054
tlbi_slice-drill,wire_length_um,201638
tlbi_top,bench_discarded_fill_pct,19.5
tlbi_top,bench_fill_rate_pct,50
tlbi_top,bench_full_scan_cycles,511
tlbi_top,bench_hit_latency_cycles,7
tlbi_top,bench_lookup_fill_rate_pct,100
tlbi_top,bench_lookup_rate_pct,100
tlbi_top,bench_walk_lookup_rate_pct,50
tlbi_top,bench_warm_lookup_fill_rate_pct,99.7
tlbi_top,cell_area_um2,2199.2
tlbi_top,core_area_um2,108678
tlbi_top,die_area_um2,110180
tlbi_top,die_aspect_ratio,1.11415
tlbi_top,excepted_endpoints,1058
tlbi_top,exceptions,62
tlbi_top,hold_slack_ns,0.010069
tlbi_top,max_delays_ns,1
tlbi_top,period_ns,1
tlbi_top,power_mw,276.699
tlbi_top,setup_slack_ns,0.01009
tlbi_top,synth_cells,12007
tlbi_top,timed_endpoints,14386
tlbi_top,wire_length_um,210707
