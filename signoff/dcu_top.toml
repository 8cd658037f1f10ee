# ------------------------------------------------------------------------------
# dcu_top.toml : top-level sign-off configuration
# ------------------------------------------------------------------------------

include = ["signoff/dcu_top.limits.toml", "signoff/dcu_top.coverage.toml"]
design  = "designs/dcu_top.json"

# Partition views from its routed hand-off; -D part_views=... points at another
# set, and -D top_out=... at another results folder of the top
[vars]
part_views = "build/dcu_part/views"
top_out    = "build/dcu_top"

# ------------------------------------------------------------------------------
# Layout
# ------------------------------------------------------------------------------

[files]
synth = "build/dcu_top/synth.v"
odb   = "$top_out/final.odb"
gds   = "$top_out/final.gds"

# ------------------------------------------------------------------------------
# Modes
# ------------------------------------------------------------------------------

[[mode]]
name = "func"
sdc  = ["constraints/dcu_top_func.sdc"]

[[mode]]
name = "shift"
sdc  = ["constraints/dcu_top_shift.sdc"]

[[mode]]
name = "capture"
sdc  = ["constraints/dcu_top_capture.sdc"]

# ------------------------------------------------------------------------------
# Macros
# ------------------------------------------------------------------------------

[[macro]]
name  = "fakeram_256x64"
model = ["tb/fakeram_256x64.v"]

[[macro]]
name = "dcu_part"
lef  = "$part_views/dcu_part.lef"
gds  = "$part_views/dcu_part.gds"
lib  = { slow = "$part_views/dcu_part_SS.lib", typical = "$part_views/dcu_part_TT.lib", fast = "$part_views/dcu_part_FF.lib" }

# ------------------------------------------------------------------------------
# Function
# ------------------------------------------------------------------------------

# Traffic workload over the measured window, which holds an add event. Each
# partition draws the power of its own sign-off run, its SRAMs included.
[power]
workload = "test=workload"
from_ns  = "traffic_start_ns"
to_ns    = "traffic_end_ns"

