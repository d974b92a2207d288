name,figure,value
zse_strip,bench_link_mbps,4790
zse_strip,bench_moderate_mbps,4770
zse_strip,cell_area_um2,264793
zse_strip,core_area_um2,410446
zse_strip,die_area_um2,416920
zse_strip,excepted_endpoints,8
zse_strip,exceptions,3
zse_strip,hold_slack_ns,0.065331
zse_strip,period_ns,13.333
zse_strip,power_mw,26.6101
zse_strip,setup_slack_ns,1.36874
zse_strip,synth_cells,18388
zse_strip,timed_endpoints,21472
zse_strip,wire_length_um,912956
zse_strip_83,bench_link_mbps,5325
zse_strip_83,bench_moderate_mbps,5310
zse_strip_83,cell_area_um2,265069
zse_strip_83,core_area_um2,410446
zse_strip_83,die_area_um2,416920
zse_strip_83,excepted_endpoints,8
zse_strip_83,exceptions,3
zse_strip_83,hold_slack_ns,0.066078
zse_strip_83,period_ns,12
zse_strip_83,power_mw,29.2689
zse_strip_83,setup_slack_ns,0.874021
zse_strip_83,synth_cells,18492
zse_strip_83,timed_endpoints,21478
zse_strip_83,wire_length_um,896981
zse_top,bench_link_mbps,4790
zse_top,bench_moderate_mbps,4770
zse_top,cell_area_um2,123541
zse_top,core_area_um2,5.21492e+06
zse_top,die_area_um2,5.35921e+06
zse_top,excepted_endpoints,38
zse_top,exceptions,8
zse_top,hold_slack_ns,0.054104
zse_top,max_delays_ns,5
zse_top,period_ns,13.333
zse_top,power_mw,178.963
zse_top,setup_slack_ns,0.767017
zse_top,synth_cells,6419
zse_top,timed_endpoints,11762
zse_top,wire_length_um,1.13196e+06
zse_top_83,bench_disabled_frame_cycles,1024
zse_top_83,bench_link_mbps,5325
zse_top_83,bench_moderate_mbps,5310
zse_top_83,cell_area_um2,134658
zse_top_83,core_area_um2,4.46045e+06
zse_top_83,die_area_um2,4.59128e+06
zse_top_83,excepted_endpoints,38
zse_top_83,exceptions,8
zse_top_83,hold_slack_ns,0.140438
zse_top_83,max_delays_ns,5
zse_top_83,period_ns,12
zse_top_83,power_mw,195.046
zse_top_83,setup_slack_ns,0.174818
zse_top_83,synth_cells,6795
zse_top_83,timed_endpoints,12216
zse_top_83,wire_length_um,1.04548e+06
zse_top_compact,bench_disabled_frame_cycles,1024
zse_top_compact,bench_link_mbps,4790
zse_top_compact,bench_moderate_mbps,4770
zse_top_compact,cell_area_um2,128677
zse_top_compact,core_area_um2,4.46045e+06
zse_top_compact,die_area_um2,4.59128e+06
zse_top_compact,excepted_endpoints,38
zse_top_compact,exceptions,8
zse_top_compact,hold_slack_ns,0.142847
zse_top_compact,max_delays_ns,5
zse_top_compact,period_ns,13.333
zse_top_compact,power_mw,178.679
zse_top_compact,setup_slack_ns,0.785969
zse_top_compact,synth_cells,6528
zse_top_compact,timed_endpoints,11934
zse_top_compact,wire_length_um,1.04013e+06
zse_top_compact_eco,bench_disabled_frame_cycles,1024
zse_top_compact_eco,bench_link_mbps,4790
zse_top_compact_eco,bench_moderate_mbps,4770
zse_top_compact_eco,cell_area_um2,128677
zse_top_compact_eco,core_area_um2,4.46045e+06
zse_top_compact_eco,die_area_um2,4.59128e+06
zse_top_compact_eco,excepted_endpoints,38
zse_top_compact_eco,exceptions,8
zse_top_compact_eco,hold_slack_ns,0.142337
zse_top_compact_eco,max_delays_ns,5
zse_top_compact_eco,period_ns,13.333
zse_top_compact_eco,power_mw,178.68
zse_top_compact_eco,setup_slack_ns,0.781247
zse_top_compact_eco,synth_cells,6594
zse_top_compact_eco,timed_endpoints,11938
zse_top_compact_eco,wire_length_um,1.04103e+06
zse_top_eco,bench_disabled_frame_cycles,1024
zse_top_eco,bench_link_mbps,4790
zse_top_eco,bench_moderate_mbps,4770
zse_top_eco,cell_area_um2,125532
zse_top_eco,core_area_um2,5.21492e+06
zse_top_eco,die_area_um2,5.35921e+06
zse_top_eco,excepted_endpoints,38
zse_top_eco,exceptions,8
zse_top_eco,hold_slack_ns,0.040614
zse_top_eco,max_delays_ns,5
zse_top_eco,period_ns,13.333
zse_top_eco,power_mw,179.136
zse_top_eco,setup_slack_ns,0.761858
zse_top_eco,synth_cells,6528
zse_top_eco,timed_endpoints,11834
zse_top_eco,wire_length_um,1.20984e+06
