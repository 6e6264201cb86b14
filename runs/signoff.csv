name,figure,value
lanai_dbf,bench_ctu_cycles,678
lanai_dbf,bench_sse_latency,6
lanai_dbf,cell_area_um2,17665.9
lanai_dbf,core_area_um2,116476
lanai_dbf,die_area_um2,116476
lanai_dbf,excepted_endpoints,1884
lanai_dbf,exceptions,17
lanai_dbf,hold_slack_ns,0.007293
lanai_dbf,max_delays_ns,13.209
lanai_dbf,period_ns,0.709
lanai_dbf,power_mw,247.651
lanai_dbf,setup_slack_ns,0.017478
lanai_dbf,synth_cells,83024
lanai_dbf,timed_endpoints,116663
lanai_dbf,wire_length_um,1.55143e+06
lanai_dbf_eco,bench_ctu_cycles,679
lanai_dbf_eco,bench_sse_latency,6
lanai_dbf_eco,cell_area_um2,18560.4
lanai_dbf_eco,core_area_um2,116476
lanai_dbf_eco,die_area_um2,116476
lanai_dbf_eco,excepted_endpoints,1806
lanai_dbf_eco,exceptions,15
lanai_dbf_eco,hold_slack_ns,0.004519
lanai_dbf_eco,max_delays_ns,13.209
lanai_dbf_eco,period_ns,0.709
lanai_dbf_eco,power_mw,255.677
lanai_dbf_eco,setup_slack_ns,0.0114
lanai_dbf_eco,synth_cells,81657
lanai_dbf_eco,timed_endpoints,115878
lanai_dbf_eco,wire_length_um,1.65463e+06
