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

![dcu_top routed (run dcu_top_22, release 1.0): partitions as their abstracts with the M9 grid, top cells in the spine, keep-out a third of the way from the west edge](runs/dcu_top_22_final.png)

Release 1.0 is the build of commit `21085b6`: one `make signoff` from a
clean checkout, with `signoff run --release` at both levels (run record
`release_1_0`). The partition is **signed off**: its layout (run
dcu_part_13, which repeats run dcu_part_12 exactly) ends SIGNOFF PASS, 30
checks passed, and `--release` passes as well. The top is **not signed
off**. Its run dcu_top_22 ends SIGNOFF FAIL with 28 checks passed, in the
full run and with `--release`, on five small misses: setup -5.4 ps at SS
on two endpoints at one partition pin, hold -0.5 ps at FF on one port pin,
one port register 54.6 ps from the mean arrival against 50 ps, one clock
pin at 87.5 ps of slew at TT against 60 ps, and an emptied pending row.
The project's flat checks fail on core_clk skew (120.6 ps at SS) and flat
timing (-34.6 ps at SS). Every miss has a cause found on the routed layout.
Fixes for the view's missing derates, the far clock pin and the short hold
pin came after the release and were judged at the tree stage and at global
route only (runs dcu_top_23 and dcu_top_24); no top has been routed with
them. The misses stand in `tb/pending` and under open items below.

After the release, run dcu_top_25 (commits `99d33e8` to `494f72f`, run
record `dcu_top_25`) built the tree anew on run dcu_top_24's placement
with the derated views, routed it and put the timing ECO on the path to the
final layout. The ECO's first try ended SIGNOFF FAIL on 17 new nets that
its route left open, with every other item of the release's misses
passing: setup +10.1 ps at SS, func hold +0.014 ps at FF, port registers
within 31.7 ps of the mean, clock slew 35.2 ps at TT. Shift hold missed by
4.2 ps at FF on 13 channel input paths that the ECO's clock trims had
delayed. Both causes are fixed (commit `494f72f`). The third try's route was
still running when the machine was shut down, and its layout was lost; no
sign-off ran on it.

On a new machine, one `make signoff THREADS=12` from a clean clone of
commit `494f72f` took 5 h 8 min (runs dcu_part_14 and dcu_top_26, run
record `dcu_top_26`). The partition repeats run dcu_part_13, SIGNOFF PASS.
The top's ECO routed with 0 violations, and its sign-off ends SIGNOFF FAIL
on slack alone (the clocks check failed only on the two pending rows it
cleared, since removed): setup -1.9 ps at SS on 1 endpoint, hold -3.7 ps
at FF on 5 endpoints in func and capture, and shift hold -12.0 ps at FF on
97 scan-input paths. Port registers and clock slew now pass, the flat
core_clk skew passes at 92.7 / 73.0 / 68.1 ps at SS / TT / FF, and flat
timing fails on the same paths as sign-off. The table below still gives
the release's figures.

