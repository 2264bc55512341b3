name,figure,value
baltoro_phs,bench_dispatch_gbps,424.1
baltoro_phs,bench_dispatch_latency_cycles,7
baltoro_phs,bench_long_message_gbps,454.9
baltoro_phs,cell_area_um2,6697.03
baltoro_phs,core_area_um2,24633.2
baltoro_phs,die_area_um2,25325.8
baltoro_phs,excepted_endpoints,346
baltoro_phs,exceptions,15
baltoro_phs,hold_slack_ns,0.010217
baltoro_phs,max_delays_ns,1.2
baltoro_phs,period_ns,1.2
baltoro_phs,power_mw,68.4476
baltoro_phs,setup_slack_ns,0.020431
baltoro_phs,synth_cells,41694
baltoro_phs,timed_endpoints,39126
baltoro_phs,wire_length_um,387359
baltoro_phs_spill_off,bench_dispatch_gbps,424.1
baltoro_phs_spill_off,bench_dispatch_latency_cycles,7
baltoro_phs_spill_off,bench_long_message_gbps,454.9
baltoro_phs_spill_off,cell_area_um2,6956.74
baltoro_phs_spill_off,core_area_um2,24633.2
baltoro_phs_spill_off,die_area_um2,25325.8
baltoro_phs_spill_off,eco_nets_rerouted,76
baltoro_phs_spill_off,excepted_endpoints,346
baltoro_phs_spill_off,exceptions,15
baltoro_phs_spill_off,hold_slack_ns,0.010007
baltoro_phs_spill_off,max_delays_ns,1.2
baltoro_phs_spill_off,period_ns,1.2
baltoro_phs_spill_off,power_mw,114.764
baltoro_phs_spill_off,setup_slack_ns,0.020736
baltoro_phs_spill_off,synth_cells,41510
baltoro_phs_spill_off,timed_endpoints,38932
baltoro_phs_spill_off,wire_length_um,441832
