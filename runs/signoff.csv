name,figure,value
dbe_slice,bench_egress_beats_per_kcycle,1000
dbe_slice,bench_idle_end_ns,15092
dbe_slice,bench_idle_start_ns,12871
dbe_slice,bench_ingress_beats_per_kcycle,1000
dbe_slice,bench_load_end_ns,7864
dbe_slice,bench_load_start_ns,2309
dbe_slice,bench_loaded_after_expiry_end_ns,11126
dbe_slice,bench_loaded_after_expiry_start_ns,9988
dbe_slice,bench_one_slice_16_egress_beats_per_kcycle,1000
dbe_slice,bench_one_slice_16_ingress_beats_per_kcycle,1000
dbe_slice,bench_one_slice_1_ingress_beats_per_kcycle,1000
dbe_slice,bench_one_slice_1_release_egress_beats_per_kcycle,1000
dbe_slice,bench_one_slice_2_egress_beats_per_kcycle,1000
dbe_slice,bench_one_slice_2_ingress_beats_per_kcycle,1000
dbe_slice,bench_one_slice_3_release_egress_beats_per_kcycle,1000
dbe_slice,bench_slice_long_end_ns,5753
dbe_slice,bench_slice_long_start_ns,1309
dbe_slice,bench_slice_release_1_end_ns,25426
dbe_slice,bench_slice_release_1_start_ns,25092
dbe_slice,bench_slice_release_3_end_ns,27454
dbe_slice,bench_slice_release_3_start_ns,27121
dbe_slice,bench_slice_short_end_ns,14007
dbe_slice,bench_slice_short_start_ns,9563
dbe_slice,bench_slice_single_end_ns,20867
dbe_slice,bench_slice_single_start_ns,20423
dbe_slice,bench_wake_bursts,200
dbe_slice,bench_wake_bursts_seen_asleep,200
dbe_slice,bench_wake_end_ns,30697
dbe_slice,bench_wake_ingress_beats_per_kcycle,1000
dbe_slice,bench_wake_start_ns,25365
dbe_slice,cell_area_um2,7612.38
dbe_slice,core_area_um2,40768
dbe_slice,die_area_um2,41207.3
dbe_slice,excepted_endpoints,0
dbe_slice,exceptions,2
dbe_slice,hold_slack_ns,0.012324
dbe_slice,period_ns,1.111
dbe_slice,power_mw,86.4415
dbe_slice,setup_slack_ns,0.036883
dbe_slice,synth_cells,44414
dbe_slice,timed_endpoints,46016
dbe_slice,wire_length_um,480016
dbe_top,bench_egress_beats_per_kcycle,1000
dbe_top,bench_idle_end_ns,15092
dbe_top,bench_idle_start_ns,12871
dbe_top,bench_ingress_beats_per_kcycle,1000
dbe_top,bench_load_end_ns,7864
dbe_top,bench_load_start_ns,2309
dbe_top,bench_loaded_after_expiry_end_ns,11126
dbe_top,bench_loaded_after_expiry_start_ns,9988
dbe_top,bench_one_slice_16_egress_beats_per_kcycle,1000
dbe_top,bench_one_slice_16_ingress_beats_per_kcycle,1000
dbe_top,bench_one_slice_1_ingress_beats_per_kcycle,1000
dbe_top,bench_one_slice_1_release_egress_beats_per_kcycle,1000
dbe_top,bench_one_slice_2_egress_beats_per_kcycle,1000
dbe_top,bench_one_slice_2_ingress_beats_per_kcycle,1000
dbe_top,bench_one_slice_3_release_egress_beats_per_kcycle,1000
dbe_top,bench_slice_long_end_ns,5753
dbe_top,bench_slice_long_start_ns,1309
dbe_top,bench_slice_release_1_end_ns,25426
dbe_top,bench_slice_release_1_start_ns,25092
dbe_top,bench_slice_release_3_end_ns,27454
dbe_top,bench_slice_release_3_start_ns,27121
dbe_top,bench_slice_short_end_ns,14007
dbe_top,bench_slice_short_start_ns,9563
dbe_top,bench_slice_single_end_ns,20867
dbe_top,bench_slice_single_start_ns,20423
dbe_top,bench_wake_bursts,200
dbe_top,bench_wake_bursts_seen_asleep,200
dbe_top,bench_wake_end_ns,30697
dbe_top,bench_wake_ingress_beats_per_kcycle,1000
dbe_top,bench_wake_start_ns,25365
dbe_top,cell_area_um2,8024.35
dbe_top,core_area_um2,468568
dbe_top,die_area_um2,468568
dbe_top,excepted_endpoints,5912
dbe_top,exceptions,18
dbe_top,hold_slack_ns,0.010113
dbe_top,max_delays_ns,11.111
dbe_top,period_ns,1.111
dbe_top,power_mw,708.944
dbe_top,setup_slack_ns,0.00593
dbe_top,synth_cells,23752
dbe_top,timed_endpoints,46980
dbe_top,wire_length_um,2.95472e+06
