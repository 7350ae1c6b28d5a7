name,figure,value
asb_slice,bench_flits_per_kcycle,3000
asb_slice,bench_single_class_flits_per_kcycle,2526
asb_slice,bench_update_cycles,545
asb_slice,cell_area_um2,3955.34
asb_slice,core_area_um2,13782.6
asb_slice,die_area_um2,13782.6
asb_slice,excepted_endpoints,0
asb_slice,exceptions,2
asb_slice,hold_slack_ns,0.009431
asb_slice,period_ns,0.941
asb_slice,power_mw,67.9739
asb_slice,setup_slack_ns,0.022168
asb_slice,synth_cells,18076
asb_slice,timed_endpoints,28038
asb_slice,wire_length_um,196889
asb_slice_1125,bench_flits_per_kcycle,3000
asb_slice_1125,bench_single_class_flits_per_kcycle,2505
asb_slice_1125,bench_update_cycles,545
asb_slice_1125,cell_area_um2,4041.08
asb_slice_1125,core_area_um2,13782.6
asb_slice_1125,die_area_um2,13782.6
asb_slice_1125,excepted_endpoints,0
asb_slice_1125,exceptions,2
asb_slice_1125,hold_slack_ns,0.005354
asb_slice_1125,period_ns,0.888
asb_slice_1125,power_mw,71.9207
asb_slice_1125,setup_slack_ns,0.013846
asb_slice_1125,synth_cells,18281
asb_slice_1125,timed_endpoints,28038
asb_slice_1125,wire_length_um,196232
asb_top,bench_flits_per_kcycle,3000
asb_top,bench_single_class_flits_per_kcycle,2526
asb_top,bench_update_cycles,545
asb_top,cell_area_um2,6404.78
asb_top,core_area_um2,95700.8
asb_top,die_area_um2,97050.3
asb_top,excepted_endpoints,9685
asb_top,exceptions,38
asb_top,hold_slack_ns,0.013363
asb_top,max_delays_ns,13.441
asb_top,multicycles,9
asb_top,period_ns,0.941
asb_top,power_mw,293.866
asb_top,setup_slack_ns,0.058822
asb_top,synth_cells,23647
asb_top,timed_endpoints,48494
asb_top,wire_length_um,815208
asb_top_1125,bench_flits_per_kcycle,3000
asb_top_1125,bench_single_class_flits_per_kcycle,2505
asb_top_1125,bench_update_cycles,545
asb_top_1125,cell_area_um2,6638.59
asb_top_1125,core_area_um2,95700.8
asb_top_1125,die_area_um2,97050.3
asb_top_1125,excepted_endpoints,14061
asb_top_1125,exceptions,62
asb_top_1125,hold_slack_ns,0.006334
asb_top_1125,max_delays_ns,13.388
asb_top_1125,multicycles,9
asb_top_1125,period_ns,0.888
asb_top_1125,power_mw,312.059
asb_top_1125,setup_slack_ns,0.017585
asb_top_1125,synth_cells,25709
asb_top_1125,timed_endpoints,50552
asb_top_1125,wire_length_um,797775
asb_top_revb,bench_flits_per_kcycle,3000
asb_top_revb,bench_single_class_flits_per_kcycle,2526
asb_top_revb,bench_update_cycles,545
asb_top_revb,cell_area_um2,6702.72
asb_top_revb,core_area_um2,95700.8
asb_top_revb,die_area_um2,97050.3
asb_top_revb,excepted_endpoints,11325
asb_top_revb,exceptions,46
asb_top_revb,hold_slack_ns,0.013363
asb_top_revb,max_delays_ns,13.441
asb_top_revb,multicycles,9
asb_top_revb,period_ns,0.941
asb_top_revb,power_mw,295.156
asb_top_revb,setup_slack_ns,0.018365
asb_top_revb,synth_cells,25481
asb_top_revb,timed_endpoints,50552
asb_top_revb,wire_length_um,848682
