name,figure,value
lpc,bench_throughput_gbps,546.1
lpc,cell_area_um2,10730.6
lpc,core_area_um2,64282.6
lpc,die_area_um2,66624.8
lpc,excepted_endpoints,334
lpc,exceptions,10
lpc,hold_slack_ns,0.009908
lpc,max_delays_ns,10.9375
lpc,period_ns,0.9375
lpc,power_mw,111.226
lpc,setup_slack_ns,0.025268
lpc,synth_cells,54523
lpc,timed_endpoints,61426
lpc,wire_length_um,1.04736e+06
lpc_eco,bench_throughput_gbps,546.1
lpc_eco,cell_area_um2,10750.2
lpc_eco,core_area_um2,64282.6
lpc_eco,die_area_um2,66624.8
lpc_eco,eco_cells,318
lpc_eco,excepted_endpoints,330
lpc_eco,exceptions,10
lpc_eco,hold_slack_ns,0.007937
lpc_eco,max_delays_ns,10.9375
lpc_eco,period_ns,0.9375
lpc_eco,power_mw,111.438
lpc_eco,setup_slack_ns,0.025271
lpc_eco,synth_cells,54618
lpc_eco,timed_endpoints,61446
lpc_eco,wire_length_um,1.05451e+06
