name,figure,value
pca,bench_cycles,35783
pca,bench_longest_ring_access_clk,124
pca,bench_throughput_pct,100
pca,cell_area_um2,644034
pca,core_area_um2,5.05719e+06
pca,die_area_um2,5.17396e+06
pca,die_aspect,3.50002
pca,excepted_endpoints,358
pca,exceptions,16
pca,hold_slack_ns,0.09448
pca,max_delays_ns,12.5
pca,period_ns,12.5
pca,power_mw,108.445
pca,setup_slack_ns,1.31653
pca,synth_cells,40349
pca,timed_endpoints,45875
pca,wire_length_um,3.56997e+06
pca_100,bench_cycles,40119
pca_100,bench_longest_ring_access_clk,150
pca_100,bench_throughput_pct,100
pca_100,cell_area_um2,727831
pca_100,core_area_um2,5.05719e+06
pca_100,die_area_um2,5.17396e+06
pca_100,die_aspect,3.50002
pca_100,excepted_endpoints,362
pca_100,exceptions,16
pca_100,hold_slack_ns,0.099653
pca_100,max_delays_ns,10
pca_100,period_ns,10
pca_100,power_mw,136.679
pca_100,setup_slack_ns,0.115514
pca_100,synth_cells,44720
pca_100,timed_endpoints,48017
pca_100,wire_length_um,4.88367e+06
pca_21,bench_cycles,40119
pca_21,bench_longest_ring_access_clk,150
pca_21,bench_throughput_pct,100
pca_21,cell_area_um2,734681
pca_21,core_area_um2,5.05719e+06
pca_21,die_area_um2,5.17396e+06
pca_21,die_aspect,3.50002
pca_21,excepted_endpoints,362
pca_21,exceptions,16
pca_21,hold_slack_ns,0.078895
pca_21,max_delays_ns,10
pca_21,period_ns,10
pca_21,power_mw,99.6338
pca_21,setup_slack_ns,0.441229
pca_21,synth_cells,44676
pca_21,timed_endpoints,48067
pca_21,wire_length_um,4.81096e+06
pca_30,bench_cycles,40119
pca_30,bench_longest_ring_access_clk,150
pca_30,bench_throughput_pct,100
pca_30,cell_area_um2,699406
pca_30,core_area_um2,3.90967e+06
pca_30,die_area_um2,3.99939e+06
pca_30,die_aspect,1.99917
pca_30,excepted_endpoints,362
pca_30,exceptions,16
pca_30,hold_slack_ns,0.019073
pca_30,max_delays_ns,10
pca_30,period_ns,10
pca_30,power_mw,94.8447
pca_30,setup_slack_ns,0.207539
pca_30,synth_cells,44676
pca_30,timed_endpoints,48067
pca_30,wire_length_um,3.96705e+06
pca_30_eco,bench_cycles,40119
pca_30_eco,bench_longest_ring_access_clk,150
pca_30_eco,bench_throughput_pct,100
pca_30_eco,cell_area_um2,699480
pca_30_eco,core_area_um2,3.90967e+06
pca_30_eco,die_area_um2,3.99939e+06
pca_30_eco,die_aspect,1.99917
pca_30_eco,excepted_endpoints,362
pca_30_eco,exceptions,16
pca_30_eco,hold_slack_ns,0.019073
pca_30_eco,max_delays_ns,10
pca_30_eco,period_ns,10
pca_30_eco,power_mw,94.8543
pca_30_eco,setup_slack_ns,0.224349
pca_30_eco,synth_cells,44631
pca_30_eco,timed_endpoints,48067
pca_30_eco,wire_length_um,3.97095e+06
pca_eco,bench_cycles,35783
pca_eco,bench_longest_ring_access_clk,124
pca_eco,bench_throughput_pct,100
pca_eco,cell_area_um2,648037
pca_eco,core_area_um2,5.05719e+06
pca_eco,die_area_um2,5.17396e+06
pca_eco,die_aspect,3.50002
pca_eco,excepted_endpoints,358
pca_eco,exceptions,16
pca_eco,hold_slack_ns,0.095189
pca_eco,max_delays_ns,12.5
pca_eco,period_ns,12.5
pca_eco,power_mw,108.458
pca_eco,setup_slack_ns,1.31739
pca_eco,synth_cells,40359
pca_eco,timed_endpoints,45875
pca_eco,wire_length_um,3.58316e+06
