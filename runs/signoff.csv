name,figure,value
rpm_slice,bench_completion_to_ready_cycles,4
rpm_slice,bench_down_gbps,79.78
rpm_slice,bench_switch_down_gbps,108.84
rpm_slice,bench_switch_up_gbps,108.84
rpm_slice,bench_up_gbps,79.37
rpm_slice,cell_area_um2,5352.93
rpm_slice,core_area_um2,21030.7
rpm_slice,die_area_um2,21701.1
rpm_slice,excepted_endpoints,512
rpm_slice,exceptions,20
rpm_slice,hold_slack_ns,0.005177
rpm_slice,max_delays_ns,1.176
rpm_slice,period_ns,1.176
rpm_slice,power_mw,46.6577
rpm_slice,setup_slack_ns,0.084226
rpm_slice,synth_cells,25565
rpm_slice,timed_endpoints,29842
rpm_slice,wire_length_um,230494
rpm_slice_b0,bench_completion_to_ready_cycles,4
rpm_slice_b0,bench_down_gbps,80
rpm_slice_b0,bench_switch_down_gbps,108.84
rpm_slice_b0,bench_switch_up_gbps,108.84
rpm_slice_b0,bench_up_gbps,79.44
rpm_slice_b0,cell_area_um2,5352.93
rpm_slice_b0,core_area_um2,21030.7
rpm_slice_b0,die_area_um2,21701.1
rpm_slice_b0,excepted_endpoints,512
rpm_slice_b0,exceptions,20
rpm_slice_b0,hold_slack_ns,0.005177
rpm_slice_b0,max_delays_ns,1.176
rpm_slice_b0,period_ns,1.176
rpm_slice_b0,power_mw,46.6424
rpm_slice_b0,setup_slack_ns,0.084226
rpm_slice_b0,synth_cells,25514
rpm_slice_b0,timed_endpoints,29842
rpm_slice_b0,wire_length_um,230627
rpm_top,bench_completion_to_ready_cycles,4
rpm_top,bench_down_gbps,79.78
rpm_top,bench_switch_down_gbps,108.84
rpm_top,bench_switch_up_gbps,108.84
rpm_top,bench_up_gbps,79.37
rpm_top,cell_area_um2,6471.51
rpm_top,core_area_um2,117839
rpm_top,die_area_um2,119377
rpm_top,excepted_endpoints,48
rpm_top,exceptions,12
rpm_top,hold_slack_ns,0.005659
rpm_top,max_delays_ns,1.176
rpm_top,period_ns,1.176
rpm_top,power_mw,231.922
rpm_top,setup_slack_ns,0.010194
rpm_top,synth_cells,32722
rpm_top,timed_endpoints,31870
rpm_top,wire_length_um,438179
rpm_top_b0,bench_completion_to_ready_cycles,4
rpm_top_b0,bench_down_gbps,80
rpm_top_b0,bench_switch_down_gbps,108.84
rpm_top_b0,bench_switch_up_gbps,108.84
rpm_top_b0,bench_up_gbps,79.44
rpm_top_b0,cell_area_um2,6471.51
rpm_top_b0,core_area_um2,117839
rpm_top_b0,die_area_um2,119377
rpm_top_b0,excepted_endpoints,48
rpm_top_b0,exceptions,12
rpm_top_b0,hold_slack_ns,0.005659
rpm_top_b0,max_delays_ns,1.176
rpm_top_b0,period_ns,1.176
rpm_top_b0,power_mw,231.732
rpm_top_b0,setup_slack_ns,-0.053171
rpm_top_b0,synth_cells,32509
rpm_top_b0,timed_endpoints,31870
rpm_top_b0,wire_length_um,438620
