name,figure,value
homam_ixc,bench_hit_latency_cycles,10
homam_ixc,bench_msteps_per_s,7200
homam_ixc,cell_area_um2,7834.59
homam_ixc,core_area_um2,289865
homam_ixc,die_area_um2,342068
homam_ixc,excepted_endpoints,265
homam_ixc,exceptions,24
homam_ixc,hold_slack_ns,0.005893
homam_ixc,max_delays_ns,15.111
homam_ixc,period_ns,1.111
homam_ixc,power_mw,394.84
homam_ixc,setup_slack_ns,0.002674
homam_ixc,synth_cells,22824
homam_ixc,timed_endpoints,39827
homam_ixc,wire_length_um,1.53829e+06
homam_ixc_b,bench_hit_latency_cycles,10
homam_ixc_b,bench_msteps_per_s,7200
homam_ixc_b,cell_area_um2,7834.59
homam_ixc_b,core_area_um2,289865
homam_ixc_b,die_area_um2,342068
homam_ixc_b,excepted_endpoints,265
homam_ixc_b,exceptions,24
homam_ixc_b,hold_slack_ns,0.005893
homam_ixc_b,max_delays_ns,15.111
homam_ixc_b,period_ns,1.111
homam_ixc_b,power_mw,395.603
homam_ixc_b,setup_slack_ns,0.002513
homam_ixc_b,synth_cells,22824
homam_ixc_b,timed_endpoints,39827
homam_ixc_b,wire_length_um,1.53829e+06
ixc_slice,bench_hit_latency_cycles,10
ixc_slice,bench_msteps_per_s,7200
ixc_slice,cell_area_um2,4949.88
ixc_slice,core_area_um2,22376.2
ixc_slice,die_area_um2,23607.9
ixc_slice,excepted_endpoints,0
ixc_slice,exceptions,2
ixc_slice,hold_slack_ns,0.008732
ixc_slice,period_ns,1.111
ixc_slice,power_mw,47.5852
ixc_slice,setup_slack_ns,0.034144
ixc_slice,synth_cells,27059
ixc_slice,timed_endpoints,21422
ixc_slice,wire_length_um,385446
ixc_slice_b,bench_hit_latency_cycles,10
ixc_slice_b,bench_msteps_per_s,7200
ixc_slice_b,cell_area_um2,4991.11
ixc_slice_b,cells_moved_or_removed,275
ixc_slice_b,core_area_um2,22376.2
ixc_slice_b,die_area_um2,23607.9
ixc_slice_b,excepted_endpoints,0
ixc_slice_b,exceptions,2
ixc_slice_b,hold_slack_ns,0.00661
ixc_slice_b,period_ns,1.111
ixc_slice_b,power_mw,47.6452
ixc_slice_b,registers_removed,6
ixc_slice_b,setup_slack_ns,0.007495
ixc_slice_b,synth_cells,27100
ixc_slice_b,timed_endpoints,21398
ixc_slice_b,wire_length_um,405596
