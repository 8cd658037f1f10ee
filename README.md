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

![dcu_top final layout (run dcu_top_34): partitions as their abstracts with the M9 grid, top cells in the spine, keep-out a third of the way from the west edge](runs/dcu_top_34_final.png)

## Status

Three port-level defects were mended in the RTL (commits `4784101`,
`e2a464d`, `81f1ce7`, `338adc1` and `370861f`): a partition that waits to
drain for BIST keeps taking map updates, so a host that holds its
completions no longer stops every partition's events; the TAP's instruction
and BIST control registers latch on the falling TCK edge; and `axi_clk`
keeps its 2.0 ns period while both resets are held. Every flow pass that
repairs shift hold at the top unsets the shift constraints' `scan_en`
case, so that it times the registers behind the FIFO clock gates as
sign-off does, and the hold-buffer share counts the ECO's delay cells.
Both levels were laid out again from synthesis rather than by an ECO.

Both levels of the mended RTL are laid out, and the figures below come
from run dcu_part_18 (layout by `make`, signed off at commit `4bc214d`)
and run dcu_top_34 (layout by `make` up to its ECO's edits at commit
`1996999` and from the ECO route on at commit `932463e`, record
`dcu_top_34`).

The partition is **signed off**: run dcu_part_18 ends SIGNOFF PASS with 30
checks passed, with setup +20.2 ps at SS and hold +7.0 ps at FF, and
`signoff run --release` on the same layout ends SIGNOFF PASS with 30
checks passed at commits `64677bd`, `f5d133b` (with the bench's checks of
review rows V1, V3 and V4) and `932463e` (with the capture rounds of
commit `8b7260c`), each with gate-level simulation 22 of 22 and mutants 29
of 30 with survivor 28.

The top is **signed off**: `signoff run signoff/dcu_top.toml --release`
on run dcu_top_34's final layout ends SIGNOFF PASS with 31 checks passed
at commit `f82ba76`, with setup +15.2 ps at SS in every mode, hold +6.7 ps
at FF (+7.0 ps in shift) and clock pin slew 50.2 ps at TT. The sign-off
run before it (commit `e395125`) passed 30 checks and failed only the
record check, against the figures recorded for run dcu_top_31 (254
excepted endpoints against 250); commit `f82ba76` writes the top's rows of
`runs/signoff.csv` from that run.

The own checks pass on both final layouts (record `dcu_top_34`, section
11): flat timing across both levels, flat core_clk skew, SLVT share, the
hold-buffer share with the ECO's delay cells (4.46% at the top), the
four-state reset simulation of both synthesis netlists, the own shift IR
analysis and the chain simulation of the top's final netlist. Sign-off's
shift-mode IR runs (`make shift-ir-part`, `make shift-ir-top`), the
top's hand-off views (`make dcu_top-views`) and `make gatesim-both` were
not run on these layouts.

The bench checks review rows V1, V3 and V4 in its tap and mbist runs
since commit `fd33d12` (adds that meet a BIST start, STATUS during a
drain, starts during the map clear), and since commit `8b7260c` the
capture rounds let `scan_en` fall only after a shift edge that leaves a
request at every channel port, so that each port must move at S+11
whatever the traffic left. Both levels' gate-level simulations in
sign-off passed with them.

## RTL freeze

The RTL was frozen at commit `a670cea`. The defects above were mended in
the RTL itself at commits `4784101`, `e2a464d`, `81f1ce7`, `338adc1` and
`370861f`, and both levels are laid out again from synthesis, so no ECO
patch stands in `eco/`. The mended RTL gives 20,174 cells in a partition
(run dcu_part_18), whose outline is held at the freeze's 91.368 x 91.530
um, and 34,552 standard cells at the top at the freeze (10,097 top
registers in run dcu_top_33).

## Targets and results

Unless the source column names another run, every figure below comes from
the partition's run dcu_part_18 and the top's run dcu_top_34, layouts of
the mended RTL (Status): their `signoff run` (the top's at commit
`e395125`, build/signoff/dcu_top_34) and the own checks on them (record
`dcu_top_34`, section 11). Figures of release 1.0 (commit `21085b6`, run
record `release_1_0`, runs dcu_part_13 and dcu_top_22) stand where a check
was not run again. Sign-off times every mode at SS (0.63 V, 100 C), TT and
FF with extracted parasitics and 5% OCV. Paths through the SRAMs rest on
their typical-only model and are estimates.

