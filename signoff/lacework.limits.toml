kind = "block"
kit = "asap7"
cells = 64000

[[corner]]
name = "SS_aged"
role = "slow"

[[corner]]
name = "TT"
role = "typical"

[[corner]]
name = "FF"
role = "fast"

[timing]
max_slew_ns = 0.080

[[timing.clock]]
name = "core_clk"
modes = ["func"]
period_ns = 0.6896
uncertainty_ns = [0.008, 0.020]

[[timing.clock]]
name = "fabric_clk"
modes = ["func"]
period_ns = 2.5
uncertainty_ns = [0.008, 0.060]

[[timing.clock]]
name = "core_clk"
modes = ["shift"]
period_ns = 10.0
uncertainty_ns = [0.008, 0.020]

[[timing.clock]]
name = "fabric_clk"
modes = ["shift"]
period_ns = 10.0
uncertainty_ns = [0.008, 0.060]

[[timing.port]]
name = "wbi_*"
modes = ["func"]
input_ns = [0.0, 0.280]

[[timing.port]]
name = "wbo_*"
modes = ["func"]
output_ns = [0.0, 0.310]

[[timing.port]]
name = "h*"
modes = ["func"]
input_ns = [0.0, 1.25]
output_ns = [0.0, 1.25]

[limits]
ir_drop_pct = 1.5

[routing]
top_layer = "M7"
top_supply_layer = "M9"

[power]
macro_mw.fakeram7_2048x39 = 2.5

[[goal]]
figure = "bench_sample_cycles"
max = 90

# Outline frozen at RTL freeze: the 2:1 die around four partitions and the centre column
[[goal]]
figure = "die_area_um2"
max = 159530
