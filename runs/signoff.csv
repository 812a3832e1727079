name,figure,value
ifu,bench_decode_bubbles,667
ifu,bench_decode_ipc,2
ifu,bench_fetch_gbps,14.4
ifu,bench_redirect_cycles,7
ifu,bench_taken_branch_cycles,5
ifu,cell_area_um2,10107.4
ifu,core_area_um2,25985.5
ifu,die_area_um2,27435.6
ifu,excepted_endpoints,1310
ifu,exceptions,11
ifu,hold_slack_ns,0.006197
ifu,max_delays_ns,7.333
ifu,period_ns,1.111
ifu,power_mw,76.8432
ifu,setup_slack_ns,0.006529
ifu,synth_cells,69261
ifu,timed_endpoints,31530
ifu,wire_length_um,686703
ifu_b0,bench_decode_bubbles,667
ifu_b0,bench_decode_ipc,2
ifu_b0,bench_fetch_gbps,14.4
ifu_b0,bench_redirect_cycles,7
ifu_b0,bench_taken_branch_cycles,5
ifu_b0,cell_area_um2,9775.31
ifu_b0,core_area_um2,25985.5
ifu_b0,die_area_um2,27435.6
ifu_b0,excepted_endpoints,1316
ifu_b0,exceptions,11
ifu_b0,hold_slack_ns,0.002693
ifu_b0,max_delays_ns,7.333
ifu_b0,period_ns,1.111
ifu_b0,power_mw,76.0858
ifu_b0,setup_slack_ns,0.005733
ifu_b0,synth_cells,64261
ifu_b0,timed_endpoints,29732
ifu_b0,wire_length_um,692806
