name,figure,value
alphorn_rsc,bench_coalesce_cycles_per_kseg,2000
alphorn_rsc,bench_flush_latency_cycles,12
alphorn_rsc,bench_passthrough_cycles_per_kseg,3000
alphorn_rsc,cell_area_um2,15148.9
alphorn_rsc,core_area_um2,53637.4
alphorn_rsc,die_area_um2,54663.6
alphorn_rsc,excepted_endpoints,1874
alphorn_rsc,exceptions,16
alphorn_rsc,hold_slack_ns,0.002221
alphorn_rsc,max_delays_ns,1.75
alphorn_rsc,period_ns,1
alphorn_rsc,power_mw,127.159
alphorn_rsc,setup_slack_ns,0.040059
alphorn_rsc,synth_cells,76999
alphorn_rsc,timed_endpoints,93506
alphorn_rsc,wire_length_um,935477