# Each bump is modelled as its 20 um pad on the M9 straps below it, with three
# feed points on each strap of its net. The bumps are on a 50 um pitch with VDD
# and VSS alternating, and none lies over the monitor keep-out. The list is
# written by make dcu_top-bump-sources from the floorplan's bump report, and
# make dcu_top stops while the two differ.
sources.VDD = [
  ["M9",  20.750,  21.988], ["M9",  20.750,  28.655], ["M9",  20.750,  35.322],
  ["M9",  33.250,  21.988], ["M9",  33.250,  28.655], ["M9",  33.250,  35.322],
  ["M9", 120.750,  21.988], ["M9", 120.750,  28.655], ["M9", 120.750,  35.322],
  ["M9", 133.250,  21.988], ["M9", 133.250,  28.655], ["M9", 133.250,  35.322],
  ["M9", 220.750,  21.988], ["M9", 220.750,  28.655], ["M9", 220.750,  35.322],
  ["M9", 233.250,  21.988], ["M9", 233.250,  28.655], ["M9", 233.250,  35.322],
  ["M9", 320.750,  21.988], ["M9", 320.750,  28.655], ["M9", 320.750,  35.322],
  ["M9", 333.250,  21.988], ["M9", 333.250,  28.655], ["M9", 333.250,  35.322],
  ["M9",  70.750,  71.988], ["M9",  70.750,  78.655], ["M9",  70.750,  85.322],
  ["M9",  83.250,  71.988], ["M9",  83.250,  78.655], ["M9",  83.250,  85.322],
  ["M9", 170.750,  71.988], ["M9", 170.750,  78.655], ["M9", 170.750,  85.322],
  ["M9", 183.250,  71.988], ["M9", 183.250,  78.655], ["M9", 183.250,  85.322],
  ["M9", 270.750,  71.988], ["M9", 270.750,  78.655], ["M9", 270.750,  85.322],
  ["M9", 283.250,  71.988], ["M9", 283.250,  78.655], ["M9", 283.250,  85.322],
  ["M9", 370.750,  71.988], ["M9", 370.750,  78.655], ["M9", 370.750,  85.322],
  ["M9", 383.250,  71.988], ["M9", 383.250,  78.655], ["M9", 383.250,  85.322],
  ["M9",  20.750, 121.988], ["M9",  20.750, 128.655], ["M9",  20.750, 135.322],
  ["M9",  33.250, 121.988], ["M9",  33.250, 128.655], ["M9",  33.250, 135.322],
  ["M9", 220.750, 121.988], ["M9", 220.750, 128.655], ["M9", 220.750, 135.322],
  ["M9", 233.250, 121.988], ["M9", 233.250, 128.655], ["M9", 233.250, 135.322],
  ["M9", 320.750, 121.988], ["M9", 320.750, 128.655], ["M9", 320.750, 135.322],
  ["M9", 333.250, 121.988], ["M9", 333.250, 128.655], ["M9", 333.250, 135.322],
  ["M9",  70.750, 171.988], ["M9",  70.750, 178.655], ["M9",  70.750, 185.322],
  ["M9",  83.250, 171.988], ["M9",  83.250, 178.655], ["M9",  83.250, 185.322],
  ["M9", 170.750, 171.988], ["M9", 170.750, 178.655], ["M9", 170.750, 185.322],
  ["M9", 183.250, 171.988], ["M9", 183.250, 178.655], ["M9", 183.250, 185.322],
  ["M9", 270.750, 171.988], ["M9", 270.750, 178.655], ["M9", 270.750, 185.322],
  ["M9", 283.250, 171.988], ["M9", 283.250, 178.655], ["M9", 283.250, 185.322],
  ["M9", 370.750, 171.988], ["M9", 370.750, 178.655], ["M9", 370.750, 185.322],
  ["M9", 383.250, 171.988], ["M9", 383.250, 178.655], ["M9", 383.250, 185.322],
  ["M9",  20.750, 221.988], ["M9",  20.750, 228.655], ["M9",  20.750, 235.322],
  ["M9",  33.250, 221.988], ["M9",  33.250, 228.655], ["M9",  33.250, 235.322],
  ["M9", 120.750, 221.988], ["M9", 120.750, 228.655], ["M9", 120.750, 235.322],
  ["M9", 133.250, 221.988], ["M9", 133.250, 228.655], ["M9", 133.250, 235.322],
  ["M9", 220.750, 221.988], ["M9", 220.750, 228.655], ["M9", 220.750, 235.322],
  ["M9", 233.250, 221.988], ["M9", 233.250, 228.655], ["M9", 233.250, 235.322],
  ["M9", 320.750, 221.988], ["M9", 320.750, 228.655], ["M9", 320.750, 235.322],
  ["M9", 333.250, 221.988], ["M9", 333.250, 228.655], ["M9", 333.250, 235.322],
]
sources.VSS = [
  ["M9",  64.500,  21.988], ["M9",  64.500,  28.655], ["M9",  64.500,  35.322],
  ["M9",  77.000,  21.988], ["M9",  77.000,  28.655], ["M9",  77.000,  35.322],
  ["M9", 164.500,  21.988], ["M9", 164.500,  28.655], ["M9", 164.500,  35.322],
  ["M9", 177.000,  21.988], ["M9", 177.000,  28.655], ["M9", 177.000,  35.322],
  ["M9", 264.500,  21.988], ["M9", 264.500,  28.655], ["M9", 264.500,  35.322],
  ["M9", 277.000,  21.988], ["M9", 277.000,  28.655], ["M9", 277.000,  35.322],
  ["M9", 364.500,  21.988], ["M9", 364.500,  28.655], ["M9", 364.500,  35.322],
  ["M9", 377.000,  21.988], ["M9", 377.000,  28.655], ["M9", 377.000,  35.322],
  ["M9",  14.500,  71.988], ["M9",  14.500,  78.655], ["M9",  14.500,  85.322],
  ["M9",  27.000,  71.988], ["M9",  27.000,  78.655], ["M9",  27.000,  85.322],
  ["M9", 114.500,  71.988], ["M9", 114.500,  78.655], ["M9", 114.500,  85.322],
  ["M9", 127.000,  71.988], ["M9", 127.000,  78.655], ["M9", 127.000,  85.322],
  ["M9", 214.500,  71.988], ["M9", 214.500,  78.655], ["M9", 214.500,  85.322],
  ["M9", 227.000,  71.988], ["M9", 227.000,  78.655], ["M9", 227.000,  85.322],
  ["M9", 314.500,  71.988], ["M9", 314.500,  78.655], ["M9", 314.500,  85.322],
  ["M9", 327.000,  71.988], ["M9", 327.000,  78.655], ["M9", 327.000,  85.322],
  ["M9",  64.500, 121.988], ["M9",  64.500, 128.655], ["M9",  64.500, 135.322],
  ["M9",  77.000, 121.988], ["M9",  77.000, 128.655], ["M9",  77.000, 135.322],
  ["M9", 164.500, 121.988], ["M9", 164.500, 128.655], ["M9", 164.500, 135.322],
  ["M9", 177.000, 121.988], ["M9", 177.000, 128.655], ["M9", 177.000, 135.322],
  ["M9", 264.500, 121.988], ["M9", 264.500, 128.655], ["M9", 264.500, 135.322],
  ["M9", 277.000, 121.988], ["M9", 277.000, 128.655], ["M9", 277.000, 135.322],
  ["M9", 364.500, 121.988], ["M9", 364.500, 128.655], ["M9", 364.500, 135.322],
  ["M9", 377.000, 121.988], ["M9", 377.000, 128.655], ["M9", 377.000, 135.322],
  ["M9",  14.500, 171.988], ["M9",  14.500, 178.655], ["M9",  14.500, 185.322],
  ["M9",  27.000, 171.988], ["M9",  27.000, 178.655], ["M9",  27.000, 185.322],
  ["M9", 114.500, 171.988], ["M9", 114.500, 178.655], ["M9", 114.500, 185.322],
  ["M9", 127.000, 171.988], ["M9", 127.000, 178.655], ["M9", 127.000, 185.322],
  ["M9", 214.500, 171.988], ["M9", 214.500, 178.655], ["M9", 214.500, 185.322],
  ["M9", 227.000, 171.988], ["M9", 227.000, 178.655], ["M9", 227.000, 185.322],
  ["M9", 314.500, 171.988], ["M9", 314.500, 178.655], ["M9", 314.500, 185.322],
  ["M9", 327.000, 171.988], ["M9", 327.000, 178.655], ["M9", 327.000, 185.322],
  ["M9",  64.500, 221.988], ["M9",  64.500, 228.655], ["M9",  64.500, 235.322],
  ["M9",  77.000, 221.988], ["M9",  77.000, 228.655], ["M9",  77.000, 235.322],
  ["M9", 164.500, 221.988], ["M9", 164.500, 228.655], ["M9", 164.500, 235.322],
  ["M9", 177.000, 221.988], ["M9", 177.000, 228.655], ["M9", 177.000, 235.322],
  ["M9", 264.500, 221.988], ["M9", 264.500, 228.655], ["M9", 264.500, 235.322],
  ["M9", 277.000, 221.988], ["M9", 277.000, 228.655], ["M9", 277.000, 235.322],
  ["M9", 364.500, 221.988], ["M9", 364.500, 228.655], ["M9", 364.500, 235.322],
  ["M9", 377.000, 221.988], ["M9", 377.000, 228.655], ["M9", 377.000, 235.322],
]

