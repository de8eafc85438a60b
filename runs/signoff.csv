name,figure,value
dbe_slice,bench_egress_beats_per_kcycle,1000
dbe_slice,bench_idle_end_ns,15042
dbe_slice,bench_idle_start_ns,12821
dbe_slice,bench_ingress_beats_per_kcycle,1000
dbe_slice,bench_load_end_ns,7864
dbe_slice,bench_load_start_ns,2309
dbe_slice,bench_loaded_after_expiry_end_ns,11126
dbe_slice,bench_loaded_after_expiry_start_ns,9988
dbe_slice,bench_one_slice_16_egress_beats_per_kcycle,1000
dbe_slice,bench_one_slice_16_ingress_beats_per_kcycle,1000
dbe_slice,bench_one_slice_1_ingress_beats_per_kcycle,1000
dbe_slice,bench_one_slice_2_egress_beats_per_kcycle,1000
dbe_slice,bench_one_slice_2_ingress_beats_per_kcycle,1000
dbe_slice,bench_slice_long_end_ns,5753
dbe_slice,bench_slice_long_start_ns,1309
dbe_slice,bench_slice_short_end_ns,13989
dbe_slice,bench_slice_short_start_ns,9545
dbe_slice,bench_slice_single_end_ns,20857
dbe_slice,bench_slice_single_start_ns,20413
dbe_slice,cell_area_um2,7447.35
dbe_slice,core_area_um2,40480.5
dbe_slice,die_area_um2,40918.1
dbe_slice,excepted_endpoints,0
dbe_slice,exceptions,2
dbe_slice,hold_slack_ns,0.012489
dbe_slice,period_ns,1.111
dbe_slice,power_mw,85.8992
dbe_slice,setup_slack_ns,0.052179
dbe_slice,synth_cells,43812
dbe_slice,timed_endpoints,44728
dbe_slice,wire_length_um,481679
dbe_top,bench_egress_beats_per_kcycle,1000
dbe_top,bench_idle_end_ns,15042
dbe_top,bench_idle_start_ns,12821
dbe_top,bench_ingress_beats_per_kcycle,1000
dbe_top,bench_load_end_ns,7864
dbe_top,bench_load_start_ns,2309
dbe_top,bench_loaded_after_expiry_end_ns,11126
dbe_top,bench_loaded_after_expiry_start_ns,9988
dbe_top,bench_one_slice_16_egress_beats_per_kcycle,1000
dbe_top,bench_one_slice_16_ingress_beats_per_kcycle,1000
dbe_top,bench_one_slice_1_ingress_beats_per_kcycle,1000
dbe_top,bench_one_slice_2_egress_beats_per_kcycle,1000
dbe_top,bench_one_slice_2_ingress_beats_per_kcycle,1000
dbe_top,bench_slice_long_end_ns,5753
dbe_top,bench_slice_long_start_ns,1309
dbe_top,bench_slice_short_end_ns,13989
dbe_top,bench_slice_short_start_ns,9545
dbe_top,bench_slice_single_end_ns,20857
dbe_top,bench_slice_single_start_ns,20413
dbe_top,cell_area_um2,8014.23
dbe_top,core_area_um2,253505
dbe_top,die_area_um2,424665
dbe_top,excepted_endpoints,8760
dbe_top,exceptions,18
dbe_top,hold_slack_ns,0.013643
dbe_top,max_delays_ns,11.111
dbe_top,period_ns,1.111
dbe_top,power_mw,705.683
dbe_top,setup_slack_ns,0.037339
dbe_top,synth_cells,24862
dbe_top,timed_endpoints,49380
dbe_top,wire_length_um,2.17149e+06
