name,figure,value
rcb,bench_adder_lanes,4
rcb,bench_distinct_entry_rate,1
rcb,bench_same_entry_rate,0.25
rcb,bench_sequential_rate,0.483
rcb,cell_area_um2,6483.61
rcb,core_area_um2,13519.9
rcb,die_area_um2,14568.2
rcb,distinct_entry_rate_per_four_lanes,1
rcb,excepted_endpoints,292
rcb,exceptions,14
rcb,hold_slack_ns,0.004513
rcb,max_delays_ns,1.176
rcb,period_ns,1.176
rcb,power_mw,55.3058
rcb,setup_slack_ns,0.081525
rcb,synth_cells,35627
rcb,timed_endpoints,36192
rcb,wire_length_um,263929
rcb-a1,bench_adder_lanes,4
rcb-a1,bench_distinct_entry_rate,1
rcb-a1,bench_same_entry_rate,0.25
rcb-a1,bench_sequential_rate,0.483
rcb-a1,cell_area_um2,6483.61
rcb-a1,core_area_um2,13519.9
rcb-a1,die_area_um2,14568.2
rcb-a1,distinct_entry_rate_per_four_lanes,1
rcb-a1,excepted_endpoints,292
rcb-a1,exceptions,14
rcb-a1,hold_slack_ns,0.004513
rcb-a1,max_delays_ns,1.176
rcb-a1,period_ns,1.176
rcb-a1,power_mw,55.3065
rcb-a1,setup_slack_ns,0.081525
rcb-a1,synth_cells,35445
rcb-a1,timed_endpoints,36192
rcb-a1,wire_length_um,264034
rcb-b0,bench_adder_lanes,4
rcb-b0,bench_distinct_entry_rate,1
rcb-b0,bench_same_entry_rate,0.25
rcb-b0,bench_sequential_rate,0.483
rcb-b0,cell_area_um2,6495.2
rcb-b0,core_area_um2,13519.9
rcb-b0,die_area_um2,14568.2
rcb-b0,distinct_entry_rate_per_four_lanes,1
rcb-b0,excepted_endpoints,292
rcb-b0,exceptions,14
rcb-b0,hold_slack_ns,0.007972
rcb-b0,max_delays_ns,1.176
rcb-b0,period_ns,1.176
rcb-b0,power_mw,42.5289
rcb-b0,setup_slack_ns,0.092603
rcb-b0,synth_cells,35534
rcb-b0,timed_endpoints,36216
rcb-b0,wire_length_um,263490
rcb-eco-trial,bench_adder_lanes,4
rcb-eco-trial,bench_distinct_entry_rate,1
rcb-eco-trial,bench_same_entry_rate,0.25
rcb-eco-trial,bench_sequential_rate,0.483
rcb-eco-trial,cell_area_um2,6483.61
rcb-eco-trial,core_area_um2,13519.9
rcb-eco-trial,die_area_um2,14568.2
rcb-eco-trial,distinct_entry_rate_per_four_lanes,1
rcb-eco-trial,excepted_endpoints,292
rcb-eco-trial,exceptions,14
rcb-eco-trial,hold_slack_ns,0.004513
rcb-eco-trial,max_delays_ns,1.176
rcb-eco-trial,period_ns,1.176
rcb-eco-trial,power_mw,55.3064
rcb-eco-trial,setup_slack_ns,0.081525
rcb-eco-trial,synth_cells,43568
rcb-eco-trial,timed_endpoints,36194
rcb-eco-trial,wire_length_um,263953
rcb-g1000,bench_adder_lanes,4
rcb-g1000,bench_distinct_entry_rate,1
rcb-g1000,bench_same_entry_rate,0.25
rcb-g1000,bench_sequential_rate,0.483
rcb-g1000,cell_area_um2,6573.47
rcb-g1000,core_area_um2,13519.9
rcb-g1000,die_area_um2,14568.2
rcb-g1000,distinct_entry_rate_per_four_lanes,1
rcb-g1000,excepted_endpoints,292
rcb-g1000,exceptions,14
rcb-g1000,hold_slack_ns,0.008216
rcb-g1000,max_delays_ns,1
rcb-g1000,period_ns,1
rcb-g1000,power_mw,62.1249
rcb-g1000,setup_slack_ns,0.073023
rcb-g1000,synth_cells,36071
rcb-g1000,timed_endpoints,36192
rcb-g1000,wire_length_um,269327
rcb-g1000-a1,bench_adder_lanes,4
rcb-g1000-a1,bench_distinct_entry_rate,1
rcb-g1000-a1,bench_same_entry_rate,0.25
rcb-g1000-a1,bench_sequential_rate,0.483
rcb-g1000-a1,cell_area_um2,6573.47
rcb-g1000-a1,core_area_um2,13519.9
rcb-g1000-a1,die_area_um2,14568.2
rcb-g1000-a1,distinct_entry_rate_per_four_lanes,1
rcb-g1000-a1,excepted_endpoints,292
rcb-g1000-a1,exceptions,14
rcb-g1000-a1,hold_slack_ns,0.008481
rcb-g1000-a1,max_delays_ns,1
rcb-g1000-a1,period_ns,1
rcb-g1000-a1,power_mw,62.1264
rcb-g1000-a1,setup_slack_ns,0.073023
rcb-g1000-a1,synth_cells,36028
rcb-g1000-a1,timed_endpoints,36192
rcb-g1000-a1,wire_length_um,269486
rcb-g1000-b0,bench_adder_lanes,4
rcb-g1000-b0,bench_distinct_entry_rate,1
rcb-g1000-b0,bench_same_entry_rate,0.25
rcb-g1000-b0,bench_sequential_rate,0.483
rcb-g1000-b0,cell_area_um2,6560.94
rcb-g1000-b0,core_area_um2,13519.9
rcb-g1000-b0,die_area_um2,14568.2
rcb-g1000-b0,distinct_entry_rate_per_four_lanes,1
rcb-g1000-b0,excepted_endpoints,292
rcb-g1000-b0,exceptions,14
rcb-g1000-b0,hold_slack_ns,0.007748
rcb-g1000-b0,max_delays_ns,1
rcb-g1000-b0,period_ns,1
rcb-g1000-b0,power_mw,47.1461
rcb-g1000-b0,setup_slack_ns,0.078674
rcb-g1000-b0,synth_cells,35459
rcb-g1000-b0,timed_endpoints,36216
rcb-g1000-b0,wire_length_um,279371
rcb-g1000-eco-trial,bench_adder_lanes,4
rcb-g1000-eco-trial,bench_distinct_entry_rate,1
rcb-g1000-eco-trial,bench_same_entry_rate,0.25
rcb-g1000-eco-trial,bench_sequential_rate,0.483
rcb-g1000-eco-trial,cell_area_um2,6573.47
rcb-g1000-eco-trial,core_area_um2,13519.9
rcb-g1000-eco-trial,die_area_um2,14568.2
rcb-g1000-eco-trial,distinct_entry_rate_per_four_lanes,1
rcb-g1000-eco-trial,excepted_endpoints,292
rcb-g1000-eco-trial,exceptions,14
rcb-g1000-eco-trial,hold_slack_ns,0.008216
rcb-g1000-eco-trial,max_delays_ns,1
rcb-g1000-eco-trial,period_ns,1
rcb-g1000-eco-trial,power_mw,62.1255
rcb-g1000-eco-trial,setup_slack_ns,0.072463
rcb-g1000-eco-trial,synth_cells,44128
rcb-g1000-eco-trial,timed_endpoints,36194
rcb-g1000-eco-trial,wire_length_um,269350
rcb-l128,bench_adder_lanes,4
rcb-l128,bench_distinct_entry_rate,1
rcb-l128,bench_same_entry_rate,0.25
rcb-l128,bench_sequential_rate,0.483
rcb-l128,cell_area_um2,6621
rcb-l128,core_area_um2,16600.1
rcb-l128,die_area_um2,17759.4
rcb-l128,distinct_entry_rate_per_four_lanes,1
rcb-l128,excepted_endpoints,292
rcb-l128,exceptions,14
rcb-l128,hold_slack_ns,0.008103
rcb-l128,max_delays_ns,1.176
rcb-l128,period_ns,1.176
rcb-l128,power_mw,59.6229
rcb-l128,setup_slack_ns,0.076949
rcb-l128,synth_cells,36281
rcb-l128,timed_endpoints,37620
rcb-l128,wire_length_um,301943
