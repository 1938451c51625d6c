name,figure,value
wcb,bench_full_line_cycles,8.22
wcb,bench_ingress_to_request_cycles,4
wcb,bench_partial_line_cycles,17.36
wcb,bench_random_line_cycles,11.71
wcb,bench_sets_per_bank,8
wcb,bench_snoop_to_data_cycles,5
wcb,bench_snoop_to_response_cycles,3
wcb,cell_area_um2,8673.64
wcb,core_area_um2,22025.4
wcb,die_area_um2,23352.3
wcb,excepted_endpoints,20
wcb,exceptions,8
wcb,full_line_cycles_at_16_sets,4.11
wcb,hold_slack_ns,0.00527
wcb,max_delays_ns,1
wcb,outline_aspect,1.49466
wcb,partial_line_cycles_at_16_sets,8.68
wcb,period_ns,1
wcb,power_mw,45.706
wcb,setup_slack_ns,0.005904
wcb,synth_cells,53598
wcb,timed_endpoints,38001
wcb,wire_length_um,617567
wcb_eco1,bench_full_line_cycles,8.22
wcb_eco1,bench_ingress_to_request_cycles,4
wcb_eco1,bench_partial_line_cycles,17.36
wcb_eco1,bench_random_line_cycles,12.57
wcb_eco1,bench_sets_per_bank,8
wcb_eco1,bench_snoop_to_data_cycles,5
wcb_eco1,bench_snoop_to_response_cycles,3
wcb_eco1,cell_area_um2,8390.12
wcb_eco1,core_area_um2,22025.4
wcb_eco1,die_area_um2,23352.3
wcb_eco1,excepted_endpoints,20
wcb_eco1,exceptions,8
wcb_eco1,full_line_cycles_at_16_sets,4.11
wcb_eco1,hold_slack_ns,0.005202
wcb_eco1,max_delays_ns,1
wcb_eco1,outline_aspect,1.49466
wcb_eco1,partial_line_cycles_at_16_sets,8.68
wcb_eco1,period_ns,1
wcb_eco1,power_mw,45.5643
wcb_eco1,setup_slack_ns,0.007683
wcb_eco1,synth_cells,52296
wcb_eco1,timed_endpoints,37957
wcb_eco1,wire_length_um,581510
wcb_eco2,bench_full_line_cycles,8.22
wcb_eco2,bench_ingress_to_request_cycles,4
wcb_eco2,bench_partial_line_cycles,17.36
wcb_eco2,bench_random_line_cycles,12.57
wcb_eco2,bench_sets_per_bank,8
wcb_eco2,bench_snoop_to_data_cycles,5
wcb_eco2,bench_snoop_to_response_cycles,3
wcb_eco2,cell_area_um2,8479
wcb_eco2,core_area_um2,22025.4
wcb_eco2,die_area_um2,23352.3
wcb_eco2,excepted_endpoints,20
wcb_eco2,exceptions,8
wcb_eco2,full_line_cycles_at_16_sets,4.11
wcb_eco2,hold_slack_ns,0.005202
wcb_eco2,max_delays_ns,1
wcb_eco2,outline_aspect,1.49466
wcb_eco2,partial_line_cycles_at_16_sets,8.68
wcb_eco2,period_ns,1
wcb_eco2,power_mw,45.5655
wcb_eco2,setup_slack_ns,0.007625
wcb_eco2,synth_cells,52296
wcb_eco2,timed_endpoints,37957
wcb_eco2,wire_length_um,582751
wcb_eco3,bench_full_line_cycles,8.22
wcb_eco3,bench_ingress_to_request_cycles,4
wcb_eco3,bench_partial_line_cycles,17.36
wcb_eco3,bench_random_line_cycles,12.57
wcb_eco3,bench_sets_per_bank,8
wcb_eco3,bench_snoop_to_data_cycles,5
wcb_eco3,bench_snoop_to_response_cycles,3
wcb_eco3,cell_area_um2,8479
wcb_eco3,core_area_um2,22025.4
wcb_eco3,die_area_um2,23352.3
wcb_eco3,excepted_endpoints,20
wcb_eco3,exceptions,8
wcb_eco3,full_line_cycles_at_16_sets,4.11
wcb_eco3,hold_slack_ns,0.005202
wcb_eco3,max_delays_ns,1
wcb_eco3,outline_aspect,1.49466
wcb_eco3,partial_line_cycles_at_16_sets,8.68
wcb_eco3,period_ns,1
wcb_eco3,power_mw,45.5658
wcb_eco3,setup_slack_ns,0.007625
wcb_eco3,synth_cells,52370
wcb_eco3,timed_endpoints,37957
wcb_eco3,wire_length_um,582920
