name,figure,value
lsq_slice,bench_accept_pct,100
lsq_slice,bench_fwd_latency_cycles,12
lsq_slice,bench_group_return_pct,99.04
lsq_slice,bench_miss_accept_pct,70.64
lsq_slice,cell_area_um2,6271.97
lsq_slice,core_area_um2,11741.3
lsq_slice,die_area_um2,11857
lsq_slice,excepted_endpoints,0
lsq_slice,exceptions,2
lsq_slice,hold_slack_ns,0.004065
lsq_slice,period_ns,0.8333
lsq_slice,power_mw,23.4057
lsq_slice,setup_slack_ns,0.010493
lsq_slice,synth_cells,29859
lsq_slice,timed_endpoints,34992
lsq_slice,wire_length_um,462504
lsq_slice_eco,bench_accept_pct,100
lsq_slice_eco,bench_fwd_latency_cycles,12
lsq_slice_eco,bench_group_return_pct,99.04
lsq_slice_eco,bench_miss_accept_pct,70.64
lsq_slice_eco,cell_area_um2,6316.45
lsq_slice_eco,core_area_um2,11741.3
lsq_slice_eco,die_area_um2,11857
lsq_slice_eco,excepted_endpoints,0
lsq_slice_eco,exceptions,2
lsq_slice_eco,hold_slack_ns,0.006559
lsq_slice_eco,period_ns,0.8333
lsq_slice_eco,power_mw,23.4717
lsq_slice_eco,setup_slack_ns,0.00549
lsq_slice_eco,synth_cells,29859
lsq_slice_eco,timed_endpoints,34992
lsq_slice_eco,wire_length_um,472977
lsq_top,bench_accept_pct,100
lsq_top,bench_fwd_latency_cycles,12
lsq_top,bench_group_return_pct,99.04
lsq_top,bench_miss_accept_pct,70.64
lsq_top,cell_area_um2,14355
lsq_top,core_area_um2,83132.2
lsq_top,die_area_um2,132973
lsq_top,die_aspect,2
lsq_top,excepted_endpoints,228
lsq_top,exceptions,8
lsq_top,hold_slack_ns,0.001758
lsq_top,max_delays_ns,0.8333
lsq_top,period_ns,0.8333
lsq_top,power_mw,234.89
lsq_top,setup_slack_ns,-0.049799
lsq_top,synth_cells,53194
lsq_top,timed_endpoints,82630
lsq_top,wire_length_um,1.82405e+06
