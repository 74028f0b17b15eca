include = ["signoff/lacework.limits.toml", "signoff/lacework_bumps.toml"]
design = "design.json"

[files]
synth = "build/lacework/synth.v"
def = "build/lacework/final.def"
gds = "build/lacework/final.gds"

# MACROS
[[macro]]
name = "channel"
lef = "build/channel/channel.lef"
gds = "build/channel/channel.gds"
lib = { SS_aged = "build/channel/channel_SS_aged.lib", TT = "build/channel/channel_TT.lib", FF = "build/channel/channel_FF.lib" }

[[macro]]
name = "fakeram7_2048x39"
lib = { SS_aged = "build/lib/SS_aged/fakeram7_2048x39_SS_aged.lib", typical = "$FLOW_HOME/platforms/asap7/lib/NLDM/fakeram7_2048x39.lib" }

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
sdc = ["flow/sdc/lacework_func.sdc"]

[[mode]]
name = "shift"
sdc = ["flow/sdc/lacework_shift.sdc"]

[[corner]]
name = "SS_aged"
lib = ["build/lib/SS_aged/asap7sc7p5t_*_SS_aged_nldm_*.lib"]

# PORT BUDGETS
[[timing.port]]
name = "irq"
modes = ["func"]
output_ns = [0.0, 1.25]

# The fabric reset is the bus's HRESETn, released synchronously to fabric_clk,
# so it takes the bus inputs' budget.
[[timing.port]]
name = "fabric_rst_n"
modes = ["func"]
input_ns = [0.0, 1.25]

[[timing.port]]
name = "*"
modes = ["shift"]
input_ns = [0.0, 2.0]
output_ns = [0.0, 2.0]

[[timing.port]]
name = "*"
driver = "BUFx4_ASAP7_75t_R"
load_ff = 10

# SCAN
[[inserted]]
hold = { scan_en = 0 }
ports = ["scan_in*", "scan_out*"]
stage = "layout"
reason = "scan flops are swapped in and the chains stitched in layout, and the RTL drives scan_out low"

# STRUCTURE
[[allow]]
what = "unread_input"
names = ["htrans[0]"]
reason = "the slave treats SEQ like NONSEQ and BUSY like IDLE, as AHB-Lite allows a slave without burst handling, so only htrans[1] is read"

# CROSSINGS
[[crossing]]
scheme = "reset"
from = ["core_rst_n"]
to = ["u_core_reset.*"]
modes = ["func"]
reason = "the core reset asserts at once and is released by the core domain's reset synchronizer"

[[crossing]]
scheme = "synchroniser"
from = ["core_rst_n"]
to = ["u_core_running_sync.*"]
modes = ["func"]
reason = "the fabric side reads the core reset as a level through its own two-stage synchronizer"

[[crossing]]
scheme = "synchroniser"
from = ["u_ahb.request"]
modes = ["func"]
reason = "four-phase request, synchronized in the core domain"

[[crossing]]
scheme = "qualified"
from = ["u_ahb.request_addr", "u_ahb.request_write", "u_ahb.request_wdata"]
modes = ["func"]
reason = "held from before the request rises until it falls, and copied by the core once its synchronized request is seen"

[[crossing]]
scheme = "synchroniser"
from = ["u_regs.acknowledge", "u_regs.idle"]
modes = ["func"]
reason = "four-phase acknowledge and the core's idle level, synchronized in the fabric domain"

[[crossing]]
scheme = "qualified"
from = ["u_regs.response_rdata", "u_regs.response_error"]
modes = ["func"]
reason = "held while the acknowledge is high, and taken by the fabric side on its synchronized acknowledge"

[[crossing]]
scheme = "synchroniser"
from = ["g_event*.u_event_sync.flag", "g_event*.u_event_sync.u_flag_sync.sync_out"]
modes = ["func"]
reason = "interrupt events cross as a four-phase flag and its echo, each through a two-stage synchronizer"

[[crossing]]
scheme = "static"
from = ["scan_en"]
reason = "scan_en is held by case analysis in each mode and changes only between modes"

# POWER
# Power and IR drop are taken at sustained full load, over the partition's window:
# strobes 2,368 to 2,448 of the workload, the last 20 sample periods of its traffic,
# when all four channels run and adapt and every tap multiplies history data. The feed
# points on M9 (power.sources) are the bump array's, written by make bump-sources into
# the included signoff/lacework_bumps.toml. Each partition draws what its own power run
# gave on that window, rounded up (79.95 mW in signoff run --only power,ir on the
# partition layout of 0efd965), which the top's grid carries.
[power]
from_ns = 62446.7
to_ns = 63688.7
macro_mw.channel = 80.0
