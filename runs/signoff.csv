name,figure,value
hga_slice,bench_flat_field_gpix_per_s,1.0625
hga_slice,bench_pixel_latency_cycles,21
hga_slice,cell_area_um2,7227.95
hga_slice,core_area_um2,17934.6
hga_slice,die_area_um2,18312.5
hga_slice,excepted_endpoints,0
hga_slice,exceptions,1
hga_slice,hold_slack_ns,0.00475
hga_slice,period_ns,0.9412
hga_slice,power_mw,22.6198
hga_slice,setup_slack_ns,0.031706
hga_slice,synth_cells,37696
hga_slice,timed_endpoints,40314
hga_slice,wire_length_um,338504
hga_slice_a1,bench_flat_field_gpix_per_s,1.0625
hga_slice_a1,bench_pixel_latency_cycles,21
hga_slice_a1,cell_area_um2,7227.95
hga_slice_a1,core_area_um2,17934.6
hga_slice_a1,die_area_um2,18312.5
hga_slice_a1,excepted_endpoints,0
hga_slice_a1,exceptions,1
hga_slice_a1,hold_slack_ns,0.004743
hga_slice_a1,period_ns,0.9412
hga_slice_a1,power_mw,22.6171
hga_slice_a1,setup_slack_ns,0.031187
hga_slice_a1,synth_cells,37498
hga_slice_a1,timed_endpoints,40314
hga_slice_a1,wire_length_um,338843
hga_slice_a1_fast,bench_flat_field_gpix_per_s,1.1881
hga_slice_a1_fast,bench_pixel_latency_cycles,21
hga_slice_a1_fast,cell_area_um2,7227.95
hga_slice_a1_fast,core_area_um2,17934.6
hga_slice_a1_fast,die_area_um2,18312.5
hga_slice_a1_fast,excepted_endpoints,0
hga_slice_a1_fast,exceptions,1
hga_slice_a1_fast,hold_slack_ns,0.004743
hga_slice_a1_fast,period_ns,0.8417
hga_slice_a1_fast,power_mw,23.8454
hga_slice_a1_fast,setup_slack_ns,0.031687
hga_slice_a1_fast,synth_cells,37498
hga_slice_a1_fast,timed_endpoints,40314
hga_slice_a1_fast,wire_length_um,338843
hga_slice_fast,bench_flat_field_gpix_per_s,1.1881
hga_slice_fast,bench_pixel_latency_cycles,21
hga_slice_fast,cell_area_um2,7227.95
hga_slice_fast,core_area_um2,17934.6
hga_slice_fast,die_area_um2,18312.5
hga_slice_fast,excepted_endpoints,0
hga_slice_fast,exceptions,1
hga_slice_fast,hold_slack_ns,0.00475
hga_slice_fast,period_ns,0.8417
hga_slice_fast,power_mw,23.8483
hga_slice_fast,setup_slack_ns,0.032206
hga_slice_fast,synth_cells,37696
hga_slice_fast,timed_endpoints,40314
hga_slice_fast,wire_length_um,338504
hga_top,bench_flat_field_gpix_per_s,1.0625
hga_top,bench_pixel_latency_cycles,21
hga_top,cell_area_um2,1647.77
hga_top,core_area_um2,192548
hga_top,die_area_um2,194567
hga_top,excepted_endpoints,344
hga_top,exceptions,7
hga_top,hold_slack_ns,0.013656
hga_top,max_delays_ns,0.94
hga_top,period_ns,0.9412
hga_top,power_mw,184.169
hga_top,setup_slack_ns,0.125328
hga_top,synth_cells,4730
hga_top,timed_endpoints,8622
hga_top,wire_length_um,642729
hga_top_a1,bench_flat_field_gpix_per_s,1.0625
hga_top_a1,bench_pixel_latency_cycles,21
hga_top_a1,cell_area_um2,1647.77
hga_top_a1,core_area_um2,192548
hga_top_a1,die_area_um2,194567
hga_top_a1,excepted_endpoints,344
hga_top_a1,exceptions,7
hga_top_a1,hold_slack_ns,0.013656
hga_top_a1,max_delays_ns,0.94
hga_top_a1,period_ns,0.9412
hga_top_a1,power_mw,184.135
hga_top_a1,setup_slack_ns,0.125274
hga_top_a1,synth_cells,4730
hga_top_a1,timed_endpoints,8622
hga_top_a1,wire_length_um,642729
hga_top_a1_fast,bench_flat_field_gpix_per_s,1.1881
hga_top_a1_fast,bench_pixel_latency_cycles,21
hga_top_a1_fast,cell_area_um2,1647.77
hga_top_a1_fast,core_area_um2,192548
hga_top_a1_fast,die_area_um2,194567
hga_top_a1_fast,excepted_endpoints,344
hga_top_a1_fast,exceptions,7
hga_top_a1_fast,hold_slack_ns,0.013656
hga_top_a1_fast,max_delays_ns,0.84
hga_top_a1_fast,period_ns,0.8417
hga_top_a1_fast,power_mw,194.323
hga_top_a1_fast,setup_slack_ns,0.025774
hga_top_a1_fast,synth_cells,4730
hga_top_a1_fast,timed_endpoints,8622
hga_top_a1_fast,wire_length_um,642729
hga_top_eco,bench_flat_field_gpix_per_s,1.0625
hga_top_eco,bench_pixel_latency_cycles,21
hga_top_eco,cell_area_um2,1731.58
hga_top_eco,core_area_um2,192548
hga_top_eco,die_area_um2,194567
hga_top_eco,eco_cells_changed,401
hga_top_eco,excepted_endpoints,344
hga_top_eco,exceptions,7
hga_top_eco,hold_slack_ns,0.013656
hga_top_eco,max_delays_ns,0.94
hga_top_eco,period_ns,0.9412
hga_top_eco,power_mw,184.178
hga_top_eco,setup_slack_ns,0.032124
hga_top_eco,synth_cells,4730
hga_top_eco,timed_endpoints,8622
hga_top_eco,wire_length_um,683758
hga_top_fast,bench_flat_field_gpix_per_s,1.1881
hga_top_fast,bench_pixel_latency_cycles,21
hga_top_fast,cell_area_um2,1647.77
hga_top_fast,core_area_um2,192548
hga_top_fast,die_area_um2,194567
hga_top_fast,excepted_endpoints,344
hga_top_fast,exceptions,7
hga_top_fast,hold_slack_ns,0.013656
hga_top_fast,max_delays_ns,0.84
hga_top_fast,period_ns,0.8417
hga_top_fast,power_mw,194.36
hga_top_fast,setup_slack_ns,0.025828
hga_top_fast,synth_cells,4730
hga_top_fast,timed_endpoints,8622
hga_top_fast,wire_length_um,642729
