name,figure,value
trk_engine,bench_fit_lanes,1
trk_engine,bench_slice_cycles,2154
trk_engine,cell_area_um2,694275
trk_engine,core_area_um2,1.84982e+06
trk_engine,die_area_um2,1.89778e+06
trk_engine,excepted_endpoints,0
trk_engine,exceptions,2
trk_engine,hold_slack_ns,0.069392
trk_engine,period_ns,8.333
trk_engine,power_mw,35.6883
trk_engine,setup_slack_ns,0.32553
trk_engine,slice_cycles_margin,82
trk_engine,synth_cells,30595
trk_engine,timed_endpoints,53580
trk_engine,wire_length_um,4.38478e+06