Commit `e17edd8` changes the ECO's timing at the causes that run
dcu_top_26's misses point to: every ECO session now reads the routed
parasitics with placement estimates for each net whose pins the ECO
changed (the clock trims' nets had none), reads its constraints after the
parasitics, so that each port budget hangs on the register nearest the
routed mean as in sign-off, and the hold passes run in shift at FF and TT
as well as in func. Its route and sign-off have not yet run: on the next
new machine the partition was rebuilt (run dcu_part_15, SIGNOFF PASS, which
repeats run dcu_part_14) and the top was routed again with 0 violations,
but the ECO's route and the top's sign-off were not reached before the
session's stop (run record `dcu_top_27`). The ECO's edit sessions on that
layout predict, on their own parasitics, setup +14.3 ps at SS and hold
+1.5 ps at FF in func (channel completion inputs) and +8.0 ps in shift;
sign-off has not judged them.

Run dcu_top_28 (run record `dcu_top_28`, commits `125c610` to `d676ef7`)
routed that ECO on run dcu_top_27's layout with 0 violations (2 h 58 min
in the detailed router) and ran a new stage after it, `make dcu_top-vt`:
cells on the data paths of the last hold misses at FF are swapped to a
slower threshold flavour and of the last setup misses at SS to a faster
one, which keeps every wire, since the kit's flavours share one footprint,
and each swap is guarded by the other corner's slack in every mode. On a
copy of run dcu_top_27's layout its timing agreed with sign-off to the
picosecond. On the ECO's routed layout it took hold at FF in func from
-3.8 ps (the ECO had predicted +1.5 ps) to +5.0 ps with 61 swaps. Sign-off
of the result ends SIGNOFF FAIL on slack alone (`signoff run -j 8`, 30
checks passed): setup
-11.5 ps at SS in func and capture on one endpoint, `drain_block[12]` to
`u_part7/drain_block[12]`, a path across the spine that read -27.0 ps on
the ECO's route before any swap and has no faster flavour left; and hold
-5.3 ps at FF in shift on 37 channel completion inputs at the D pins of
scan flops, which sign-off times in shift while the kit's Liberty leaves
them untimed with scan_en high, so the stage did not see them. The stage
now frees scan_en in its shift sessions and then reads -5.3 ps as
sign-off does; run again on the ECO's layout it takes that hold to +3.4 ps with
102 swaps, and that layout was not finished or signed off. Hold at TT,
the port registers and clock slew (sign-off's clocks check), lvs, routing,
mutants, the chains, the scan shift simulation and four-state reset pass;
the flat core_clk skew misses at SS by 0.2 ps (100.2 ps; 79.1 and 67.8
ps at TT and FF).
Sign-off's shift power run of the top now works: 64.29 mW with each
partition counted from its own shift run (which now runs whole and says
PASS), drop VDD 0.733% and VSS 0.569% at workload power against 1.9%.

Run dcu_top_29 (run record `dcu_top_29`, commits `529afd8` and
`2fddfc2`; the figures in this paragraph come from the layout of commit
`2fddfc2`) finished the swap stage with scan_en freed on run dcu_top_28's
routed ECO and added a stage after it, `make dcu_top-path`, that swaps the
flavours of four clock cells and changes no wire: the reach buffer of the
latest register (flat spread 100.2 to 93.0 ps at SS) and three clock cells
on the gated branch of `drain_block[12]`'s launch register (17.8 ps
earlier at SS, -11.5 to +6.3 ps), with hold at FF checked in every mode in
sessions of their own (3.2 ps). **The top is signed off:** `signoff run
signoff/dcu_top.toml -j 12` ends SIGNOFF PASS dcu_top, 30 checks passed,
with setup +6.3 ps at SS and hold +3.2 ps at FF in every mode; with the
partition's run dcu_part_15 (SIGNOFF PASS) both levels pass in func, shift
and capture. Its figures are recorded in `runs/signoff.csv`. The own checks
pass except flat timing: the flat core_clk skew is 93.1 / 74.1 / 64.7 ps,
chains, scan shift, SLVT share (5.60%) and hold buffers (3.58%) pass, and
flat timing fails on one hold path at FF (-1.1 ps) from a partition output
register, which the partition's view reads at +13.2 ps because its
clock-to-output arcs carry no derate (open items). A wire split routed on
the routed layout was tried first and stopped: the detailed router
visited the whole die at over an hour a pass. `--release` was not run on
this layout, and the shift IR run of the top was not repeated on it.

`signoff run --release` then passed at both levels on those layouts
(SIGNOFF PASS dcu_part, 30 passed; SIGNOFF PASS dcu_top, 31 passed). But
the flat hold miss came from a fault of the partition's views that those
runs share: `write_timing_model` gives each output one clock-to-output arc
from its latest path with the late derate, and the top derates it again
and reads it for hold too, so every partition output was read about 15 ps
too late for hold. Commit `48a9f0c` gives each output a latest and an
earliest arc at nominal delay, and with them run dcu_top_29's layout
reads hold -3.9 ps at FF on that path. **Run dcu_top_30** (run record
`dcu_top_30`; its figures come from the layout of commit `48a9f0c`) ran
the stages after the ECO again on run dcu_top_29's routed ECO layout with
the new views. The clock flavour stage now starts with a hold pass at FF,
which brings the capture registers' clocks earlier by 13 swaps in queue
entry leaves and gates, with no wire changed. `signoff run
signoff/dcu_top.toml -j 11 --record` ends SIGNOFF PASS dcu_top, 30 checks passed, with setup
+5.8 ps at SS and hold +3.1 ps at FF in every mode. Every own check passes on it: flat timing (setup +9.7 ps at SS; hold +3.2 ps at FF in func and capture, +1.5 ps in shift), flat core_clk skew 93.1 / 74.1 / 64.7 ps, SLVT share 5.63%, hold buffers 3.58%, the chains and the scan shift simulation. That layout is
not one that `make` rebuilds: its placement, tree and wires were built on
the old views, and at commit `48a9f0c` `make` builds the whole top again
on the new ones, a run of about 8 hours on this machine that has not been
made yet.

