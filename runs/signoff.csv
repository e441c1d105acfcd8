name,figure,value
svc_slice,bench_cycles,44155
svc_slice,bench_px_per_kcycle,426
svc_slice,cell_area_um2,22622.8
svc_slice,core_area_um2,45057.7
svc_slice,die_area_um2,45980.4
svc_slice,excepted_endpoints,0
svc_slice,exceptions,6
svc_slice,hold_slack_ns,0.005661
svc_slice,period_ns,1
svc_slice,power_mw,64.7823
svc_slice,setup_slack_ns,0.004682
svc_slice,synth_cells,144485
svc_slice,timed_endpoints,129969
svc_slice,wire_length_um,844998
svc_top,bench_cycles,44155
svc_top,bench_px_per_kcycle,426
svc_top,cell_area_um2,3706.18
svc_top,core_area_um2,207290
svc_top,die_area_um2,209853
svc_top,excepted_endpoints,921
svc_top,exceptions,20
svc_top,hold_slack_ns,0.001451
svc_top,max_delays_ns,1
svc_top,period_ns,1
svc_top,power_mw,270.021
svc_top,setup_slack_ns,0.008649
svc_top,synth_cells,16333
svc_top,timed_endpoints,28787
svc_top,wire_length_um,454282
