name,figure,value
yasso_mrc,bench_key_rate_mkeys,62.5
yasso_mrc,bench_latency_cycles,8
yasso_mrc,bench_rule_write_cycles,534
yasso_mrc,bench_workload_end_ns,748556
yasso_mrc,bench_workload_start_ns,556556
yasso_mrc,cell_area_um2,744481
yasso_mrc,core_area_um2,5.39248e+06
yasso_mrc,die_area_um2,5.68312e+06
yasso_mrc,excepted_endpoints,10768
yasso_mrc,exceptions,25
yasso_mrc,hold_slack_ns,0.080989
yasso_mrc,max_delays_ns,8
yasso_mrc,period_ns,8
yasso_mrc,power_mw,174.884
yasso_mrc,setup_slack_ns,0.272975
yasso_mrc,synth_cells,24262
yasso_mrc,timed_endpoints,56643
yasso_mrc,wire_length_um,4.6679e+06
