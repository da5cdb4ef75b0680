name,figure,value
hga_slice,bench_flat_field_gpix_per_s,1.0625
hga_slice,bench_pixel_latency_cycles,21
hga_slice,cell_area_um2,7094.74
hga_slice,core_area_um2,17934.6
hga_slice,die_area_um2,18312.5
hga_slice,excepted_endpoints,0
hga_slice,exceptions,1
hga_slice,hold_slack_ns,0.009969
hga_slice,period_ns,0.9412
hga_slice,power_mw,23.1612
hga_slice,setup_slack_ns,0.040494
hga_slice,synth_cells,36069
hga_slice,timed_endpoints,40294
hga_slice,wire_length_um,323010
hga_slice_a1,bench_flat_field_gpix_per_s,1.0625
hga_slice_a1,bench_pixel_latency_cycles,21
hga_slice_a1,cell_area_um2,7094.74
hga_slice_a1,core_area_um2,17934.6
hga_slice_a1,die_area_um2,18312.5
hga_slice_a1,excepted_endpoints,0
hga_slice_a1,exceptions,1
hga_slice_a1,hold_slack_ns,0.009969
hga_slice_a1,period_ns,0.9412
hga_slice_a1,power_mw,23.1582
hga_slice_a1,setup_slack_ns,0.040495
hga_slice_a1,synth_cells,35741
hga_slice_a1,timed_endpoints,40294
hga_slice_a1,wire_length_um,323073
hga_top,bench_flat_field_gpix_per_s,1.0625
hga_top,bench_pixel_latency_cycles,21
hga_top,cell_area_um2,1606.91
hga_top,core_area_um2,192548
hga_top,die_area_um2,194567
hga_top,excepted_endpoints,344
hga_top,exceptions,7
hga_top,hold_slack_ns,0.006933
hga_top,max_delays_ns,0.94
hga_top,period_ns,0.9412
hga_top,power_mw,188.382
hga_top,setup_slack_ns,0.056062
hga_top,synth_cells,4765
hga_top,timed_endpoints,8622
hga_top,wire_length_um,644612
hga_top_a1,bench_flat_field_gpix_per_s,1.0625
hga_top_a1,bench_pixel_latency_cycles,21
hga_top_a1,cell_area_um2,1606.91
hga_top_a1,core_area_um2,192548
hga_top_a1,die_area_um2,194567
hga_top_a1,excepted_endpoints,344
hga_top_a1,exceptions,7
hga_top_a1,hold_slack_ns,0.006933
hga_top_a1,max_delays_ns,0.94
hga_top_a1,period_ns,0.9412
hga_top_a1,power_mw,188.346
hga_top_a1,setup_slack_ns,0.056062
hga_top_a1,synth_cells,4765
hga_top_a1,timed_endpoints,8622
hga_top_a1,wire_length_um,644612
hga_top_eco,bench_flat_field_gpix_per_s,1.0625
hga_top_eco,bench_pixel_latency_cycles,21
hga_top_eco,cell_area_um2,1661.01
hga_top_eco,core_area_um2,192548
hga_top_eco,die_area_um2,194567
hga_top_eco,eco_cells_changed,703
hga_top_eco,excepted_endpoints,344
hga_top_eco,exceptions,7
hga_top_eco,hold_slack_ns,0.006969
hga_top_eco,max_delays_ns,0.94
hga_top_eco,period_ns,0.9412
hga_top_eco,power_mw,188.393
hga_top_eco,setup_slack_ns,0.038127
hga_top_eco,synth_cells,4765
hga_top_eco,timed_endpoints,8622
hga_top_eco,wire_length_um,685368
