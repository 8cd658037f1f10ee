# ------------------------------------------------------------------------------
# dcu_part_shift.toml : host partition power and drop in scan shift
# ------------------------------------------------------------------------------

# Run whole, this file judges the partition's layout as the functional
# configuration does, with the shift workload for power and ir
include = "signoff/dcu_part.limits.toml"
design  = "designs/dcu_part.json"
name    = "dcu_part-shift"

[[macro]]
name  = "fakeram_256x64"
model = ["tb/fakeram_256x64.v"]

# ------------------------------------------------------------------------------
# Layout
# ------------------------------------------------------------------------------

[vars]
part_out = "build/dcu_part"

[files]
synth = "$part_out/synth.v"
odb   = "$part_out/final.odb"
gds   = "$part_out/final.gds"

[[mode]]
name = "func"
sdc  = ["constraints/dcu_part_func.sdc"]

[[mode]]
name = "shift"
sdc  = ["constraints/dcu_part_shift.sdc"]

[[mode]]
name = "capture"
sdc  = ["constraints/dcu_part_capture.sdc"]

# The ports and the allowances are those of the functional configuration, so
# that this run, whole, judges the same layout as that one and can say PASS:
# the top counts a partition's power only from a run that says PASS
[[timing.port]]
name      = "*"
input_ns  = [0.0, 0.4]
output_ns = [0.0, 0.4]
driver    = "BUFx2_ASAP7_75t_R"
load_ff   = 10

[[allow]]
what   = "constant_output"
names  = ["cfg_rdata[27]", "cfg_rdata[28]", "cfg_rdata[29]", "cfg_rdata[30]"]
reason = "no window register field holds bits 30 to 27, so they read as zero"

[[allow]]
what   = "unread_input"
names  = ["cfg_wdata[27]", "cfg_wdata[28]", "cfg_wdata[29]", "cfg_wdata[30]"]
reason = "no window register field holds write data bits 30 to 27"

[[inserted]]
hold   = { scan_en = 0 }
ports  = ["scan_in*", "scan_out*"]
stage  = "layout"
reason = "flops become mux-D scan flops after the floorplan, clock gate test enables move to scan_en, and chains are stitched after global placement"

# ------------------------------------------------------------------------------
# Shift workload
# ------------------------------------------------------------------------------

# The testbench's shift run samples test_mode high at edge 2315. With
# +shift_cycles=2000 it shifts random data long enough for 330 shifts of the
# slowest group, so the window from 1650 to 1990 cycles after entry finds
# every chain of up to 320 flops holding random data. The SRAMs count at
# 0.2 mW because scan_en holds their enables low.
#
# Power is taken in mode func. The period check measures clk over the whole
# run, where it runs at 1 ns outside the shift, and would fail the 5 ns of
# mode shift. Every pin takes its activity from the window, so the mode
# changes no figure.
[power]
workload = "test=shift +shift_cycles=2000"
mode     = "func"
from_ns  = 3965
to_ns    = 4305
macro_mw.fakeram_256x64 = 0.2