| Target | Limit | Partition | Top | Source |
|---|---|---|---|---|
| Sign-off verdict | SIGNOFF PASS | PASS: 30 checks pass; `--release` PASS at commit `932463e` | PASS: `--release` at commit `f82ba76`, 31 checks pass | dcu_part_18, dcu_top_34 sign-off |
| Setup, every mode, SS | 0 ps | +20.2 ps | +15.2 ps (`drain_block[5]` into partition 3) | sign-off slack |
| Hold, every mode incl. shift | 0 ps | +7.0 ps | +6.7 ps at FF in func and capture, +7.0 ps in shift | sign-off slack |
| Port registers from the mean arrival, clock pin slew at TT | 50 ps, 60 ps | 10.9 ps at SS, 36.5 ps | 46.9 ps (core_clk at SS, 1,600 registers), 50.2 ps (10,182 pins) | sign-off clocks |
| Data pin slew and capacitance, every corner | each pin's limit (0.32 ns on the cells) | 0 pins over; worst 0.249 ns at `_29620_/C` | 0 pins over; worst against its limit 0.108 ns of 0.12 ns at `u_part5/cfg_wdata[8]` | sign-off electrical |
| core_clk skew | 100 ps, flat | 35.8 / 27.4 / 22.8 ps at SS / TT / FF (partition alone) | 81.1 / 64.6 / 60.7 ps at SS / TT / FF across both levels | make checks-clock-skew |
| Flat timing across both levels | 0 ps | | setup +16.9 ps at SS in func and capture (across the partition boundary), +15.3 ps in shift; hold +7.6 ps at FF in func and capture, +8.0 ps in shift: PASS | make checks-flat-timing |
| Hold buffers | under 8% of cell area | 7.59% (3,769 cells) | 4.46% (3,699 cells, 320.8 um2, with the ECO's 71 delay cells) | make checks-hold-buffers |
| Static IR drop, traffic at workload power | partition 0.5%, top 1.9% (3% in all at 1.25 times) | VDD 0.38%, VSS 0.34% | VDD 1.64%, VSS 1.50% (150.3 mW); both levels at 1.25 times, summed from the two runs: 2.53% and 2.31% | sign-off ir |
| Static IR drop, shift at 1.25 times | partition 0.625%, top 2.375% | VDD 0.136%, VSS 0.142% | VDD 0.852%, VSS 0.821% (54.6 mW); both levels 0.988% and 0.964% against 3% | make shift-ir-own (sign-off's shift runs not run) |
| Scan chains | at most 320 flops, within 5% | 16 chains of 272 to 273 | 37 chains of 268 to 276 (97.1%) | chain checks of both levels |
| Scan shift through every chain | no wrong bit | 0 wrong on the final netlist (4,359 flops) | 0 wrong on the final netlist (10,038 flops) | make dcu_part-scan-shift, make dcu_top-chains |
| Memory BIST and TAP on the final netlists | every SRAM passes, a planted cell fails its own partition and SRAM | 16 of 16 SRAMs pass, 16 of 16 cells found, IDCODE and BYPASS read, start in 4 core edges | the same on the top's netlist (gatesim, 22 of 22 items); on both netlists together only in release 1.0 (12 of 12) | sign-off gatesim; make gatesim-both not run |
| Four-state reset, control outputs known | all | 10 of 10 over 3,132 cycles | 36 of 36 over 1,122 cycles | make four-state on both synthesis netlists |
| Line and branch coverage | 90% | 100% and 100% | 100% and 100% | sign-off coverage |
| Mutants, all and control | 85% and 70% | 29 of 30, 20 of 20 (mutant 28 proved equivalent by `make mutant-proof`) | 29 of 30, 20 of 20 (mutant 16 proved equivalent on its region by `make mutant-proof-top`) | sign-off mutants |
| Latency, host pin to channel port | at most 9 cycles | 8 | 8 | bench run latency |
| Throughput, all hosts busy | at least 3,900 per 1,000 cycles | 4,000 (random addresses: 3,875 in the bench; 3,859 to 3,882 over 30,000 cycles in the reference model, run record `random_window`) | 4,000 | bench run workload |
| One host alone, round trip = `OT_DEPTH` | at least 990 per 1,000 cycles | 1,000 | 1,000 | bench run single_host |
| One host holding its completions, the other seven | at least 3,900 per 1,000 cycles | 4,000 in the bench; 3,997 to 4,000 on RTL and the netlist, every start (run record `gatesim_errors`) | 4,000 | bench run errors |
| SLVT share | at most 32% of cells | 9.92% | 6.74%, 9.33% with the partitions | make checks-slvt-share |
| Cells | planned 26,000 and 16,000 | 20,174 synthesized, 24,585 placed | 34,741 synthesized, 44,839 placed; 241,519 placed in all | sign-off figures, make checks-slvt-share |
| Die area | goals 8,371 and 103,320 um2 | 8,362.9 um2 | 103,210 um2 | sign-off goals |
| Partition utilization | 53% | 52.9% at the floorplan | | dcu_part_12 floorplan (the same outline) |
| Global-route overflow | 0 | 0 | 0, in the flow's global route and the ECO's | flow logs |
| DRC, LVS, routing, antennas | clean | pass, pass, pass, not applicable | pass, pass, pass, not applicable | sign-off |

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
| `scripts/` | Python and Tcl on OpenDB and OpenSTA: placement, scan, checks, IR |
| `tests/` | reference model tests, bad-input cases for the own checks, planted faults |
| `runs/` | run table, run records, layout pictures and `runs/signoff.csv` |

## Tools

The project needs the tools of this machine where they lie: Yosys with
`read_slang`, OpenROAD and OpenSTA, Verilator, Icarus Verilog, KLayout,
Python 3 with pytest, the ASAP7 platform of OpenROAD-flow-scripts in
`$FLOW_HOME/platforms/asap7`, rumur for `make model`, and the `signoff`
command, which is the project's sign-off. Only a `SIGNOFF PASS` from that
command counts as signed off.

## Use

| Target | Result |
|---|---|
| `make dcu_part-views` | the partition to GDS, with its hand-off views in `build/dcu_part/views` (GDS, LEF, Liberty per corner, netlist, SPEF, chains, SDC per mode), each read back |
| `make dcu_top-views` | the top's hand-off views in `build/dcu_top/views` (GDS, LEF, Liberty and SPEF per corner, netlist, SDC per mode, the chain file of all 165 chains), each read back |
| `make dcu_top-views-test` | each view check on its bad input (chain file, partition netlist, SDC, Liberty, GDS), which must fail |
| `make dcu_top-final dcu_top-chains` | the top to GDS, its chain check and the scan shift simulation of its final netlist |
| `make dcu_top-eco` | the timing ECO on the routed top: clock trims at SS, setup and electrical repair, hold at FF and SS, then a global route of the changed nets among the kept wires, after which every other wire is destroyed and the detailed router starts from the kept guides (commit `a8abaed`); the path to the final layout since run dcu_top_25 (`TOP_FINISH_IN=5_route` finishes the route's layout instead). `make dcu_top-eco-edit` stops before the route, and a route that was stopped starts again from the edited database |
| `make dcu_top-vt` | the last timing fixes on the ECO's routed layout: cells on the data paths of the hold misses at FF swapped to a slower threshold flavour, and of the setup misses at SS to a faster one, each swap guarded by the other corner's slack; the flavours share one footprint, so no wire changes and the routed parasitics stay exact. `TOP_FINISH_IN=5_4_vt` finishes this stage's layout without the stages after it, `TOP_FINISH_IN=5_3_eco` the ECO's without it |
| `make dcu_top-path` | clock flavour trims after the swaps, with no wire changed: first a hold pass at FF, in which the capture register of a hold miss under 3 ps comes earlier by faster flavours of its leaf buffer and the clock cells above it that clock at most 64 registers (or a partition that launches the miss comes later, while its inputs keep their hold in every mode), each swap checked at SS for the captured and launched setup; then the clock buffer of a lone register at either end of the flat core_clk spread takes another flavour while the spread exceeds 96 ps, and the launch register of a setup miss at SS comes earlier by faster flavours of the clock buffers and gates above it (or a partition's clock later, by the buffers that clock it alone) while every register below keeps its captured setup at SS; sessions at FF in every mode stop the stage if hold falls under 3 ps; reports at every corner in every mode |
| `make dcu_top-final` | finishes the clock flavour stage's layout. Stage 5.6 came between them up to commit `6634d11`: the wire move of run dcu_top_31's marker at the keep-out (`scripts/wire_off_obstruction.py`, checked by `flow/dcu_top/eco_wire_check.tcl`, `make dcu_top-repair` and `make dcu_top-repair-test` at that commit), and up to commit `f5d133b` the renaming of internal nets under a port bit's name (`scripts/port_net_names.py`). Both stay in the tree outside the build, since run dcu_top_34's ECO route ends with no marker and its edited database holds no such net |
| `make ir-maps`, `make dcu_part-ir-maps`, `make dcu_top-ir-maps`, `make ir-maps-test` | the IR maps of both workloads and rails into each level's views, with the per-rail sum against 3% (run record `ir_maps`) |
| `make signoff` | both levels from a clean checkout to GDS, `signoff run` on each, then the own checks |
| `make checks` | flat timing, flat core_clk skew, SLVT share and hold-buffer area on both levels' final netlists |
| `make four-state`, `make shift-ir` | the four-state reset simulation and the shift-mode IR drop |
| `make gatesim-both` | the bench's mbist, tap and mbist_sram runs on both final netlists together |
| `make checks-test`, `make four-state-test`, `make shift-ir-test`, `make dcu_part-scan-shift-test`, `make dcu_top-scan-shift-test`, `make dcu_part-stream-test`, `make dcu_part-view-slew-test`, `make gatesim-both-test` | each own check on its bad inputs, which must fail |
| `make model` | the release protocol models (outside CI) |
| `make mutant-proof`, `make mutant-proof-test` | the equivalence proof of partition mutant 28 (27 before the BIST drain commit), and the same proof on caught mutant 2, which must fail (outside CI) |
| `make mutant-proof-top`, `make mutant-proof-top-test` | the equivalence proof of top mutant 16 in func mode on the register port region (slave, configuration bus, clock and reset unit), and the same proof on caught mutant 0, which must fail; `make mutant-proof-top-whole` is the earlier whole-top miter, which has no verdict within its time limit (outside CI) |

Stages rerun when the content of their inputs changes.

The test command is `bash .ci/run`. It runs the reference model tests, the
sign-off function checks of both levels (lock, design files, testbench,
mutants), the coverage check of both levels, the partition flow through
global placement with its own checks, the floorplan check and early
sign-off of both levels, and ends with a line `ci: N passed, N failed`. It
sets `FLOW_HOME` to the machine's install when the environment lacks it.
The two levels' sign-off checks and the flow run as three lanes side by
side on 8 threads in all, and each lane prints its log when all have ended.
The table below gives the times of a run from an empty environment.

| Lane | Steps | One after another | Side by side |
|---|---|---|---|
| partition sign-off | function, coverage | 283 s on 8 and 4 jobs | 606 s on 2 jobs |
| top sign-off | function, coverage | 442 s on 8 and 4 jobs | 724 s on 3 jobs |
| flow | partition to global placement, early sign-off, abstract, top floorplan and early sign-off | 631 s on 4 threads | 690 s on 3 threads |
| whole run | with the reference model tests | 22 min 40 s | 12 min 8 s |

The routed flows, the full sign-off runs and the own checks on the final
layouts are left to `make signoff`, which took 3 h 23 min with
`THREADS=12` for release 1.0.

## Open items

The sign-off items below stand in `tb/pending` with their figures, and run
records `dcu_part_17`, `dcu_top_31` and `dcu_top_34` give the diagnoses.

- Sign-off's shift-mode power and IR runs of both levels (`make
  shift-ir-part`, `make shift-ir-top`), the top's hand-off views (`make
  dcu_top-views`, with its view checks) and `make gatesim-both` were not
  run on the layouts of the mended RTL; the own shift IR analysis was.
- The tree stage builds no tree below the TCK inverter that clocks the
  TAP's falling-edge registers, whose clock pins read 96.0 ps of slew at
  TT against 60 ps on run dcu_top_34's routed layout. The ECO's slew step
  buffers that net (13 pins), and sign-off's clock slew passes on the final
  layout at 50.2 ps; the tree stage should buffer it.
- The capture rounds' check of port moves at S+12 still depends on the
  data in the output stages. Since scan_en falls only after a shift edge
  that leaves a request at every channel port, with the channels not ready
  until the fall, each port must move at S+11. It moves at S+12 only if
  its output stage or crossbar queues hold a second request, which no port
  shows.
- A full global route of a routed layout runs four rounds of 50 extra
  iterations against overflow (35 to 38 min), drops the spacing rule of
  four clock branch nets and detours nets, where the flow's global route
  of the same placement converges in 3 iterations (review row C6). The
  cause was not found. The ECO no longer runs such a route.
- The scan restitch left an internal net under a port bit's name when it
  moved a `scan_out` port on run dcu_top_31, which the repair stage renamed
  up to commit `f5d133b`. Run dcu_top_34's edited database holds no such
  net (`port_net_names.py --check`), and the restitch itself was not
  changed. The chain simulation of the final netlist finds the second
  driver that such a net gives.
- Mutant 16's proof at the top: closed on the register port region (run
  mutant_16), the row in `tb/pending` keeps the survivor with its proof.

## Known weaknesses

- The top's own Liberty views (`make dcu_top-views`) carry latest and
  earliest clock-to-output arcs at nominal delay on the outputs launched on
  core_clk and tck since commit `7c7ea51`, and the derate margin on the
  setup and hold arcs of the inputs timed on core_clk and tck since commit
  `95383d2`, as the partition's do. The AXI4-Lite ports have no arc in
  them, since `write_timing_model` does not express the forwarded clock.
  `make dcu_top-views` wrote them on run dcu_top_31's final layout at SS,
  TT and FF, and its view checks pass (1,480 pins, 2,731 arc sets in each
  Liberty view). The margins were measured on the routed layout before
  the ECO (15.1 to 50.1 ps on the host, channel and scan inputs at FF and
  SS), and no timing of a chip level has read the views. The margins take
  each view from about 30 s to 9.5 min.
- The ECO route starts the detailed router from the guides with every
  wire destroyed (commit `a8abaed`), so it takes about as long as the
  first detailed route: 3 h 27 min on 15 threads on run dcu_top_34.
  Routing only the changed nets among the kept wires left markers all
  over the die and stopped on DRT-1231 at untouched register pins (runs
  dcu_top_16, dcu_top_19 and dcu_top_34). The router's checker reads 640
  markers on run dcu_top_34's routed layout as stored, which its route did
  not count and sign-off's DRC passes; which shapes differ was not traced.
- Flat timing reads setup at SS on run dcu_top_34 at +16.9 ps, on a path
  across the partition boundary, where sign-off through the partition's
  views reads its worst path, also across the boundary, at +15.2 ps; hold
  at FF reads +7.6 ps flat and +6.7 ps in sign-off. The two were not
  compared path by path.

- The threshold swap stage's own sessions can read a wrong worst slack
  after their swaps: -808, -953 and -3,512 ps at the end of some passes
  on runs dcu_top_27 and dcu_top_28, where new sessions on the same swaps
  read between -11.5 and +40 ps. The cause was not found, so a pass's
  later choices may rest on a wrong reading; every figure the stage
  reports comes from a new session, and its setup passes run twice.

- The top tree is balanced at SS on placement estimates, and the ECO trims
  it once on the routed layout at SS only, with its changes predicted from
  the routed cell delays rather than timed again (review row T3). The
  trims' own nets are timed on stale or estimated parasitics until
  sign-off extracts them.
- The hold passes after global route time placement estimates, because the
  resizer's edits under global-route parasitics need the incremental
  router, which stopped with GRT-0228 on this design (review row T2).
- While one host holds its completions, the other seven are held to a
  figure only with sequential lines. They lose a few channel edges while
  they re-form after the holding host drops out, and with random addresses
  they lose more to head-of-line blocking (review row S8), which no figure
  holds.
- The message model of the release protocol runs with one outstanding
  table entry per partition since memory BIST was added to it, because two
  entries with BIST did not finish within its time limit (Release protocol
  models, section 2.2).
- The capture rounds' check of the channel ports would see a group gate
  clocked at S+13 only if the port happened to move there, and no run
  has planted that fault.
- The four-state bench watches `axi_clk` and the AXI4-Lite outputs from
  the sixth edge after the reset release, because the axi_clk divider has
  no reset and takes its phase after the release.
- Partition mutant 28 (number 27 of the draw before the BIST drain
  commit) survives sign-off, whose prover compares SRAM write data in
  every cycle. `make mutant-proof` proves it equivalent at the partition's
  pins from a start of zeros (run mutant_28 on the mended RTL, run
  mutant_27 before it). Top mutant 16
  survives too, and `make mutant-proof-top` proves it equivalent in
  functional mode on the region of the top that holds it (AXI4-Lite slave,
  configuration bus, clock and reset unit), with every net from the rest
  of the top a free input and every net that leaves the region compared
  (run mutant_16, 10.0 s; the whole-top miter of 191,472 flops had no
  verdict within 9,000 s).
  Both stand in `tb/pending` with their reasons. The runs that now catch
  the earlier survivors each hit their mutant in one partition, and one of
  them at a single timing offset.
- Random addresses give 3,859 to 3,882 channel requests per 1,000 cycles
  over a window of 30,000 cycles (reference model, ten seeds, run record
  `random_window`), under the 3,900 that sequential lines meet (review row
  S8).
- Paths through the SRAMs rest on a typical-only model with a derate and
  are estimates, and so are the SRAM figures in power and IR drop.
- Shift and capture modes hold both resets released by case analysis,
  which assumes that the tester keeps them static through a pattern.
- The raw `scan_en` pin qualifies the clock-gate enables so that no flop
  captures out of turn. That path is static in every mode and is not timed,
  so `scan_en` must reach the five gates no later than the scan flops.
- The partition's flow gives `scan_en` a multicycle of 8, because the
  capture controller holds every scanned clock off for 8 cycles while it
  changes, and the capture run checks that quiet window at the ports. At
  the top no flow stage and no sign-off mode times the `scan_en` network,
  since shift holds it by case analysis (the shift hold passes unset that
  case, but give the port no budget).
- The top's scan shift simulation opens the five root clock gates in its
  netlist copy and shifts every chain on each core_clk pulse, so the shift
  pulse generator itself is not simulated at gate level there.
- The kit's technology LEF has no antenna rules and its cells no gate
  areas, so antenna repair has nothing to act on, and sign-off's antenna
  check is not applicable.
- KLayout ends with exit code 0 when a script passes a message to
  `sys.exit`, so both stream scripts print the message and exit with 1.
- The top's Liberty views give the forwarded `axi_clk` output no arc from
  `core_clk`. `write_timing_model` relates it to itself, and OpenSTA drops
  those two timing groups with warning STA-1212, so the delay of that port
  must be taken from a timing run on the netlist and SPEF.
- The hand-off SPEF files come from the flow's extraction, which finds no
  via resistance in the kit's technology LEF. Sign-off sets one for each cut
  layer, so its own parasitics carry somewhat more resistance.
- The IR maps are the workload's solution scaled by 1.25, not a new solve,
  and at the top each partition draws its current at its centre (run record
  `ir_maps`).
- The reference model's `OT_DEPTH` is 64 where the RTL and the
  specification use 96, so the model's depth-dependent figures are for 64
  entries.
- The bump feed points in `signoff/dcu_top.toml` are written by
  `make dcu_top-bump-sources` and must be written again when the outline
  changes. `make dcu_top` stops while they differ from the floorplan.