**Run dcu_top_31** (run record `dcu_top_31`) is that full run, started on a
new machine from an empty build folder at commit `bb37d05`. The partition
was rebuilt first and repeats its signed-off layout exactly (run
dcu_part_16, SIGNOFF PASS, 30 passed). The top, from synthesis on the new
views, routed with 0 violations and no antenna violation (1 h 23 min on 12
threads), and its ECO changes 14 cells and 35 nets, with hold at FF in
func predicted at +8.7 ps. The ECO's full global route of the routed layout
took 38 min and dropped the spacing rule of four clock branch nets. A
route of only the changed nets from the flow's own guides (commit
`4ec493b`) left several of them with their old guides and ended with 3
shorts, so the full global route is back (commit `ea23b14`). The
ECO's route, the swap stages, the top's sign-off and the own checks on a
clean layout were not reached in the session, so the figures below are
still run dcu_top_30's, and the top that `make` builds is not yet signed
off.

## RTL freeze

The RTL is frozen at commit `a670cea` (folders `rtl/` and `designs/`). The
last change, the packed `entry_block` array of the outstanding table, came
from sign-off's RTL comparison of run dcu_part_11 and changes no logic. A
change to the frozen RTL needs an ECO in `eco/`, as the requirements set out.
The frozen RTL gives 20,000 cells in a partition (2,813 um2, 4,366
registers) and 34,552 standard cells at the top (5,138 um2, 10,038 scanned
flops).

## Targets and results

Unless the source column names another run, every figure below comes from
the top's run dcu_top_30 (layout of commit `48a9f0c`, whose stages up to
the ECO route are run dcu_top_28's; see above) and the partition's run
dcu_part_15 (commit `39da492`, its views written again at `48a9f0c`):
their `signoff run` and `make checks` on them. Figures of release 1.0
(commit `21085b6`, run record `release_1_0`, runs dcu_part_13 and
dcu_top_22) stand where a check was not run again. Sign-off times every mode
at SS (0.63 V, 100 C), TT and FF with extracted parasitics and 5% OCV. Paths
through the SRAMs rest on their typical-only model and are estimates.

