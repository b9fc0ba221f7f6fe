name,figure,value
atu_slice,bench_hit_latency_cycles,6
atu_slice,bench_translations_per_cycle,4
atu_slice,bench_workload_window_end_ns,6672
atu_slice,bench_workload_window_start_ns,4880.3
atu_slice,cell_area_um2,4573.21
atu_slice,core_area_um2,11488.6
atu_slice,die_area_um2,11980.3
atu_slice,excepted_endpoints,0
atu_slice,exceptions,2
atu_slice,hold_slack_ns,0.004806
atu_slice,period_ns,0.943
atu_slice,power_mw,53.6121
atu_slice,setup_slack_ns,0.005019
atu_slice,synth_cells,26915
atu_slice,timed_endpoints,19976
atu_slice,wire_length_um,237065
atu_top,bench_hit_latency_cycles,6
atu_top,bench_translations_per_cycle,4
atu_top,bench_workload_window_end_ns,6672
atu_top,bench_workload_window_start_ns,4880.3
atu_top,cell_area_um2,3513.09
atu_top,core_area_um2,81383.7
atu_top,die_area_um2,82646.6
atu_top,excepted_endpoints,356
atu_top,exceptions,14
atu_top,hold_slack_ns,0.004722
atu_top,max_delays_ns,0.943
atu_top,period_ns,0.943
atu_top,power_mw,260.513
atu_top,setup_slack_ns,0.016642
atu_top,synth_cells,8951
atu_top,timed_endpoints,13816
atu_top,wire_length_um,537392
