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
