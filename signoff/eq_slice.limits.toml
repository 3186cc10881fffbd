# eq_slice limits

kind = "block"
kit = "asap7"

# Ceiling on synthesized cells: twice the planned 85,000, because synthesis settings alone move the count by half
cells = 170000

[limits]
ir_drop_pct = 3

[routing]
top_layer = "M7"
top_supply_layer = "M7"

# Macro power for the drop analysis
[power]
macro_mw = { fakeregfile_32x46 = 2.0, fakeregfile_64x64 = 2.0 }

# Source clocks, defined in every mode
[[timing.clock]]
name = ["clk_a"]
modes = ["func_50g", "func_25g", "scan_shift"]
period_ns = 0.70731
uncertainty_ns = [0.008, 0.0212]

[[timing.clock]]
name = ["clk_b"]
modes = ["func_50g", "func_25g", "scan_shift"]
period_ns = 1.36533
uncertainty_ns = [0.008, 0.04096]

[[timing.clock]]
name = ["scan_clk"]
modes = ["func_50g", "func_25g", "scan_shift"]
period_ns = 5.0
uncertainty_ns = [0.008, 0.15]

# West and east data ports in both rate modes
[[timing.port]]
name = ["w_*"]
modes = ["func_50g", "func_25g"]
input_pct = [0.0, 40.0]

[[timing.port]]
name = ["e_*"]
modes = ["func_50g", "func_25g"]
output_pct = [0.0, 45.0]

# Throughput and latency, scaled by the transform parallelism (8 planned, 4 to 8 accepted)
[[goal]]
figure = "bench_parallelism"
min = 4
max = 8

[[goal]]
figure = "window_cycles_by_parallelism"
value = "bench_cycles_per_window * bench_parallelism"
max = 80

[[goal]]
figure = "output_latency_by_parallelism"
value = "bench_output_latency_cycles * bench_parallelism"
max = 640

[[goal]]
figure = "update_latency_by_parallelism"
value = "bench_update_latency_cycles * bench_parallelism"
max = 896

# Equal output latency in every run, both rate modes among them
[[goal]]
figure = "output_latency_spread_cycles"
value = "bench_max_output_latency_cycles - bench_min_output_latency_cycles"
max = 0

# Outline fixed at RTL freeze: the frozen netlist's cells, scan twins, taps and macros at 63% starting
# utilization give a 2:1 core of 309.312 x 153.36 um in a die of 313.632 x 157.68 um
[[goal]]
figure = "die_area_um2"
max = 49454
