# Orangutan-RCB: the specification's sign-off limits for the derivative rcb-l128, 128 lines per
# bank in twelve register files. Clocks, port budgets, IR, layers and throughput are those of rcb.
kind = "block"
kit = "asap7"

# About 46,000 placed cells are planned; synthesis settings alone move the count by half.
cells = 92000

[limits]
ir_drop_pct = 2.0

[routing]
top_layer = "M7"
top_supply_layer = "M9"

# Static IR drop is taken with 3 mW in each data SRAM and 2 mW in each tag SRAM.
[power]
macro_mw.fakeregfile_128x64 = 3.0
macro_mw.fakeregfile_64x64 = 2.0

# Core clock 850 MHz at SS (0.63 V, 100 C), fabric clock 400 MHz, scan shift 100 MHz.
[[timing.clock]]
name = ["clk"]
modes = ["func"]
period_ns = 1.176
uncertainty_ns = [0.010, 0.035]

[[timing.clock]]
name = ["hclk"]
modes = ["func"]
period_ns = 2.5
uncertainty_ns = [0.010, 0.035]

[[timing.clock]]
name = ["clk", "hclk"]
modes = ["shift"]
period_ns = 10.0
uncertainty_ns = [0.010, 0.035]

# Ingress from the cluster's cores, north edge, on clk.
[[timing.port]]
name = ["ingress*"]
modes = ["func"]
input_ns = [0.0, 0.53]
output_ns = [0.0, 0.53]

# L2 reduction requests and credit return, east edge, on clk.
[[timing.port]]
name = ["l2_*"]
modes = ["func"]
input_ns = [0.0, 0.59]
output_ns = [0.0, 0.59]

# AHB-Lite register slave, west edge, on hclk.
[[timing.port]]
name = ["ahb_*"]
modes = ["func"]
input_ns = [0.0, 1.0]
output_ns = [0.0, 1.0]

# Every other port and mode (scan ports, and all ports in scan shift): half the clock's period outside.
[[timing.port]]
name = ["*"]
input_pct = [0, 50]
output_pct = [0, 50]
driver = "BUFx4_ASAP7_75t_R"
load_ff = 10.0

# Sustained throughput, normalized to four FP32 lanes per bank (at two lanes a beat takes two passes).
[[goal]]
figure = "distinct_entry_rate_per_four_lanes"
value = "bench_distinct_entry_rate * 4 / bench_adder_lanes"
min = 0.99

# Beats to a single entry are accepted at least once every seven cycles.
[[goal]]
figure = "bench_same_entry_rate"
min = 0.1428

# Outline fixed at RTL freeze: a 3:2 die of 163.215 x 108.810 um, sized for 54% starting
# utilization with every flop counted at its scan flop's area.
[[goal]]
figure = "die_area_um2"
min = 17759.2
max = 17759.6
