name,figure,value
input_scheduler,bench_cycles,12111
input_scheduler,bench_grants_per_slot,16
input_scheduler,bench_workload_end_ns,14985.1
input_scheduler,bench_workload_start_ns,7279.5
input_scheduler,cell_area_um2,1981.16
input_scheduler,core_area_um2,7658.12
input_scheduler,die_area_um2,8010.37
input_scheduler,excepted_endpoints,0
input_scheduler,exceptions,4
input_scheduler,hold_slack_ns,0.010344
input_scheduler,period_ns,1.205
input_scheduler,power_mw,31.9573
input_scheduler,setup_slack_ns,0.015844
input_scheduler,synth_cells,11315
input_scheduler,timed_endpoints,15396
input_scheduler,wire_length_um,97527.5
input_scheduler_112g,bench_cycles,12738
input_scheduler_112g,bench_grants_per_slot,16
input_scheduler_112g,bench_workload_end_ns,14996.7
input_scheduler_112g,bench_workload_start_ns,7713.5
input_scheduler_112g,cell_area_um2,2018.91
input_scheduler_112g,core_area_um2,7658.12
input_scheduler_112g,die_area_um2,8010.37
input_scheduler_112g,excepted_endpoints,0
input_scheduler_112g,exceptions,4
input_scheduler_112g,hold_slack_ns,0.012851
input_scheduler_112g,period_ns,1.1377
input_scheduler_112g,power_mw,33.2508
input_scheduler_112g,setup_slack_ns,0.014403
input_scheduler_112g,synth_cells,11702
input_scheduler_112g,timed_endpoints,15540
input_scheduler_112g,wire_length_um,104197
input_scheduler_b0,bench_cycles,12111
input_scheduler_b0,bench_grants_per_slot,16
input_scheduler_b0,bench_workload_end_ns,14985.1
input_scheduler_b0,bench_workload_start_ns,7279.5
input_scheduler_b0,cell_area_um2,2030.73
input_scheduler_b0,core_area_um2,7658.12
input_scheduler_b0,die_area_um2,8010.37
input_scheduler_b0,excepted_endpoints,0
input_scheduler_b0,exceptions,4
input_scheduler_b0,hold_slack_ns,0.007283
input_scheduler_b0,period_ns,1.205
input_scheduler_b0,power_mw,31.9935
input_scheduler_b0,setup_slack_ns,0.022519
input_scheduler_b0,synth_cells,11825
input_scheduler_b0,timed_endpoints,17850
input_scheduler_b0,wire_length_um,96553.8
input_scheduler_compact,bench_cycles,12111
input_scheduler_compact,bench_grants_per_slot,16
input_scheduler_compact,bench_workload_end_ns,14985.1
input_scheduler_compact,bench_workload_start_ns,7279.5
input_scheduler_compact,cell_area_um2,2026.98
input_scheduler_compact,core_area_um2,6944.86
input_scheduler_compact,die_area_um2,7281.25
input_scheduler_compact,excepted_endpoints,0
input_scheduler_compact,exceptions,4
input_scheduler_compact,hold_slack_ns,0.004895
input_scheduler_compact,period_ns,1.205
input_scheduler_compact,power_mw,31.9738
input_scheduler_compact,setup_slack_ns,0.014971
input_scheduler_compact,synth_cells,11825
input_scheduler_compact,timed_endpoints,17850
input_scheduler_compact,wire_length_um,98789.4
input_scheduler_eco1,bench_cycles,12111
input_scheduler_eco1,bench_grants_per_slot,16
input_scheduler_eco1,bench_workload_end_ns,14985.1
input_scheduler_eco1,bench_workload_start_ns,7279.5
input_scheduler_eco1,cell_area_um2,2017.07
input_scheduler_eco1,core_area_um2,7658.12
input_scheduler_eco1,die_area_um2,8010.37
input_scheduler_eco1,excepted_endpoints,0
input_scheduler_eco1,exceptions,4
input_scheduler_eco1,hold_slack_ns,0.010584
input_scheduler_eco1,period_ns,1.205
input_scheduler_eco1,power_mw,32.0136
input_scheduler_eco1,setup_slack_ns,0.015896
input_scheduler_eco1,synth_cells,11825
input_scheduler_eco1,timed_endpoints,15540
input_scheduler_eco1,wire_length_um,100579
pigfish_arb,bench_cycles,12111
pigfish_arb,bench_grants_per_slot,16
pigfish_arb,bench_workload_end_ns,14985.1
pigfish_arb,bench_workload_start_ns,7279.5
pigfish_arb,cell_area_um2,1171.02
pigfish_arb,core_area_um2,93122.3
pigfish_arb,die_area_um2,93786.8
pigfish_arb,excepted_endpoints,120
pigfish_arb,exceptions,14
pigfish_arb,hold_slack_ns,0.010337
pigfish_arb,max_delays_ns,1.205
pigfish_arb,period_ns,6.4
pigfish_arb,power_mw,265.928
pigfish_arb,setup_slack_ns,0.075264
pigfish_arb,synth_cells,4397
pigfish_arb,timed_endpoints,16941
pigfish_arb,wire_length_um,284019
pigfish_arb_112g,bench_cycles,12111
pigfish_arb_112g,bench_grants_per_slot,16
pigfish_arb_112g,bench_workload_end_ns,14985.1
pigfish_arb_112g,bench_workload_start_ns,7279.5
pigfish_arb_112g,cell_area_um2,1245.66
pigfish_arb_112g,core_area_um2,93122.3
pigfish_arb_112g,die_area_um2,93786.8
pigfish_arb_112g,excepted_endpoints,120
pigfish_arb_112g,exceptions,14
pigfish_arb_112g,hold_slack_ns,0.019505
pigfish_arb_112g,max_delays_ns,1.1377
pigfish_arb_112g,period_ns,6.4
pigfish_arb_112g,power_mw,276.659
pigfish_arb_112g,setup_slack_ns,0.053415
pigfish_arb_112g,synth_cells,4424
pigfish_arb_112g,timed_endpoints,16941
pigfish_arb_112g,wire_length_um,287441
pigfish_arb_b0,bench_cycles,12111
pigfish_arb_b0,bench_grants_per_slot,16
pigfish_arb_b0,bench_workload_end_ns,14985.1
pigfish_arb_b0,bench_workload_start_ns,7279.5
pigfish_arb_b0,cell_area_um2,1237.52
pigfish_arb_b0,core_area_um2,93122.3
pigfish_arb_b0,die_area_um2,93786.8
pigfish_arb_b0,excepted_endpoints,120
pigfish_arb_b0,exceptions,13
pigfish_arb_b0,hold_slack_ns,0.020265
pigfish_arb_b0,max_delays_ns,1.205
pigfish_arb_b0,period_ns,6.4
pigfish_arb_b0,power_mw,266.341
pigfish_arb_b0,setup_slack_ns,0.070584
pigfish_arb_b0,synth_cells,4434
pigfish_arb_b0,timed_endpoints,18401
pigfish_arb_b0,wire_length_um,288793
pigfish_arb_compact,bench_cycles,12111
pigfish_arb_compact,bench_grants_per_slot,16
pigfish_arb_compact,bench_workload_end_ns,14985.1
pigfish_arb_compact,bench_workload_start_ns,7279.5
pigfish_arb_compact,cell_area_um2,1263.68
pigfish_arb_compact,core_area_um2,85887.9
pigfish_arb_compact,die_area_um2,86525.2
pigfish_arb_compact,excepted_endpoints,120
pigfish_arb_compact,exceptions,13
pigfish_arb_compact,hold_slack_ns,0.022566
pigfish_arb_compact,max_delays_ns,1.205
pigfish_arb_compact,period_ns,6.4
pigfish_arb_compact,power_mw,266.22
pigfish_arb_compact,setup_slack_ns,0.054426
pigfish_arb_compact,synth_cells,4445
pigfish_arb_compact,timed_endpoints,18401
pigfish_arb_compact,wire_length_um,276563
pigfish_arb_eco1,bench_cycles,12111
pigfish_arb_eco1,bench_grants_per_slot,16
pigfish_arb_eco1,bench_workload_end_ns,14985.1
pigfish_arb_eco1,bench_workload_start_ns,7279.5
pigfish_arb_eco1,cell_area_um2,1171.02
pigfish_arb_eco1,core_area_um2,93122.3
pigfish_arb_eco1,die_area_um2,93786.8
pigfish_arb_eco1,excepted_endpoints,120
pigfish_arb_eco1,exceptions,14
pigfish_arb_eco1,hold_slack_ns,0.010337
pigfish_arb_eco1,max_delays_ns,1.205
pigfish_arb_eco1,period_ns,6.4
pigfish_arb_eco1,power_mw,266.38
pigfish_arb_eco1,setup_slack_ns,0.075312
pigfish_arb_eco1,synth_cells,4397
pigfish_arb_eco1,timed_endpoints,16941
pigfish_arb_eco1,wire_length_um,284019
