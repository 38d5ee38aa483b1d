name,figure,value
correlator,bench_node_cycles,2304
correlator,bench_result_latency,71
correlator,bench_steady_from_ns,51882
correlator,bench_steady_to_ns,427379
correlator,cell_area_um2,420631
correlator,core_area_um2,1.08147e+06
correlator,die_area_um2,1.10003e+06
correlator,excepted_endpoints,6
correlator,exceptions,5
correlator,hold_slack_ns,0.071985
correlator,period_ns,7.407
correlator,power_mw,39.8586
correlator,setup_slack_ns,0.138423
correlator,synth_cells,23472
correlator,timed_endpoints,11376
correlator,wire_length_um,1.03419e+06
tracker,bench_node_cycles,2304
tracker,bench_result_latency,71
tracker,bench_steady_from_ns,51882
tracker,bench_steady_to_ns,427379
tracker,cell_area_um2,529032
tracker,core_area_um2,6.96746e+06
tracker,die_area_um2,7.01266e+06
tracker,excepted_endpoints,1260
tracker,exceptions,17
tracker,hold_slack_ns,0.082618
tracker,max_delays_ns,47.407
tracker,period_ns,7.407
tracker,power_mw,176.802
tracker,setup_slack_ns,0.068915
tracker,synth_cells,23125
tracker,timed_endpoints,18804
tracker,wire_length_um,2.05395e+06
