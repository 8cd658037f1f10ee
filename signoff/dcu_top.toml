# ------------------------------------------------------------------------------
# dcu_top.toml : top-level sign-off configuration
# ------------------------------------------------------------------------------

include = "signoff/dcu_top.limits.toml"
design  = "designs/dcu_top.json"

# Partition views from its abstract; -D part_views=... points at another set
[vars]
part_views = "build/dcu_part/abstract"

# ------------------------------------------------------------------------------
# Layout
# ------------------------------------------------------------------------------

[files]
synth = "build/dcu_top/synth.v"
odb   = "build/dcu_top/3_place.odb"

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

# Traffic workload over the measured window, which holds an add event
[power]
workload = "test=workload"
from_ns  = "traffic_start_ns"
to_ns    = "traffic_end_ns"
macro_mw.fakeram_256x64 = 3.5

# Each bump is modelled as its 20 um pad on the M9 straps below it, with three
# feed points on each strap of its net. The bumps are on a 50 um pitch with VDD
# and VSS alternating, and none lies over the monitor keep-out. The list is
# written by make dcu_top-bump-sources from the floorplan's bump report, and
# make dcu_top stops while the two differ.
sources.VDD = [
  ["M9",   8.250,  16.858], ["M9",   8.250,  23.525], ["M9",   8.250,  30.192],
  ["M9",  20.750,  16.858], ["M9",  20.750,  23.525], ["M9",  20.750,  30.192],
  ["M9", 108.250,  16.858], ["M9", 108.250,  23.525], ["M9", 108.250,  30.192],
  ["M9", 120.750,  16.858], ["M9", 120.750,  23.525], ["M9", 120.750,  30.192],
  ["M9", 208.250,  16.858], ["M9", 208.250,  23.525], ["M9", 208.250,  30.192],
  ["M9", 220.750,  16.858], ["M9", 220.750,  23.525], ["M9", 220.750,  30.192],
  ["M9", 308.250,  16.858], ["M9", 308.250,  23.525], ["M9", 308.250,  30.192],
  ["M9", 320.750,  16.858], ["M9", 320.750,  23.525], ["M9", 320.750,  30.192],
  ["M9",  58.250,  66.858], ["M9",  58.250,  73.525], ["M9",  58.250,  80.192],
  ["M9",  70.750,  66.858], ["M9",  70.750,  73.525], ["M9",  70.750,  80.192],
  ["M9", 158.250,  66.858], ["M9", 158.250,  73.525], ["M9", 158.250,  80.192],
  ["M9", 170.750,  66.858], ["M9", 170.750,  73.525], ["M9", 170.750,  80.192],
  ["M9", 258.250,  66.858], ["M9", 258.250,  73.525], ["M9", 258.250,  80.192],
  ["M9", 270.750,  66.858], ["M9", 270.750,  73.525], ["M9", 270.750,  80.192],
  ["M9", 358.250,  66.858], ["M9", 358.250,  73.525], ["M9", 358.250,  80.192],
  ["M9", 370.750,  66.858], ["M9", 370.750,  73.525], ["M9", 370.750,  80.192],
  ["M9",   8.250, 116.858], ["M9",   8.250, 123.525], ["M9",   8.250, 130.192],
  ["M9",  20.750, 116.858], ["M9",  20.750, 123.525], ["M9",  20.750, 130.192],
  ["M9", 208.250, 116.858], ["M9", 208.250, 123.525], ["M9", 208.250, 130.192],
  ["M9", 220.750, 116.858], ["M9", 220.750, 123.525], ["M9", 220.750, 130.192],
  ["M9", 308.250, 116.858], ["M9", 308.250, 123.525], ["M9", 308.250, 130.192],
  ["M9", 320.750, 116.858], ["M9", 320.750, 123.525], ["M9", 320.750, 130.192],
  ["M9",  58.250, 166.858], ["M9",  58.250, 173.525], ["M9",  58.250, 180.192],
  ["M9",  70.750, 166.858], ["M9",  70.750, 173.525], ["M9",  70.750, 180.192],
  ["M9", 158.250, 166.858], ["M9", 158.250, 173.525], ["M9", 158.250, 180.192],
  ["M9", 170.750, 166.858], ["M9", 170.750, 173.525], ["M9", 170.750, 180.192],
  ["M9", 258.250, 166.858], ["M9", 258.250, 173.525], ["M9", 258.250, 180.192],
  ["M9", 270.750, 166.858], ["M9", 270.750, 173.525], ["M9", 270.750, 180.192],
  ["M9", 358.250, 166.858], ["M9", 358.250, 173.525], ["M9", 358.250, 180.192],
  ["M9", 370.750, 166.858], ["M9", 370.750, 173.525], ["M9", 370.750, 180.192],
  ["M9",   8.250, 216.858], ["M9",   8.250, 223.525], ["M9",   8.250, 230.192],
  ["M9",  20.750, 216.858], ["M9",  20.750, 223.525], ["M9",  20.750, 230.192],
  ["M9", 108.250, 216.858], ["M9", 108.250, 223.525], ["M9", 108.250, 230.192],
  ["M9", 120.750, 216.858], ["M9", 120.750, 223.525], ["M9", 120.750, 230.192],
  ["M9", 208.250, 216.858], ["M9", 208.250, 223.525], ["M9", 208.250, 230.192],
  ["M9", 220.750, 216.858], ["M9", 220.750, 223.525], ["M9", 220.750, 230.192],
  ["M9", 308.250, 216.858], ["M9", 308.250, 223.525], ["M9", 308.250, 230.192],
  ["M9", 320.750, 216.858], ["M9", 320.750, 223.525], ["M9", 320.750, 230.192],
]
sources.VSS = [
  ["M9",  64.500,  16.858], ["M9",  64.500,  23.525], ["M9",  64.500,  30.192],
  ["M9",  77.000,  16.858], ["M9",  77.000,  23.525], ["M9",  77.000,  30.192],
  ["M9", 164.500,  16.858], ["M9", 164.500,  23.525], ["M9", 164.500,  30.192],
  ["M9", 177.000,  16.858], ["M9", 177.000,  23.525], ["M9", 177.000,  30.192],
  ["M9", 264.500,  16.858], ["M9", 264.500,  23.525], ["M9", 264.500,  30.192],
  ["M9", 277.000,  16.858], ["M9", 277.000,  23.525], ["M9", 277.000,  30.192],
  ["M9", 364.500,  16.858], ["M9", 364.500,  23.525], ["M9", 364.500,  30.192],
  ["M9", 377.000,  16.858], ["M9", 377.000,  23.525], ["M9", 377.000,  30.192],
  ["M9",  14.500,  66.858], ["M9",  14.500,  73.525], ["M9",  14.500,  80.192],
  ["M9",  27.000,  66.858], ["M9",  27.000,  73.525], ["M9",  27.000,  80.192],
  ["M9", 114.500,  66.858], ["M9", 114.500,  73.525], ["M9", 114.500,  80.192],
  ["M9", 127.000,  66.858], ["M9", 127.000,  73.525], ["M9", 127.000,  80.192],
  ["M9", 214.500,  66.858], ["M9", 214.500,  73.525], ["M9", 214.500,  80.192],
  ["M9", 227.000,  66.858], ["M9", 227.000,  73.525], ["M9", 227.000,  80.192],
  ["M9", 314.500,  66.858], ["M9", 314.500,  73.525], ["M9", 314.500,  80.192],
  ["M9", 327.000,  66.858], ["M9", 327.000,  73.525], ["M9", 327.000,  80.192],
  ["M9",  64.500, 116.858], ["M9",  64.500, 123.525], ["M9",  64.500, 130.192],
  ["M9",  77.000, 116.858], ["M9",  77.000, 123.525], ["M9",  77.000, 130.192],
  ["M9", 164.500, 116.858], ["M9", 164.500, 123.525], ["M9", 164.500, 130.192],
  ["M9", 177.000, 116.858], ["M9", 177.000, 123.525], ["M9", 177.000, 130.192],
  ["M9", 264.500, 116.858], ["M9", 264.500, 123.525], ["M9", 264.500, 130.192],
  ["M9", 277.000, 116.858], ["M9", 277.000, 123.525], ["M9", 277.000, 130.192],
  ["M9", 364.500, 116.858], ["M9", 364.500, 123.525], ["M9", 364.500, 130.192],
  ["M9", 377.000, 116.858], ["M9", 377.000, 123.525], ["M9", 377.000, 130.192],
  ["M9",  14.500, 166.858], ["M9",  14.500, 173.525], ["M9",  14.500, 180.192],
  ["M9",  27.000, 166.858], ["M9",  27.000, 173.525], ["M9",  27.000, 180.192],
  ["M9", 114.500, 166.858], ["M9", 114.500, 173.525], ["M9", 114.500, 180.192],
  ["M9", 127.000, 166.858], ["M9", 127.000, 173.525], ["M9", 127.000, 180.192],
  ["M9", 214.500, 166.858], ["M9", 214.500, 173.525], ["M9", 214.500, 180.192],
  ["M9", 227.000, 166.858], ["M9", 227.000, 173.525], ["M9", 227.000, 180.192],
  ["M9", 314.500, 166.858], ["M9", 314.500, 173.525], ["M9", 314.500, 180.192],
  ["M9", 327.000, 166.858], ["M9", 327.000, 173.525], ["M9", 327.000, 180.192],
  ["M9",  64.500, 216.858], ["M9",  64.500, 223.525], ["M9",  64.500, 230.192],
  ["M9",  77.000, 216.858], ["M9",  77.000, 223.525], ["M9",  77.000, 230.192],
  ["M9", 164.500, 216.858], ["M9", 164.500, 223.525], ["M9", 164.500, 230.192],
  ["M9", 177.000, 216.858], ["M9", 177.000, 223.525], ["M9", 177.000, 230.192],
  ["M9", 264.500, 216.858], ["M9", 264.500, 223.525], ["M9", 264.500, 230.192],
  ["M9", 277.000, 216.858], ["M9", 277.000, 223.525], ["M9", 277.000, 230.192],
  ["M9", 364.500, 216.858], ["M9", 364.500, 223.525], ["M9", 364.500, 230.192],
  ["M9", 377.000, 216.858], ["M9", 377.000, 223.525], ["M9", 377.000, 230.192],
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
what   = "unread_input"
names  = ["scan_in"]
reason = "scan inputs of the top's own chains are read only once the chains are stitched"

[[allow]]
what   = "constant_output"
names  = ["scan_out"]
reason = "scan outputs of the top's own chains are tied low until the chains are stitched"

# ------------------------------------------------------------------------------
# Crossings
# ------------------------------------------------------------------------------

[[crossing]]
scheme = "other"
from   = ["core_rst_n", "axi_rst_n"]
modes  = ["shift", "capture"]
reason = "test_mode bypasses the reset synchronizers, and the tester holds both resets steady through shift and capture"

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
from   = ["scan_en"]
reason = "static test pin, synchronized into core_clk for the capture controller"

[[crossing]]
scheme = "synchroniser"
from   = ["u_tap.mbist_ctrl"]
reason = "BIST start bits from the TAP into core_clk, one synchronizer per partition"

[[crossing]]
scheme = "synchroniser"
from   = ["mbist_done", "mbist_fail"]
reason = "BIST status levels from the partitions into tck, one synchronizer per bit"
