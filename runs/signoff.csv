name,figure,value
read_lane,bench_block_cycles,640
read_lane,bench_verify_latency,45
read_lane,cell_area_um2,290366
read_lane,core_area_um2,992491
read_lane,die_area_um2,1.01725e+06
read_lane,excepted_endpoints,0
read_lane,exceptions,4
read_lane,hold_slack_ns,0.009685
read_lane,period_ns,8.695
read_lane,power_mw,14.8445
read_lane,setup_slack_ns,0.224812
read_lane,synth_cells,15368
read_lane,timed_endpoints,13188
read_lane,wire_length_um,863353
reschen_raw,bench_block_cycles,640
reschen_raw,bench_verify_latency,45
reschen_raw,cell_area_um2,409432
reschen_raw,core_area_um2,6.6796e+06
reschen_raw,die_area_um2,6.74203e+06
reschen_raw,excepted_endpoints,335
reschen_raw,exceptions,15
reschen_raw,hold_slack_ns,0.035763
reschen_raw,max_delays_ns,66.085
reschen_raw,period_ns,8.695
reschen_raw,power_mw,84.0392
reschen_raw,setup_slack_ns,0.441112
reschen_raw,synth_cells,18729
reschen_raw,timed_endpoints,15321
reschen_raw,wire_length_um,1.96402e+06
