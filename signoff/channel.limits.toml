kind = "block"
kit = "asap7"
cells = 144000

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
name = "core_clk"
modes = ["shift"]
period_ns = 10.0
uncertainty_ns = [0.008, 0.020]

[limits]
ir_drop_pct = 0.5

[routing]
top_layer = "M6"
top_supply_layer = "M7"

[power]
macro_mw.fakeram_256x128 = 2.6
macro_mw.fakeregfile_64x64 = 1.2

# Outline frozen at RTL freeze: the die that 63% starting utilization gives
[[goal]]
figure = "die_area_um2"
max = 29300
