name,figure,value
zse_strip,bench_link_mbps,4790
zse_strip,bench_moderate_mbps,4770
zse_strip,cell_area_um2,258639
zse_strip,core_area_um2,410446
zse_strip,die_area_um2,416920
zse_strip,excepted_endpoints,8
zse_strip,exceptions,3
zse_strip,hold_slack_ns,0.057775
zse_strip,period_ns,13.333
zse_strip,power_mw,26.6635
zse_strip,setup_slack_ns,1.19524
zse_strip,synth_cells,18388
zse_strip,timed_endpoints,21472
zse_strip,wire_length_um,908204
