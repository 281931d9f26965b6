name,figure,value
alkaid_wfq,bench_cycles,3900
alkaid_wfq,bench_grant_rate_24,1
alkaid_wfq,bench_grant_rate_peak,1
alkaid_wfq,bench_grant_rate_scarce_ph,0.9407
alkaid_wfq,bench_idle_latency_cycles,19
alkaid_wfq,bench_large_head_grants,2
alkaid_wfq,bench_lone_interval_cycles,13
alkaid_wfq,bench_posted_rate_min_pd,0.2087
alkaid_wfq,bench_posted_rate_scarce_ph,0.1
alkaid_wfq,bench_read_rate_scarce_npd,0.3547
alkaid_wfq,bench_steady_end_ns,3121
alkaid_wfq,bench_steady_start_ns,1121
alkaid_wfq,bench_tag_loop_cycles,8
alkaid_wfq,cell_area_um2,12323.9
alkaid_wfq,core_area_um2,36159
alkaid_wfq,die_area_um2,37330
alkaid_wfq,excepted_endpoints,0
alkaid_wfq,exceptions,2
alkaid_wfq,hold_slack_ns,0.003678
alkaid_wfq,period_ns,1
alkaid_wfq,power_mw,44.4463
alkaid_wfq,setup_slack_ns,0.060529
alkaid_wfq,synth_cells,69455
alkaid_wfq,timed_endpoints,60280
alkaid_wfq,wire_length_um,658711
alkaid_wfq128,bench_cycles,4485
alkaid_wfq128,bench_grant_rate_24,1
alkaid_wfq128,bench_grant_rate_peak,1
alkaid_wfq128,bench_grant_rate_scarce_ph,0.948
alkaid_wfq128,bench_idle_latency_cycles,19
alkaid_wfq128,bench_large_head_grants,2
alkaid_wfq128,bench_lone_interval_cycles,13
alkaid_wfq128,bench_posted_rate_min_pd,0.202
alkaid_wfq128,bench_posted_rate_scarce_ph,0.1
alkaid_wfq128,bench_read_rate_scarce_npd,0.3473
alkaid_wfq128,bench_steady_end_ns,3449
alkaid_wfq128,bench_steady_start_ns,1449
alkaid_wfq128,bench_tag_loop_cycles,8
alkaid_wfq128,cell_area_um2,15264.1
alkaid_wfq128,core_area_um2,41264.9
alkaid_wfq128,die_area_um2,42515.3
alkaid_wfq128,excepted_endpoints,0
alkaid_wfq128,exceptions,2
alkaid_wfq128,hold_slack_ns,0.007859
alkaid_wfq128,period_ns,1
alkaid_wfq128,power_mw,46.5048
alkaid_wfq128,setup_slack_ns,0.050845
alkaid_wfq128,synth_cells,86436
alkaid_wfq128,timed_endpoints,72486
alkaid_wfq128,wire_length_um,803890
alkaid_wfq_1g2,bench_cycles,3900
alkaid_wfq_1g2,bench_grant_rate_24,1
alkaid_wfq_1g2,bench_grant_rate_peak,1
alkaid_wfq_1g2,bench_grant_rate_scarce_ph,0.9407
alkaid_wfq_1g2,bench_idle_latency_cycles,19
alkaid_wfq_1g2,bench_large_head_grants,2
alkaid_wfq_1g2,bench_lone_interval_cycles,13
alkaid_wfq_1g2,bench_posted_rate_min_pd,0.2087
alkaid_wfq_1g2,bench_posted_rate_scarce_ph,0.1
alkaid_wfq_1g2,bench_read_rate_scarce_npd,0.3547
alkaid_wfq_1g2,bench_steady_end_ns,2603
alkaid_wfq_1g2,bench_steady_start_ns,935
alkaid_wfq_1g2,bench_tag_loop_cycles,8
alkaid_wfq_1g2,cell_area_um2,12682.6
alkaid_wfq_1g2,core_area_um2,36159
alkaid_wfq_1g2,die_area_um2,37330
alkaid_wfq_1g2,excepted_endpoints,0
alkaid_wfq_1g2,exceptions,2
alkaid_wfq_1g2,hold_slack_ns,0.006611
alkaid_wfq_1g2,period_ns,0.833
alkaid_wfq_1g2,power_mw,53.5005
alkaid_wfq_1g2,setup_slack_ns,0.007502
alkaid_wfq_1g2,synth_cells,69455
alkaid_wfq_1g2,timed_endpoints,60280
alkaid_wfq_1g2,wire_length_um,658056
