name,figure,value
bracken_trk,bench_fit_lanes,1
bracken_trk,bench_slice_interval,492
bracken_trk,bench_track_latency,2099
bracken_trk,cell_area_um2,484356
bracken_trk,core_area_um2,9.40466e+06
bracken_trk,die_area_um2,9.7852e+06
bracken_trk,excepted_endpoints,1290
bracken_trk,exceptions,16
bracken_trk,hold_slack_ns,0.061419
bracken_trk,max_delays_ns,139.958
bracken_trk,period_ns,8.333
bracken_trk,power_mw,88.5138
bracken_trk,setup_slack_ns,0.351174
bracken_trk,slice_interval_margin,67
bracken_trk,synth_cells,13685
bracken_trk,timed_endpoints,40439
bracken_trk,track_latency_margin,237
bracken_trk,wire_length_um,2.9267e+06
bracken_trk_hd,bench_fit_lanes,2
bracken_trk_hd,bench_slice_interval,377
bracken_trk_hd,bench_track_latency,2433
bracken_trk_hd,cell_area_um2,521237
bracken_trk_hd,core_area_um2,1.40108e+07
bracken_trk_hd,die_area_um2,1.44832e+07
bracken_trk_hd,excepted_endpoints,1314
bracken_trk_hd,exceptions,16
bracken_trk_hd,hold_slack_ns,0.061609
bracken_trk_hd,max_delays_ns,139.958
bracken_trk_hd,period_ns,8.333
bracken_trk_hd,power_mw,124.621
bracken_trk_hd,setup_slack_ns,0.500864
bracken_trk_hd,slice_interval_margin,432
bracken_trk_hd,synth_cells,14753
bracken_trk_hd,timed_endpoints,43282
bracken_trk_hd,track_latency_margin,903
bracken_trk_hd,wire_length_um,3.33832e+06
trk_engine,bench_fit_lanes,1
trk_engine,bench_slice_cycles,2154
trk_engine,cell_area_um2,653037
trk_engine,core_area_um2,1.82785e+06
trk_engine,die_area_um2,1.87931e+06
trk_engine,excepted_endpoints,0
trk_engine,exceptions,4
trk_engine,hold_slack_ns,0.088347
trk_engine,period_ns,8.333
trk_engine,power_mw,18.8859
trk_engine,setup_slack_ns,0.246739
trk_engine,slice_cycles_margin,82
trk_engine,synth_cells,27766
trk_engine,timed_endpoints,51734
trk_engine,wire_length_um,2.12276e+06
trk_engine_hd,bench_fit_lanes,2
trk_engine_hd,bench_slice_cycles,2621
trk_engine_hd,cell_area_um2,900944
trk_engine_hd,core_area_um2,2.76623e+06
trk_engine_hd,die_area_um2,2.8224e+06
trk_engine_hd,excepted_endpoints,0
trk_engine_hd,exceptions,4
trk_engine_hd,hold_slack_ns,0.071892
trk_engine_hd,period_ns,8.333
trk_engine_hd,power_mw,27.7585
trk_engine_hd,setup_slack_ns,0.220663
trk_engine_hd,slice_cycles_margin,615
trk_engine_hd,synth_cells,40000
trk_engine_hd,timed_endpoints,70017
trk_engine_hd,wire_length_um,2.92644e+06
