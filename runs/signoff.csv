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
correlator,power_mw,40.0393
correlator,setup_slack_ns,0.130948
correlator,synth_cells,23472
correlator,timed_endpoints,11376
correlator,wire_length_um,1.03607e+06
tracker,bench_node_cycles,2304
tracker,bench_result_latency,71
tracker,bench_steady_from_ns,51882
tracker,bench_steady_to_ns,427379
tracker,cell_area_um2,543170
tracker,core_area_um2,7.01681e+06
tracker,die_area_um2,7.06218e+06
tracker,excepted_endpoints,1278
tracker,exceptions,17
tracker,hold_slack_ns,0.065912
tracker,max_delays_ns,47.407
tracker,period_ns,7.407
tracker,power_mw,177.363
tracker,setup_slack_ns,0.219987
tracker,synth_cells,23016
tracker,timed_endpoints,18818
tracker,wire_length_um,2.01915e+06
