include = "signoff/channel.limits.toml"
design = "designs/channel.json"

[files]
synth = "build/channel/synth.v"
def = "build/channel/final.def"
gds = "build/channel/final.gds"

# MACROS
[[macro]]
name = "fakeram_256x128"
lib = { SS_aged = "build/lib/SS_aged/fakeram_256x128_SS_aged.lib", typical = "$FLOW_HOME/platforms/asap7/lib/NLDM/fakeram_256x128.lib" }

[[macro]]
name = "fakeregfile_64x64"
lib = { SS_aged = "build/lib/SS_aged/fakeregfile_64x64_SS_aged.lib", typical = "$FLOW_HOME/platforms/asap7/lib/NLDM/fakeregfile_64x64.lib" }
model = ["tb/models/fakeregfile_64x64.sv"]

# MODES AND CORNERS
[[mode]]
name = "func"
sdc = ["flow/sdc/channel_func.sdc"]

[[mode]]
name = "shift"
sdc = ["flow/sdc/channel_shift.sdc"]

[[corner]]
name = "SS_aged"
lib = ["build/lib/SS_aged/asap7sc7p5t_*_SS_aged_nldm_*.lib"]

# PORT BUDGETS
# Every partition port is registered on both sides; the split of the period is derived in
# the constraints notes.
[[timing.port]]
name = ["*"]
modes = ["func"]
input_ns = [0.0, 0.450]
output_ns = [0.0, 0.450]

[[timing.port]]
name = ["*"]
modes = ["shift"]
input_ns = [0.0, 2.0]
output_ns = [0.0, 2.0]

[[timing.port]]
name = ["*"]
driver = "BUFx4_ASAP7_75t_R"
load_ff = 12

# SCAN
[[inserted]]
hold = { scan_en = 0 }
ports = ["scan_in*", "scan_out*"]
stage = "layout"
reason = "scan flops are swapped in and the chains stitched in layout, and the RTL drives scan_out low"

# CROSSINGS
[[crossing]]
scheme = "static"
from = ["scan_en"]
reason = "scan_en is held by case analysis in each mode and changes only between modes"

# POWER
# Power and IR drop are taken at sustained full load: the last 20 sample periods of
# the workload's traffic (strobes 2,368 to 2,448), when all four channels run and
# adapt and every tap of every lane multiplies history data. The times are those that
# tests/idle/workload_activity.sv prints with +first_strobe=2368 +last_strobe=2448.
[power]
from_ns = 62446.7
to_ns = 63688.7

# LAYOUT SIZE
# Release 1.0 placed 145,216 cells, most of them repair inverter pairs and
# hold buffers on scan links.
[[goal]]
figure = "placed_cells"
max = 128000