[[fault]]
patch = "tests/faults/fakeram_stuck_bit.patch"
fails = "bench"

# ------------------------------------------------------------------------------
# Port budgets beyond the specification's
# ------------------------------------------------------------------------------

# In shift the functional ports keep their functional budgets
[[timing.port]]
name      = "host*"
modes     = ["shift"]
input_ns  = [0.0, 0.4]
output_ns = [0.0, 0.4]

[[timing.port]]
name      = "ch*"
modes     = ["shift"]
input_ns  = [0.0, 0.5]
output_ns = [0.0, 0.5]

[[timing.port]]
name      = "s_axi_*"
modes     = ["shift"]
input_ns  = [0.0, 0.9]
output_ns = [0.0, 0.9]

# The interrupt leaves an axi_clk register like the AXI4-Lite outputs
[[timing.port]]
name      = "fm_irq"
output_ns = [0.0, 0.9]

# The partitions spend 500 ps of each scan path, so the pins get 200 ps and
# the wire to the farthest column the remaining 300 ps
[[timing.port]]
name      = "scan_*"
input_ns  = [0.0, 0.2]
output_ns = [0.0, 0.2]

# JTAG pins get a quarter of the tck period
[[timing.port]]
name      = "tms"
input_ns  = [0.0, 5.0]

[[timing.port]]
name      = "tdi"
input_ns  = [0.0, 5.0]

[[timing.port]]
name      = "tdo"
output_ns = [0.0, 5.0]

# ------------------------------------------------------------------------------
# Test insertion
# ------------------------------------------------------------------------------

[[inserted]]
hold   = { scan_en = 0, test_mode = 0 }
ports  = ["scan_in", "scan_out"]
stage  = "layout"
reason = "the top's own chains and the partition chain ends are stitched after placement"

[[allow]]
what   = "constant_output"
names  = ["ch0_req_addr[8]", "ch0_req_addr[9]", "ch1_req_addr[8]", "ch1_req_addr[9]",
          "ch2_req_addr[8]", "ch2_req_addr[9]", "ch3_req_addr[8]", "ch3_req_addr[9]"]
reason = "device address bits 9 and 8 select the channel, so each channel port drives its own index there and the queues do not store them"

[[allow]]
what   = "unread_input"
names  = ["s_axi_araddr[0]", "s_axi_araddr[1]", "s_axi_awaddr[0]", "s_axi_awaddr[1]"]
reason = "the registers are 32-bit words, so address bits 1 and 0 select nothing"

# ------------------------------------------------------------------------------
# Crossings
# ------------------------------------------------------------------------------

[[crossing]]
scheme = "reset"
from   = ["core_rst_n", "axi_rst_n"]
modes  = ["func"]
reason = "outside pins, asserted and released through a two-stage synchronizer on core_clk"

[[crossing]]
scheme = "other"
from   = ["trst_n"]
reason = "IEEE 1149.1 releases TRST with TMS high, so the TAP stays in Test-Logic-Reset whichever tck edge the release meets"

[[crossing]]
scheme = "synchroniser"
from   = ["u_tap.mbist_ctrl"]
reason = "BIST start bits from the TAP into core_clk, one synchronizer per partition"

[[crossing]]
scheme = "synchroniser"
from   = ["u_part*.mbist_done", "u_part*.mbist_fail"]
reason = "BIST status levels from the partitions into tck, one synchronizer per bit"

[[crossing]]
scheme = "other"
from   = ["u_part*.cfg_rdata"]
to     = ["response_data"]
reason = "bits 30 to 27 of a partition's read data are tied to zero, since no window register field holds them, so the timing views give them no clock"
