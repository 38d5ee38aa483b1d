name,figure,value
correlator,bench_node_cycles,2304
correlator,bench_result_latency,71
correlator,bench_steady_from_ns,51882
correlator,bench_steady_to_ns,427379
correlator,cell_area_um2,438537
correlator,core_area_um2,1.1312e+06
correlator,die_area_um2,1.15016e+06
correlator,excepted_endpoints,6
correlator,exceptions,5
correlator,hold_slack_ns,0.069281
correlator,period_ns,7.407
correlator,power_mw,39.9265
correlator,setup_slack_ns,0.095937
correlator,synth_cells,23472
correlator,timed_endpoints,11376
correlator,wire_length_um,1.02073e+06
