name,figure,value
alkaid_wfq,bench_cycles,3902
alkaid_wfq,bench_grant_rate_24,1
alkaid_wfq,bench_grant_rate_peak,1
alkaid_wfq,bench_grant_rate_scarce_ph,0.934
alkaid_wfq,bench_idle_latency_cycles,19
alkaid_wfq,bench_large_head_grants,2
alkaid_wfq,bench_lone_interval_cycles,13
alkaid_wfq,bench_posted_rate_min_pd,0.208
alkaid_wfq,bench_posted_rate_scarce_ph,0.1
alkaid_wfq,bench_read_rate_scarce_npd,0.3527
alkaid_wfq,bench_steady_end_ns,3121
alkaid_wfq,bench_steady_start_ns,1121
alkaid_wfq,bench_tag_loop_cycles,8
alkaid_wfq,cell_area_um2,12368
alkaid_wfq,core_area_um2,36159
alkaid_wfq,die_area_um2,37330
alkaid_wfq,excepted_endpoints,0
alkaid_wfq,exceptions,2
alkaid_wfq,hold_slack_ns,0.006786
alkaid_wfq,period_ns,1
alkaid_wfq,power_mw,44.4705
alkaid_wfq,setup_slack_ns,0.055365
alkaid_wfq,synth_cells,69578
alkaid_wfq,timed_endpoints,60256
alkaid_wfq,wire_length_um,654999
alkaid_wfq128,bench_cycles,4483
alkaid_wfq128,bench_grant_rate_24,1
alkaid_wfq128,bench_grant_rate_peak,1
alkaid_wfq128,bench_grant_rate_scarce_ph,0.948
alkaid_wfq128,bench_idle_latency_cycles,19
alkaid_wfq128,bench_large_head_grants,2
alkaid_wfq128,bench_lone_interval_cycles,13
alkaid_wfq128,bench_posted_rate_min_pd,0.206
alkaid_wfq128,bench_posted_rate_scarce_ph,0.1
alkaid_wfq128,bench_read_rate_scarce_npd,0.3493
alkaid_wfq128,bench_steady_end_ns,3449
alkaid_wfq128,bench_steady_start_ns,1449
alkaid_wfq128,bench_tag_loop_cycles,8
alkaid_wfq128,cell_area_um2,15205.2
alkaid_wfq128,core_area_um2,41264.9
alkaid_wfq128,die_area_um2,42515.3
alkaid_wfq128,excepted_endpoints,0
alkaid_wfq128,exceptions,2
alkaid_wfq128,hold_slack_ns,0.006555
alkaid_wfq128,period_ns,1
alkaid_wfq128,power_mw,46.3974
alkaid_wfq128,setup_slack_ns,0.059958
alkaid_wfq128,synth_cells,85822
alkaid_wfq128,timed_endpoints,72462
alkaid_wfq128,wire_length_um,787288
alkaid_wfq_1g2,bench_cycles,3902
alkaid_wfq_1g2,bench_grant_rate_24,1
alkaid_wfq_1g2,bench_grant_rate_peak,1
alkaid_wfq_1g2,bench_grant_rate_scarce_ph,0.934
alkaid_wfq_1g2,bench_idle_latency_cycles,19
alkaid_wfq_1g2,bench_large_head_grants,2
alkaid_wfq_1g2,bench_lone_interval_cycles,13
alkaid_wfq_1g2,bench_posted_rate_min_pd,0.208
alkaid_wfq_1g2,bench_posted_rate_scarce_ph,0.1
alkaid_wfq_1g2,bench_read_rate_scarce_npd,0.3527
alkaid_wfq_1g2,bench_steady_end_ns,2603
alkaid_wfq_1g2,bench_steady_start_ns,935
alkaid_wfq_1g2,bench_tag_loop_cycles,8
alkaid_wfq_1g2,cell_area_um2,12602.8
alkaid_wfq_1g2,core_area_um2,36159
alkaid_wfq_1g2,die_area_um2,37330
alkaid_wfq_1g2,excepted_endpoints,0
alkaid_wfq_1g2,exceptions,2
alkaid_wfq_1g2,hold_slack_ns,0.007417
alkaid_wfq_1g2,period_ns,0.833
alkaid_wfq_1g2,power_mw,53.3446
alkaid_wfq_1g2,setup_slack_ns,0.018142
alkaid_wfq_1g2,synth_cells,69578
alkaid_wfq_1g2,timed_endpoints,60256
alkaid_wfq_1g2,wire_length_um,653271
