name,figure,value
gsb_slice,bench_channel_updates_per_cycle,4
gsb_slice,bench_cycles,5348
gsb_slice,bench_workload_window_end_ns,4741
gsb_slice,bench_workload_window_start_ns,1128.4
gsb_slice,cell_area_um2,5352.55
gsb_slice,core_area_um2,12667
gsb_slice,die_area_um2,13170.6
gsb_slice,excepted_endpoints,0
gsb_slice,exceptions,4
gsb_slice,hold_slack_ns,0.007082
gsb_slice,period_ns,1.176
gsb_slice,power_mw,36.8157
gsb_slice,setup_slack_ns,0.029444
gsb_slice,synth_cells,41179
gsb_slice,timed_endpoints,18524
gsb_slice,wire_length_um,189583
gsb_top,bench_channel_updates_per_cycle,4
gsb_top,bench_cycles,5348
gsb_top,bench_workload_window_end_ns,4741
gsb_top,bench_workload_window_start_ns,1128.4
gsb_top,cell_area_um2,3847.27
gsb_top,core_area_um2,85548.4
gsb_top,die_area_um2,86894.5
gsb_top,excepted_endpoints,754
gsb_top,exceptions,16
gsb_top,hold_slack_ns,0.00456
gsb_top,max_delays_ns,11.764
gsb_top,period_ns,1.176
gsb_top,power_mw,160.697
gsb_top,setup_slack_ns,0.039377
gsb_top,synth_cells,19611
gsb_top,timed_endpoints,21950
gsb_top,wire_length_um,259168
