name,figure,value
correlator,bench_node_cycles,2304
correlator,bench_result_latency,71
correlator,bench_steady_from_ns,51882
correlator,bench_steady_to_ns,427379
correlator,cell_area_um2,427493
correlator,core_area_um2,1.0914e+06
correlator,die_area_um2,1.11004e+06
correlator,excepted_endpoints,6
correlator,exceptions,5
correlator,hold_slack_ns,0.058704
correlator,period_ns,7.407
correlator,power_mw,40.0392
correlator,setup_slack_ns,0.130948
correlator,synth_cells,23472
correlator,timed_endpoints,11376
correlator,wire_length_um,1.03607e+06
tracker,bench_node_cycles,2304
tracker,bench_result_latency,71
tracker,bench_steady_from_ns,51882
tracker,bench_steady_to_ns,427379
tracker,cell_area_um2,536358
tracker,core_area_um2,7.01681e+06
tracker,die_area_um2,7.06218e+06
tracker,excepted_endpoints,1256
tracker,exceptions,17
tracker,hold_slack_ns,0.049727
tracker,max_delays_ns,47.407
tracker,period_ns,7.407
tracker,power_mw,176.964
tracker,setup_slack_ns,0.222455
tracker,synth_cells,22985
tracker,timed_endpoints,18802
tracker,wire_length_um,1.9942e+06
