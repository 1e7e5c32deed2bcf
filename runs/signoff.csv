name,figure,value
bcs_panel,bench_cycles,97611
bcs_panel,bench_frame_cycles,871
bcs_panel,bench_latency_cycles,12
bcs_panel,bench_sweep_cycles,32
bcs_panel,cell_area_um2,3468.3
bcs_panel,core_area_um2,15783.1
bcs_panel,die_area_um2,16462
bcs_panel,excepted_endpoints,0
bcs_panel,exceptions,4
bcs_panel,hold_slack_ns,0.007822
bcs_panel,period_ns,1
bcs_panel,power_mw,33.663
bcs_panel,setup_slack_ns,0.006935
bcs_panel,synth_cells,23233
bcs_panel,timed_endpoints,15180
bcs_panel,wire_length_um,137749
bcs_panel-eco,bench_cycles,97611
bcs_panel-eco,bench_frame_cycles,871
bcs_panel-eco,bench_latency_cycles,12
bcs_panel-eco,bench_sweep_cycles,32
bcs_panel-eco,cell_area_um2,3703.28
bcs_panel-eco,core_area_um2,15783.1
bcs_panel-eco,die_area_um2,16462
bcs_panel-eco,excepted_endpoints,0
bcs_panel-eco,exceptions,4
bcs_panel-eco,hold_slack_ns,0.000227
bcs_panel-eco,period_ns,1
bcs_panel-eco,power_mw,35.269
bcs_panel-eco,setup_slack_ns,0.018869
bcs_panel-eco,synth_cells,25639
bcs_panel-eco,timed_endpoints,14944
bcs_panel-eco,wire_length_um,146343
bcs_top,bench_cycles,97611
bcs_top,bench_frame_cycles,871
bcs_top,bench_latency_cycles,12
bcs_top,bench_sweep_cycles,32
bcs_top,cell_area_um2,2629.26
bcs_top,core_area_um2,102385
bcs_top,die_area_um2,103367
bcs_top,excepted_endpoints,0
bcs_top,exceptions,4
bcs_top,hold_slack_ns,0.005559
bcs_top,period_ns,1
bcs_top,power_mw,160.386
bcs_top,setup_slack_ns,0.031179
bcs_top,synth_cells,15341
bcs_top,timed_endpoints,12938
bcs_top,wire_length_um,164909
bcs_top-eco,bench_cycles,97611
bcs_top-eco,bench_frame_cycles,871
bcs_top-eco,bench_latency_cycles,12
bcs_top-eco,bench_sweep_cycles,32
bcs_top-eco,cell_area_um2,2942.7
bcs_top-eco,core_area_um2,102385
bcs_top-eco,die_area_um2,103367
bcs_top-eco,excepted_endpoints,0
bcs_top-eco,exceptions,4
bcs_top-eco,hold_slack_ns,0.003294
bcs_top-eco,period_ns,1
bcs_top-eco,power_mw,170.709
bcs_top-eco,setup_slack_ns,0.050532
bcs_top-eco,synth_cells,21630
bcs_top-eco,timed_endpoints,12364
bcs_top-eco,wire_length_um,186760
