name,figure,value
sic_top,bench_bus_latency_cycles,2
sic_top,bench_cancel_latency_cycles,14
sic_top,bench_power_from_ns,1265
sic_top,bench_power_to_ns,46102
sic_top,bench_refit_cycles,42723
sic_top,bench_tx_interval_cycles,8
sic_top,cell_area_um2,11422.8
sic_top,core_area_um2,26817.6
sic_top,die_area_um2,27549.9
sic_top,excepted_endpoints,324
sic_top,exceptions,14
sic_top,hold_slack_ns,0.005407
sic_top,max_delays_ns,1
sic_top,period_ns,1
sic_top,power_mw,61.3579
sic_top,setup_slack_ns,0.001279
sic_top,synth_cells,83613
sic_top,timed_endpoints,36886
sic_top,wire_length_um,481440
