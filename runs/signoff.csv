name,figure,value
asb_slice,bench_flits_per_kcycle,3000
asb_slice,bench_single_class_flits_per_kcycle,2526
asb_slice,bench_update_cycles,545
asb_slice,cell_area_um2,3955.19
asb_slice,core_area_um2,13782.6
asb_slice,die_area_um2,13782.6
asb_slice,excepted_endpoints,0
asb_slice,exceptions,2
asb_slice,hold_slack_ns,0.00941
asb_slice,period_ns,0.941
asb_slice,power_mw,68.1292
asb_slice,setup_slack_ns,0.022325
asb_slice,synth_cells,18076
asb_slice,timed_endpoints,28038
asb_slice,wire_length_um,196891
