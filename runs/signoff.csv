name,figure,value
nap_port,bench_credit_flit_share_pct,1.9
nap_port,bench_cycles,13437
nap_port,bench_payload_share_pct,92.3
nap_port,bench_rx_flits_per_kcycle,1000
nap_port,bench_tx_flits_per_kcycle,1000
nap_port,cell_area_um2,12434.3
nap_port,core_area_um2,17977.7
nap_port,die_area_um2,18562.7
nap_port,excepted_endpoints,0
nap_port,exceptions,4
nap_port,hold_slack_ns,0.004879
nap_port,period_ns,1
nap_port,power_mw,20.6528
nap_port,setup_slack_ns,0.041547
nap_port,synth_cells,75325
nap_port,timed_endpoints,67560
nap_port,wire_length_um,486885
nap_top,bench_credit_flit_share_pct,1.9
nap_top,bench_cycles,13437
nap_top,bench_payload_share_pct,92.3
nap_top,bench_rx_flits_per_kcycle,1000
nap_top,bench_tx_flits_per_kcycle,1000
nap_top,cell_area_um2,3752.98
nap_top,core_area_um2,119547
nap_top,die_area_um2,121300
nap_top,excepted_endpoints,9670
nap_top,exceptions,22
nap_top,hold_slack_ns,0.009982
nap_top,max_delays_ns,13
nap_top,multicycles,7
nap_top,period_ns,1
nap_top,power_mw,208.579
nap_top,setup_slack_ns,0.01179
nap_top,synth_cells,12006
nap_top,timed_endpoints,31901
nap_top,wire_length_um,942341
