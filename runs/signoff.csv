name,figure,value
read_lane,bench_block_cycles,640
read_lane,bench_verify_latency,45
read_lane,cell_area_um2,296344
read_lane,core_area_um2,1.00377e+06
read_lane,die_area_um2,1.02864e+06
read_lane,excepted_endpoints,0
read_lane,exceptions,4
read_lane,hold_slack_ns,0.018609
read_lane,period_ns,8.695
read_lane,power_mw,14.9227
read_lane,setup_slack_ns,0.267417
read_lane,synth_cells,15621
read_lane,timed_endpoints,13262
read_lane,wire_length_um,888534
read_lane_125,bench_block_cycles,640
read_lane_125,bench_verify_latency,46
read_lane_125,cell_area_um2,300886
read_lane_125,core_area_um2,1.00753e+06
read_lane_125,die_area_um2,1.03244e+06
read_lane_125,excepted_endpoints,0
read_lane_125,exceptions,4
read_lane_125,hold_slack_ns,0.040908
read_lane_125,period_ns,8
read_lane_125,power_mw,17.1353
read_lane_125,setup_slack_ns,0.264011
read_lane_125,synth_cells,16154
read_lane_125,timed_endpoints,13452
read_lane_125,wire_length_um,923619
read_lane_lp,bench_block_cycles,640
read_lane_lp,bench_verify_latency,45
read_lane_lp,cell_area_um2,306479
read_lane_lp,core_area_um2,1.01129e+06
read_lane_lp,die_area_um2,1.03623e+06
read_lane_lp,excepted_endpoints,0
read_lane_lp,exceptions,4
read_lane_lp,hold_slack_ns,0.0378
read_lane_lp,period_ns,8.695
read_lane_lp,power_mw,10.3457
read_lane_lp,setup_slack_ns,0.176885
read_lane_lp,synth_cells,15884
read_lane_lp,timed_endpoints,13546
read_lane_lp,wire_length_um,905270
reschen_raw,bench_block_cycles,640
reschen_raw,bench_verify_latency,45
reschen_raw,cell_area_um2,411776
reschen_raw,core_area_um2,6.6796e+06
reschen_raw,die_area_um2,6.74203e+06
reschen_raw,excepted_endpoints,337
reschen_raw,exceptions,15
reschen_raw,hold_slack_ns,0.064801
reschen_raw,max_delays_ns,66.085
reschen_raw,period_ns,8.695
reschen_raw,power_mw,84.0383
reschen_raw,setup_slack_ns,0.337512
reschen_raw,synth_cells,18729
reschen_raw,timed_endpoints,15322
reschen_raw,wire_length_um,1.97202e+06
reschen_raw_125,bench_block_cycles,640
reschen_raw_125,bench_verify_latency,46
reschen_raw_125,cell_area_um2,421578
reschen_raw_125,core_area_um2,6.6796e+06
reschen_raw_125,die_area_um2,6.74203e+06
reschen_raw_125,excepted_endpoints,335
reschen_raw_125,exceptions,15
reschen_raw_125,hold_slack_ns,0.040548
reschen_raw_125,max_delays_ns,64
reschen_raw_125,period_ns,8
reschen_raw_125,power_mw,97.9361
reschen_raw_125,setup_slack_ns,0.272482
reschen_raw_125,synth_cells,18945
reschen_raw_125,timed_endpoints,15761
reschen_raw_125,wire_length_um,1.95121e+06
reschen_raw_compact,bench_block_cycles,640
reschen_raw_compact,bench_verify_latency,45
reschen_raw_compact,cell_area_um2,421766
reschen_raw_compact,core_area_um2,5.58307e+06
reschen_raw_compact,die_area_um2,5.64034e+06
reschen_raw_compact,excepted_endpoints,335
reschen_raw_compact,exceptions,15
reschen_raw_compact,hold_slack_ns,0.035301
reschen_raw_compact,max_delays_ns,66.085
reschen_raw_compact,period_ns,8.695
reschen_raw_compact,power_mw,46.8314
reschen_raw_compact,setup_slack_ns,0.212418
reschen_raw_compact,synth_cells,17893
reschen_raw_compact,timed_endpoints,15309
reschen_raw_compact,wire_length_um,1.80673e+06
reschen_raw_eco1,bench_block_cycles,640
reschen_raw_eco1,bench_verify_latency,45
reschen_raw_eco1,cell_area_um2,411776
reschen_raw_eco1,core_area_um2,6.6796e+06
reschen_raw_eco1,die_area_um2,6.74203e+06
reschen_raw_eco1,excepted_endpoints,337
reschen_raw_eco1,exceptions,15
reschen_raw_eco1,hold_slack_ns,0.064355
reschen_raw_eco1,max_delays_ns,66.085
reschen_raw_eco1,period_ns,8.695
reschen_raw_eco1,power_mw,84.0392
reschen_raw_eco1,setup_slack_ns,0.336515
reschen_raw_eco1,synth_cells,18721
reschen_raw_eco1,timed_endpoints,15322
reschen_raw_eco1,wire_length_um,1.97362e+06
reschen_raw_lp,bench_block_cycles,640
reschen_raw_lp,bench_verify_latency,45
reschen_raw_lp,cell_area_um2,418393
reschen_raw_lp,core_area_um2,6.6796e+06
reschen_raw_lp,die_area_um2,6.74203e+06
reschen_raw_lp,excepted_endpoints,337
reschen_raw_lp,exceptions,15
reschen_raw_lp,hold_slack_ns,0.030722
reschen_raw_lp,max_delays_ns,66.085
reschen_raw_lp,period_ns,8.695
reschen_raw_lp,power_mw,46.9238
reschen_raw_lp,setup_slack_ns,0.511848
reschen_raw_lp,synth_cells,17893
reschen_raw_lp,timed_endpoints,15310
reschen_raw_lp,wire_length_um,1.95038e+06
