# ------------------------------------------------------------------------------
# dcu_top_shift.toml : top-level power and drop in scan shift
# ------------------------------------------------------------------------------

# Only the power and ir checks are run from this file, and every other check
# stays with the functional configuration
include = "signoff/dcu_top.limits.toml"
design  = "designs/dcu_top.json"
name    = "dcu_top-shift"

# Each partition counts with the power of its own shift run
[vars]
part_views  = "build/dcu_part/views"
part_report = "build/signoff/dcu_part-shift/report.json"
top_db      = "build/dcu_top/3_place.odb"
top_synth   = "build/dcu_top/synth.v"

# ------------------------------------------------------------------------------
# Layout
# ------------------------------------------------------------------------------

[files]
synth = "$top_synth"
odb   = "$top_db"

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
name   = "dcu_part"
lef    = "$part_views/dcu_part.lef"
gds    = "$part_views/dcu_part.gds"
lib    = { slow = "$part_views/dcu_part_SS.lib", typical = "$part_views/dcu_part_TT.lib", fast = "$part_views/dcu_part_FF.lib" }
report = "$part_report"

[[inserted]]
hold   = { scan_en = 0, test_mode = 0 }
ports  = ["scan_in", "scan_out"]
stage  = "layout"
reason = "the top's own chains and the partition chain ends are stitched after placement"

# ------------------------------------------------------------------------------
# Shift workload
# ------------------------------------------------------------------------------

