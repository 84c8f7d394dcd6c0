name,figure,value
lundy_alu,bench_bundles_per_kcycle,1000
lundy_alu,bench_fma_latency_cycles,9
lundy_alu,bench_xcu_latency_cycles,11
lundy_alu,cell_area_um2,4313.14
lundy_alu,core_area_um2,162930
lundy_alu,die_area_um2,165436
lundy_alu,excepted_endpoints,448
lundy_alu,exceptions,10
lundy_alu,hold_slack_ns,0.005802
lundy_alu,max_delays_ns,1.6
lundy_alu,period_ns,1.06667
lundy_alu,power_mw,122.869
lundy_alu,setup_slack_ns,0.015714
lundy_alu,synth_cells,15358
lundy_alu,timed_endpoints,27882
lundy_alu,wire_length_um,474435
lundy_tile,cell_area_um2,3998.96
lundy_tile,core_area_um2,7642.25
lundy_tile,die_area_um2,8062.16
lundy_tile,excepted_endpoints,0
lundy_tile,exceptions,2
lundy_tile,hold_slack_ns,0.00755
lundy_tile,period_ns,1.06667
lundy_tile,power_mw,6.60331
lundy_tile,setup_slack_ns,0.017852
lundy_tile,synth_cells,30046
lundy_tile,timed_endpoints,11308
lundy_tile,wire_length_um,176587