| Target | Limit | Partition | Top | Source |
|---|---|---|---|---|
| Sign-off verdict | SIGNOFF PASS | PASS: 30 checks pass; `--release` PASS | PASS: 30 checks pass; `--release` not run on this layout (PASS, 31 checks, on run dcu_top_29 with the old views) | dcu_part_15, dcu_top_30 sign-off |
| Setup, every mode, SS | 0 ps | +19.2 ps | +5.8 ps (func and capture), +40.3 ps (shift) | dcu_part_15, dcu_top_30 sign-off |
| Hold, every mode incl. shift | 0 ps | +9.8 ps | +3.1 ps at FF (func and capture), +3.2 ps at FF in shift, +8.3 ps at TT, +9.7 ps at SS | dcu_part_15, dcu_top_30 sign-off |
| Port registers from the mean arrival, clock pin slew at TT | 50 ps, 60 ps | pass | pass (clocks, 42 of 42 items) | dcu_top_30 sign-off clocks |
| Data pin slew at SS | 0.32 ns | pass | pass (electrical, 19 of 19 items) | dcu_top_30 sign-off electrical |
| core_clk skew | 100 ps, flat | 38.8 / 27.8 / 21.6 ps at SS / TT / FF (partition alone) | 93.1 / 74.1 / 64.7 ps at SS / TT / FF across both levels | make checks on dcu_top_30 |
| Flat timing across both levels | 0 ps | | setup +9.7 ps at SS (func and capture), +40.3 ps (shift); hold +3.2 ps at FF (func and capture), +1.5 ps (shift): PASS | make checks on dcu_top_30 |
| Hold buffers | under 8% of cell area | 7.12% | 3.58% (2,986 cells, 253.1 um2) | make checks on dcu_top_30 |
| Static IR drop, traffic at workload power | partition 0.5%, top 1.9% (3% in all at 1.25 times) | VDD 0.38%, VSS 0.36% | pass at sign-off (ir); release 1.0 figures: VDD 1.64%, VSS 1.50% (149.6 mW); both levels at 1.25 times 2.53% and 2.32% | dcu_top_30 sign-off, dcu_part_13 and dcu_top_22 |
| Static IR drop, shift at 1.25 times | partition 0.625%, top 2.375% | VDD 0.15%, VSS 0.13% (own analysis; sign-off's shift run 0.15% and 0.12%) | VDD 0.91%, VSS 0.88% (own analysis, release 1.0); sign-off's shift run of run dcu_top_28 reads 0.92% and 0.71% at 1.25 times; both levels 1.07% and 1.01% against 3%; not run again on runs dcu_top_29 and dcu_top_30 | make shift-ir, make ir-maps |
| Scan chains | at most 320 flops, within 5% | 16 chains of 272 to 273 | 37 chains of 268 to 276 (97.1%) | chain checks of both levels |
| Scan shift through every chain | no wrong bit | 0 wrong on the final netlist | 0 wrong on the final netlist (10,038 flops) | make dcu_part-scan-shift, make dcu_top-chains on dcu_top_30 |
| Memory BIST and TAP on the final netlists | every SRAM passes, a planted cell fails its own partition and SRAM | 16 of 16 SRAMs pass, 16 of 16 cells found, IDCODE and BYPASS read, start in 4 core edges | the same on the top's netlist (gatesim, 22 of 22 items); on both netlists together (release 1.0): mbist, tap and mbist_sram pass from 4 starts each (12 of 12) | dcu_part_15 and dcu_top_30 sign-off gatesim, make gatesim-both |
| Four-state reset, control outputs known | all | 10 of 10 over 3,132 cycles | 36 of 36 over 1,122 cycles | make four-state (synthesis netlists, unchanged since run dcu_top_28) |
| Line and branch coverage | 90% | 100% and 100% | 100% and 100% | sign-off coverage, both levels |
| Mutants, all and control | 85% and 70% | 29 of 30, 20 of 20 (partition mutant 27 and top mutant 16 proved equivalent by `make mutant-proof` and `make mutant-proof-top`) | 29 of 30, 20 of 20 | sign-off mutants, both levels |
| Latency, host pin to channel port | at most 9 cycles | 8 | | bench run latency |
| Throughput, all hosts busy | at least 3,900 per 1,000 cycles | 4,000 (3,890 with random addresses) | | bench run workload |
| One host alone, round trip = `OT_DEPTH` | at least 990 per 1,000 cycles | 1,000 | | bench run single_host |
| One host holding its completions, the other seven | at least 3,900 per 1,000 cycles | 3,997 to 4,000 on RTL and the netlist, every start | | bench run errors, run record `gatesim_errors` |
| SLVT share | at most 32% of cells | 8.14% | 5.63%, 7.68% with the partitions | make checks on dcu_top_30 |
| Cells | planned 26,000 and 16,000 | 20,000 synthesized, 24,561 placed | 34,552 synthesized, 44,001 placed; 240,489 placed in all | synthesis and make checks on dcu_top_30 |
| Die area | goals 8,371 and 103,320 um2 | 8,362.9 um2 | 103,210 um2 | sign-off goals |
| Partition utilization | 53% | 52.9% at the floorplan | | dcu_part_12 floorplan |
| Global-route overflow | 0 | 0 | 0 | dcu_part_13, the ECO's global route of dcu_top_28 |
| DRC, LVS, routing, antennas | clean | pass, pass, pass, not applicable | pass, pass, pass, not applicable | dcu_part_15, dcu_top_30 sign-off |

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
| `make dcu_top-eco` | the timing ECO on the routed top: clock trims at SS, setup and electrical repair, hold at FF and SS, then a full route of the edited placement; the path to the final layout since run dcu_top_25 (`TOP_FINISH_IN=5_route` finishes the route's layout instead). `make dcu_top-eco-edit` stops before the route, and a route that was stopped starts again from the edited database |
| `make dcu_top-vt` | the last timing fixes on the ECO's routed layout: cells on the data paths of the hold misses at FF swapped to a slower threshold flavour, and of the setup misses at SS to a faster one, each swap guarded by the other corner's slack; the flavours share one footprint, so no wire changes and the routed parasitics stay exact. `TOP_FINISH_IN=5_4_vt` finishes this stage's layout without the wire splits after it, `TOP_FINISH_IN=5_3_eco` the ECO's without either |
| `make dcu_top-path` | clock flavour trims after the swaps, with no wire changed: first a hold pass at FF, in which the capture register of a hold miss under 3 ps comes earlier by faster flavours of its leaf buffer and the clock cells above it that clock at most 64 registers (or a partition that launches the miss comes later, while its inputs keep their hold in every mode), each swap checked at SS for the captured and launched setup; then the clock buffer of a lone register at either end of the flat core_clk spread takes another flavour while the spread exceeds 96 ps, and the launch register of a setup miss at SS comes earlier by faster flavours of the clock buffers and gates above it (or a partition's clock later, by the buffers that clock it alone) while every register below keeps its captured setup at SS; sessions at FF in every mode stop the stage if hold falls under 3 ps; reports at every corner in every mode. `make dcu_top-final` finishes this stage's layout |
| `make ir-maps`, `make dcu_part-ir-maps`, `make dcu_top-ir-maps`, `make ir-maps-test` | the IR maps of both workloads and rails into each level's views, with the per-rail sum against 3% (run record `ir_maps`) |
| `make signoff` | both levels from a clean checkout to GDS, `signoff run` on each, then the own checks |
| `make checks` | flat timing, flat core_clk skew, SLVT share and hold-buffer area on both levels' final netlists |
| `make four-state`, `make shift-ir` | the four-state reset simulation and the shift-mode IR drop |
| `make gatesim-both` | the bench's mbist, tap and mbist_sram runs on both final netlists together |
| `make checks-test`, `make four-state-test`, `make shift-ir-test`, `make dcu_part-scan-shift-test`, `make dcu_top-scan-shift-test`, `make dcu_part-stream-test`, `make dcu_part-view-slew-test`, `make gatesim-both-test` | each own check on its bad inputs, which must fail |
| `make model` | the release protocol models (outside CI) |
| `make mutant-proof`, `make mutant-proof-test` | the equivalence proof of partition mutant 27, and the same proof on caught mutant 1, which must fail (outside CI) |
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

The items below are not met on release 1.0. The sign-off items stand in
`tb/pending` with their figures and causes, and run record `release_1_0`
gives the diagnosis of each.

- Top setup at SS: -5.4 ps on `drain_block[9]` and `drain_block[11]` to
  `u_part7`, whose launch register is clocked 36 ps after the mean behind a
  gated branch that the tree builder runs east to x = 288 um and back.
- Top hold at FF: -0.5 ps at `u_axi_slave.rdata_q[21]/SI` from `scan_in[128]`,
  a pin that its one HB4xp67 from the ports pass left short. Commit
  `c18d033` gives such a pin up to three cells; at the tree stage of run
  dcu_top_23 the ports pass then leaves no pin short (659 before). Not
  routed yet.
- Top clocks: the port register `part_credit[22]` 54.6 ps from the mean at
  SS, and 87.5 ps of clock slew at TT on `mbist_start[6]`, whose delay
  chain ends 45 um away in a BUFx4. Legalization spreads the balance's
  delay chains up to 45 um from their drivers around the keep-out, and the
  reach buffers were placed before the chains. Commit `c18d033` repeats the
  reach test on the placed chains, which puts a BUFx12 2 um from
  `mbist_start[6]` at the tree stage of run dcu_top_23; not routed yet.
  Balancing on legalized chains was tried there and made the tree worse
  (127.6 ps of skew on estimates), so the late tail is still open.
- Flat core_clk skew 120.6 ps at SS against 100 ps, from the same late
  registers.
- Flat timing: -34.6 ps at SS across `u_part7/drain_busy`, which the top's
  sign-off times at -5.4 ps. `write_timing_model` leaves out the 5% derates
  of the partition's constraints, so the views held every setup and hold
  arc at nominal delays. Commit `cbcf6ca` adds the difference that the
  derates make on each pin's worst path (the arc at `drain_block[9]` moves
  from 273.4 to 305.7 ps, the derated figure). Run dcu_top_24 took a top
  with those views to global route: setup at SS fell to -48.1 ps after the
  tree and was repaired to +5.1 ps on estimates, with the first partition
  pin at +21.1 ps. It was not routed.
- The emptied pending row of the data slew, which the fanout bar of 64
  cleared, is removed from `tb/pending` after the release.
- The timing ECO is the path to the final layout since run dcu_top_25.
  It routes the whole edited placement again (about 75 min on 12 threads),
  so `make signoff` now takes about 5 hours. Its first try left 17 nets
  open; the fixed ECO routed clean in run dcu_top_26, whose sign-off
  misses hold in shift by 12.0 ps, since the ECO's hold passes did not time
  shift (design review, row C6). Commit `e17edd8` adds the shift passes and
  estimates for the ECO's changed nets; its edits ran on run dcu_top_27,
  routed in run dcu_top_28 with 0 violations, and its predictions missed
  by 5.3 ps of hold at FF in func and by 41 ps of setup at SS on the path
  above, which the threshold swap stage after it closes or narrows. On
  this machine the top's detailed route took 2 h 28 min on 12 threads
  (run dcu_top_27) and the ECO's 2 h 58 min (run dcu_top_28), against
  about 65 on the machine of run dcu_top_26, so `make signoff` now needs
  more than 6 hours.
- Top setup at SS and hold at FF in shift, run dcu_top_28: closed on
  run dcu_top_29 (SIGNOFF PASS dcu_top) by the swap stage with scan_en
  freed and the clock flavour stage.
- Flat timing, run dcu_top_29: hold -1.1 ps at FF from
  `u_part7/xbar_req_addr[15]`, which the partition's views read about
  15 ps too late. Fixed at the views (commit `48a9f0c`) and closed on run
  dcu_top_30 by the clock flavour stage's hold pass (flat hold +3.2 ps at FF, flat timing PASS).
- The top built from synthesis on the new views: the signed-off layout
  of run dcu_top_30 keeps the placement, tree and wires of run
  dcu_top_28, which were built on the old views, so `make` at commit
  `48a9f0c` or later builds a different top. That full run is run
  dcu_top_31: routed with 0 violations, its ECO's route, the swap stages,
  sign-off and the own checks were not reached in its session. It has to be
  signed off before a release.
- Mutant 16's proof at the top: closed on the register port region (run
  mutant_16), the row in `tb/pending` keeps the survivor with its proof.

## Known weaknesses

- The top's own Liberty views (`make dcu_top-views`) carry latest and
  earliest clock-to-output arcs at nominal delay on the outputs launched on
  core_clk and tck since commit `7c7ea51`, and the derate margin on the
  setup and hold arcs of the inputs timed on core_clk and tck since commit
  `95383d2`, as the partition's do. The AXI4-Lite ports have no arc in
  them, since `write_timing_model` does not express the forwarded clock.
  Both changes were tried on run dcu_top_31's routed layout only, the
  outputs at FF and the input margins at FF and SS with the routed SPEF
  (15.1 to 50.1 ps on the host, channel and scan inputs). No final top has
  had its views written with them, the TT view was not written, and no
  timing of the top's level has read them. The margins take each view
  from about 30 s to 9.5 min.
- Flat timing reads shift hold at FF 1.7 ps worse than sign-off does
  through the partition views (+1.5 against +3.2 ps, runs dcu_top_29 and
  dcu_top_30). The cause was not traced.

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
- Partition mutant 27 survives sign-off, whose prover compares SRAM write
  data in every cycle. `make mutant-proof` proves it equivalent at the
  partition's pins from a start of zeros (run mutant_27). Top mutant 16
  survives too, and `make mutant-proof-top` proves it equivalent in
  functional mode on the region of the top that holds it (AXI4-Lite slave,
  configuration bus, clock and reset unit), with every net from the rest
  of the top a free input and every net that leaves the region compared
  (run mutant_16, 10.0 s; the whole-top miter of 191,472 flops had no
  verdict within 9,000 s).
  Both stand in `tb/pending` with their reasons. The runs that now catch
  the earlier survivors each hit their mutant in one partition, and one of
  them at a single timing offset.
- Random addresses give 3,890 channel requests per 1,000 cycles, under the
  3,900 that sequential lines meet (review row S8).
- Paths through the SRAMs rest on a typical-only model with a derate and
  are estimates, and so are the SRAM figures in power and IR drop.
- Shift and capture modes hold both resets released by case analysis,
  which assumes that the tester keeps them static through a pattern.
- The raw `scan_en` pin qualifies the clock-gate enables so that no flop
  captures out of turn. That path is static in every mode and is not timed,
  so `scan_en` must reach the five gates no later than the scan flops.
- The flows give `scan_en` a multicycle of 8, because the capture
  controller holds every scanned clock off for 8 cycles while it changes.
  The capture run checks that quiet window at the ports.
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
