name,figure,value
rcb,bench_adder_lanes,4
rcb,bench_distinct_entry_rate,1
rcb,bench_same_entry_rate,0.25
rcb,bench_sequential_rate,0.483
rcb,cell_area_um2,6357
rcb,core_area_um2,13519.9
rcb,die_area_um2,14568.2
rcb,distinct_entry_rate_per_four_lanes,1
rcb,excepted_endpoints,292
rcb,exceptions,14
rcb,hold_slack_ns,0.008912
rcb,max_delays_ns,1.176
rcb,period_ns,1.176
rcb,power_mw,55.1895
rcb,setup_slack_ns,0.074548
rcb,synth_cells,35627
rcb,timed_endpoints,36192
rcb,wire_length_um,262611
rcb-g1000,bench_adder_lanes,4
rcb-g1000,bench_distinct_entry_rate,1
rcb-g1000,bench_same_entry_rate,0.25
rcb-g1000,bench_sequential_rate,0.483
rcb-g1000,cell_area_um2,6452.03
rcb-g1000,core_area_um2,13519.9
rcb-g1000,die_area_um2,14568.2
rcb-g1000,distinct_entry_rate_per_four_lanes,1
rcb-g1000,excepted_endpoints,292
rcb-g1000,exceptions,14
rcb-g1000,hold_slack_ns,0.008929
rcb-g1000,max_delays_ns,1
rcb-g1000,period_ns,1
rcb-g1000,power_mw,61.9364
rcb-g1000,setup_slack_ns,0.066726
rcb-g1000,synth_cells,36071
rcb-g1000,timed_endpoints,36192
rcb-g1000,wire_length_um,269338
