name,figure,value
gsb_slice,bench_channel_updates_per_cycle,4
gsb_slice,bench_cycles,5348
gsb_slice,bench_workload_window_end_ns,4741
gsb_slice,bench_workload_window_start_ns,1128.4
gsb_slice,cell_area_um2,5534.01
gsb_slice,core_area_um2,12667
gsb_slice,die_area_um2,13170.6
gsb_slice,excepted_endpoints,0
gsb_slice,exceptions,4
gsb_slice,hold_slack_ns,0.00775
gsb_slice,period_ns,1.176
gsb_slice,power_mw,39.6002
gsb_slice,setup_slack_ns,0.007882
gsb_slice,synth_cells,41179
gsb_slice,timed_endpoints,18524
gsb_slice,wire_length_um,192992
