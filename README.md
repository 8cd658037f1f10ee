# Adzen-DCU

Adzen-DCU is the CXL memory pooling and dynamic capacity unit of an eight-host
memory expander, implemented in ASAP7 for a 1.0 GHz core clock. Each of eight
identical partitions (`dcu_part`, instances `u_part0` to `u_part7`) serves one
host port: it checks CXL.mem requests against the host's windows, translates
them through a block map held in two 256x64 SRAMs and tracks them in an
outstanding table. The top (`dcu_top`) holds the crossbar to four DDR5 channel
ports, the fabric manager's AXI4-Lite register port, the add and release event
path with its release scoreboard, an IEEE 1149.1 TAP with memory BIST control,
and the clock and reset unit for the functional, shift and capture modes.

![dcu_top placed, partitions as macros, keep-out in the spine](runs/dcu_top_12.png)

The design is **not signed off**. It is at the first milestone: the full-size
RTL passes its testbench, and both levels are synthesized, floorplanned and
placed with timing met at the slow corner. The partition flow also inserts and
stitches its scan chains and builds a trial clock tree. Routing, GDS, IR drop
and the full `signoff` run are the next milestone.

## Targets and results

The figures below come from the runs named in `runs/runs.csv`. Runs
dcu_part_6 and dcu_top_12 were made at commit `7fc76ff`, before scan entered
the partition flow, runs dcu_part_7 to dcu_part_10 at commit `266fabe`, and
the bench and mutant figures at commit `fb30ff7`. Timing figures are at the SS corner (0.63 V, 100 C) with 5%
OCV, 30 ps setup uncertainty and placement parasitics, before the clock tree.
Paths through the SRAMs rest on their typical-only model and are estimates.

| Target | Limit | Measured | Source |
|---|---|---|---|
| Core clock, partition, func and capture | 1000 ps | setup WNS +18.4 ps, TNS 0; +5.6 ps with scan | runs dcu_part_6, dcu_part_7 |
| Core clock, top, func / shift / capture | 1000 ps | setup WNS +61.4 / +72.7 / +72.7 ps, TNS 0 | run dcu_top_12 |
| Shift clocks, partition | 5000 ps | setup WNS +3884 ps | run dcu_part_6 |
| Latency, host pin to channel port | at most 9 cycles | 8 | bench run latency |
| Throughput, all hosts busy | at least 3,900 per 1,000 cycles | 4,000 | bench run workload |
| One host alone, round trip = `OT_DEPTH` | at least 990 per 1,000 cycles | 1,000 | bench run single_host |
| SLVT share | at most 32% of cells | partition 8.9%, top 5.3% | runs dcu_part_6, dcu_top_12 |
| Partition cells | planned 26,000 | 20,260 (`OT_DEPTH` 96) | run dcu_part_6 |
| Top cells | planned 16,000 | 34,549 | run dcu_top_12 |
| Partition utilization | 53% | 52.7%, 58.1% once the scan flops replace the plain ones | runs dcu_part_6, dcu_part_7 |
| Global-route overflow | 0 | partition 0, top 0 (keep-out bands at 33% and 37% of their tracks) | runs dcu_part_6, dcu_top_12 |
| Hold buffers | under 8% of cell area | partition 7.54% on a trial tree | run dcu_part_9 |
| Scan chains | at most 320 flops, within 5% | partition 16 chains of 272-273; top planned at 37 chains of 268-276, not stitched | runs dcu_part_7, dcu_top_13 |
| Hold in shift, all four shift clocks | no violation | partition +13.1 ps at FF on a trial tree; top not measured | run dcu_part_9 |
| Static IR drop | 0.5% partition, 1.9% top | not run | |

Both levels are off their size estimates. The partition is 22% under the plan
at the largest allowed table depth, and the top is about twice its estimate,
because its 32 request queues of four entries and 32 completion FIFOs hold
about 9,900 flops against the planned 7,500. No logic was added or removed to
reach a size.

## Repository

| Folder | Contents |
|---|---|
| `rtl/` | SystemVerilog RTL, one module per file |
| `tb/` | top-level testbench, the project's own `fakeram_256x64` model, `tb/pending` |
| `model/` | Python reference model, Murphi release protocol models |
| `doc/` | specification, interface, design review, release protocol models, integration notes |
| `designs/`, `signoff/` | sign-off design files, configurations and the locked limits |
| `constraints/` | SDC by level and mode |
| `flow/` | Yosys and OpenROAD Tcl stages, settings by stage, make fragments |
| `scripts/` | Python on OpenDB: macro, pin and partition placement, floorplan checks |
| `tests/` | reference model tests, bad-input cases for the own checks, planted faults |
| `runs/` | run table, run records and layout pictures |

## Tools

The project needs the tools of this machine where they lie: Yosys with
`read_slang`, OpenROAD, Verilator, Icarus Verilog, Python 3 with pytest, the
ASAP7 platform of OpenROAD-flow-scripts in `$FLOW_HOME/platforms/asap7`, rumur
for `make model`, and the `signoff` command, which is the project's sign-off.
Only a `SIGNOFF PASS` from that command counts as signed off.

## Use

`make dcu_part` and `make dcu_top` build each level through placement, with
placed timing reports by mode, and `make model` runs the release protocol
models (outside CI). Stages rerun when the content of their inputs changes.

The test command is `bash .ci/run`. It runs the reference model tests, the
sign-off function checks of both levels (lock, design files, testbench,
mutants), the
partition flow through global placement with its own checks, the floorplan
check and early sign-off of both levels, and ends with a line
`ci: N passed, N failed`.

## Not done yet

The final clock trees, top scan stitching, routing, GDS, parasitic extraction,
the full `signoff` run at both levels, the flat timing, four-state, hold-buffer
and IR scripts and coverage are not run in this commit. Mutants run in CI at
both levels and fall short of the 85% bar (23 and 22 of 30 caught), which
`tb/pending` lists. With random addresses the workload gives 3,890 channel
requests per 1,000 cycles, under the 3,900 target that sequential lines meet
(review row S8). CI takes about 30 minutes, above its 20-minute aim, because
of the mutants.

## Known weaknesses

- Seven mutants survive with the current draw. Three change nothing seen at
  the ports (top 7 and 16, partition 99). Three show only under rare timing
  (top 3 and 14, partition 24). Partition 27, an inverted bit of the map
  update's entry, passes every run although it should break every map write
  on parity, and this is not yet explained.
- Random addresses give 3,890 channel requests per 1,000 cycles (review row S8).
- Timing is judged before the clock tree, and hold only with ideal clocks.
  Paths through the SRAMs rest on a typical-only model and are estimates.
- The partition views that the top reads come from the placed partition with
  ideal clocks, so their clock-to-output figures leave out the tree.
- Shift and capture modes hold both resets released by case analysis, which
  assumes that the tester keeps them static through a pattern.
- The raw `scan_en` pin qualifies the clock-gate enables so that no flop
  captures out of turn. That path is static in every mode and is not timed, so
  `scan_en` must reach the five gates no later than the scan flops.
- The flow's own SDC gives `scan_en` a multicycle of 8 at the partition,
  because the capture controller holds every scanned clock off for 8 cycles
  while it changes. The capture run checks that quiet window at the ports.
- The bump feed points in `signoff/dcu_top.toml` are written by
  `make dcu_top-bump-sources` and must be written again when the outline
  changes. `make dcu_top` stops while they differ from the floorplan.