# The window and mode are those of the partition's shift configuration. The
# SRAMs sit inside the partitions, whose shift run counts them at 0.2 mW, so
# they take no power line here: the top's layout has no SRAM instance, and
# sign-off stopped with an error on such a line. The
# feed points must equal those of the functional configuration, which make
# shift-ir-top checks before every run.
[power]
workload = "test=shift +shift_cycles=2000"
mode     = "func"
from_ns  = 3965
to_ns    = 4305
sources.VDD = [
  ["M9",  17.000,  21.988], ["M9",  17.000,  28.655], ["M9",  17.000,  35.322],
  ["M9",  27.000,  21.988], ["M9",  27.000,  28.655], ["M9",  27.000,  35.322],
  ["M9", 117.000,  21.988], ["M9", 117.000,  28.655], ["M9", 117.000,  35.322],
  ["M9", 127.000,  21.988], ["M9", 127.000,  28.655], ["M9", 127.000,  35.322],
  ["M9", 217.000,  21.988], ["M9", 217.000,  28.655], ["M9", 217.000,  35.322],
  ["M9", 227.000,  21.988], ["M9", 227.000,  28.655], ["M9", 227.000,  35.322],
  ["M9", 317.000,  21.988], ["M9", 317.000,  28.655], ["M9", 317.000,  35.322],
  ["M9", 327.000,  21.988], ["M9", 327.000,  28.655], ["M9", 327.000,  35.322],
  ["M9",  67.000,  71.988], ["M9",  67.000,  78.655], ["M9",  67.000,  85.322],
  ["M9",  77.000,  71.988], ["M9",  77.000,  78.655], ["M9",  77.000,  85.322],
  ["M9", 167.000,  71.988], ["M9", 167.000,  78.655], ["M9", 167.000,  85.322],
  ["M9", 177.000,  71.988], ["M9", 177.000,  78.655], ["M9", 177.000,  85.322],
  ["M9", 267.000,  71.988], ["M9", 267.000,  78.655], ["M9", 267.000,  85.322],
  ["M9", 277.000,  71.988], ["M9", 277.000,  78.655], ["M9", 277.000,  85.322],
  ["M9", 367.000,  71.988], ["M9", 367.000,  78.655], ["M9", 367.000,  85.322],
  ["M9", 377.000,  71.988], ["M9", 377.000,  78.655], ["M9", 377.000,  85.322],
  ["M9",  17.000, 121.988], ["M9",  17.000, 128.655], ["M9",  17.000, 135.322],
  ["M9",  27.000, 121.988], ["M9",  27.000, 128.655], ["M9",  27.000, 135.322],
  ["M9", 217.000, 121.988], ["M9", 217.000, 128.655], ["M9", 217.000, 135.322],
  ["M9", 227.000, 121.988], ["M9", 227.000, 128.655], ["M9", 227.000, 135.322],
  ["M9", 317.000, 121.988], ["M9", 317.000, 128.655], ["M9", 317.000, 135.322],
  ["M9", 327.000, 121.988], ["M9", 327.000, 128.655], ["M9", 327.000, 135.322],
  ["M9",  67.000, 171.988], ["M9",  67.000, 178.655], ["M9",  67.000, 185.322],
  ["M9",  77.000, 171.988], ["M9",  77.000, 178.655], ["M9",  77.000, 185.322],
  ["M9", 167.000, 171.988], ["M9", 167.000, 178.655], ["M9", 167.000, 185.322],
  ["M9", 177.000, 171.988], ["M9", 177.000, 178.655], ["M9", 177.000, 185.322],
  ["M9", 267.000, 171.988], ["M9", 267.000, 178.655], ["M9", 267.000, 185.322],
  ["M9", 277.000, 171.988], ["M9", 277.000, 178.655], ["M9", 277.000, 185.322],
  ["M9", 367.000, 171.988], ["M9", 367.000, 178.655], ["M9", 367.000, 185.322],
  ["M9", 377.000, 171.988], ["M9", 377.000, 178.655], ["M9", 377.000, 185.322],
  ["M9",  17.000, 221.988], ["M9",  17.000, 228.655], ["M9",  17.000, 235.322],
  ["M9",  27.000, 221.988], ["M9",  27.000, 228.655], ["M9",  27.000, 235.322],
  ["M9", 117.000, 221.988], ["M9", 117.000, 228.655], ["M9", 117.000, 235.322],
  ["M9", 127.000, 221.988], ["M9", 127.000, 228.655], ["M9", 127.000, 235.322],
  ["M9", 217.000, 221.988], ["M9", 217.000, 228.655], ["M9", 217.000, 235.322],
  ["M9", 227.000, 221.988], ["M9", 227.000, 228.655], ["M9", 227.000, 235.322],
  ["M9", 317.000, 221.988], ["M9", 317.000, 228.655], ["M9", 317.000, 235.322],
  ["M9", 327.000, 221.988], ["M9", 327.000, 228.655], ["M9", 327.000, 235.322],
]
sources.VSS = [
  ["M9",  72.000,  21.988], ["M9",  72.000,  28.655], ["M9",  72.000,  35.322],
  ["M9",  82.000,  21.988], ["M9",  82.000,  28.655], ["M9",  82.000,  35.322],
  ["M9", 172.000,  21.988], ["M9", 172.000,  28.655], ["M9", 172.000,  35.322],
  ["M9", 182.000,  21.988], ["M9", 182.000,  28.655], ["M9", 182.000,  35.322],
  ["M9", 272.000,  21.988], ["M9", 272.000,  28.655], ["M9", 272.000,  35.322],
  ["M9", 282.000,  21.988], ["M9", 282.000,  28.655], ["M9", 282.000,  35.322],
  ["M9", 372.000,  21.988], ["M9", 372.000,  28.655], ["M9", 372.000,  35.322],
  ["M9", 382.000,  21.988], ["M9", 382.000,  28.655], ["M9", 382.000,  35.322],
  ["M9",  22.000,  71.988], ["M9",  22.000,  78.655], ["M9",  22.000,  85.322],
  ["M9",  32.000,  71.988], ["M9",  32.000,  78.655], ["M9",  32.000,  85.322],
  ["M9", 122.000,  71.988], ["M9", 122.000,  78.655], ["M9", 122.000,  85.322],
  ["M9", 132.000,  71.988], ["M9", 132.000,  78.655], ["M9", 132.000,  85.322],
  ["M9", 222.000,  71.988], ["M9", 222.000,  78.655], ["M9", 222.000,  85.322],
  ["M9", 232.000,  71.988], ["M9", 232.000,  78.655], ["M9", 232.000,  85.322],
  ["M9", 322.000,  71.988], ["M9", 322.000,  78.655], ["M9", 322.000,  85.322],
  ["M9", 332.000,  71.988], ["M9", 332.000,  78.655], ["M9", 332.000,  85.322],
  ["M9",  72.000, 121.988], ["M9",  72.000, 128.655], ["M9",  72.000, 135.322],
  ["M9",  82.000, 121.988], ["M9",  82.000, 128.655], ["M9",  82.000, 135.322],
  ["M9", 172.000, 121.988], ["M9", 172.000, 128.655], ["M9", 172.000, 135.322],
  ["M9", 182.000, 121.988], ["M9", 182.000, 128.655], ["M9", 182.000, 135.322],
  ["M9", 272.000, 121.988], ["M9", 272.000, 128.655], ["M9", 272.000, 135.322],
  ["M9", 282.000, 121.988], ["M9", 282.000, 128.655], ["M9", 282.000, 135.322],
  ["M9", 372.000, 121.988], ["M9", 372.000, 128.655], ["M9", 372.000, 135.322],
  ["M9", 382.000, 121.988], ["M9", 382.000, 128.655], ["M9", 382.000, 135.322],
  ["M9",  22.000, 171.988], ["M9",  22.000, 178.655], ["M9",  22.000, 185.322],
  ["M9",  32.000, 171.988], ["M9",  32.000, 178.655], ["M9",  32.000, 185.322],
  ["M9", 122.000, 171.988], ["M9", 122.000, 178.655], ["M9", 122.000, 185.322],
  ["M9", 132.000, 171.988], ["M9", 132.000, 178.655], ["M9", 132.000, 185.322],
  ["M9", 222.000, 171.988], ["M9", 222.000, 178.655], ["M9", 222.000, 185.322],
  ["M9", 232.000, 171.988], ["M9", 232.000, 178.655], ["M9", 232.000, 185.322],
  ["M9", 322.000, 171.988], ["M9", 322.000, 178.655], ["M9", 322.000, 185.322],
  ["M9", 332.000, 171.988], ["M9", 332.000, 178.655], ["M9", 332.000, 185.322],
  ["M9",  72.000, 221.988], ["M9",  72.000, 228.655], ["M9",  72.000, 235.322],
  ["M9",  82.000, 221.988], ["M9",  82.000, 228.655], ["M9",  82.000, 235.322],
  ["M9", 172.000, 221.988], ["M9", 172.000, 228.655], ["M9", 172.000, 235.322],
  ["M9", 182.000, 221.988], ["M9", 182.000, 228.655], ["M9", 182.000, 235.322],
  ["M9", 272.000, 221.988], ["M9", 272.000, 228.655], ["M9", 272.000, 235.322],
  ["M9", 282.000, 221.988], ["M9", 282.000, 228.655], ["M9", 282.000, 235.322],
  ["M9", 372.000, 221.988], ["M9", 372.000, 228.655], ["M9", 372.000, 235.322],
  ["M9", 382.000, 221.988], ["M9", 382.000, 228.655], ["M9", 382.000, 235.322],
]
