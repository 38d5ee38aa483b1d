name,figure,value
correlator,bench_node_cycles,2304
correlator,bench_result_latency,71
correlator,bench_steady_from_ns,51882
correlator,bench_steady_to_ns,427379
correlator,cell_area_um2,438315
correlator,core_area_um2,1.1312e+06
correlator,die_area_um2,1.15016e+06
correlator,excepted_endpoints,6
correlator,exceptions,5
correlator,hold_slack_ns,0.069509
correlator,period_ns,7.407
correlator,power_mw,39.9333
correlator,setup_slack_ns,0.098326
correlator,synth_cells,23472
correlator,timed_endpoints,11376
correlator,wire_length_um,1.01897e+06
tracker,bench_node_cycles,2304
tracker,bench_result_latency,71
tracker,bench_steady_from_ns,51882
tracker,bench_steady_to_ns,427379
tracker,cell_area_um2,559908
tracker,core_area_um2,7.21387e+06
tracker,die_area_um2,7.25987e+06
tracker,excepted_endpoints,1262
tracker,exceptions,17
tracker,hold_slack_ns,0.038002
tracker,max_delays_ns,47.407
tracker,period_ns,7.407
tracker,power_mw,176.542
tracker,setup_slack_ns,0.262621
tracker,synth_cells,23125
tracker,timed_endpoints,18805
tracker,wire_length_um,2.05231e+06
