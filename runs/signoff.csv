name,figure,value
pca,bench_cycles,35899
pca,bench_longest_ring_access_clk,124
pca,bench_throughput_pct,100
pca,cell_area_um2,603700
pca,core_area_um2,5.05359e+06
pca,die_area_um2,5.16983e+06
pca,excepted_endpoints,23122
pca,exceptions,15
pca,hold_slack_ns,0.087669
pca,max_delays_ns,12.5
pca,period_ns,12.5
pca,power_mw,104.491
pca,setup_slack_ns,1.23142
pca,synth_cells,39625
pca,timed_endpoints,54813
pca,wire_length_um,2.90439e+06
