# Evaporite-SCC

Evaporite-SCC is the sampling-clock spur canceller of a direct-RF-sampling
receiver. It takes eight 64b/66b lanes from a companion ADC die (8 GS/s of
12-bit samples), aligns them into one stream of eight samples per core cycle,
learns the timing error that a periodic sampling-clock spur puts on the samples
from an injected pilot tone, and subtracts that error times the signal's
derivative from every sample. It is one flat level, `scc`, in ASAP7 at a
1.0 GHz core clock, with eight `fakeregfile_64x64` elastic buffers and two
`fakeram_256x128` waveform banks.

![routed layout, M1 and M4](doc/images/scc_routed.png)

The same layout with its cells coloured by unit is
[doc/images/scc_units.png](doc/images/scc_units.png) (`make unit-picture`).
Both pictures are of run r20 (variant `v1_3b`), release 1.3.

## Release 1.3

**Status: release 1.3 is signed off (run r20).** Release 1.3 is release 1.1's function with four faults mended, laid out anew on a larger outline. Run r20 (variant `v1_3b`: `make layout RELEASE_VARIANT=v1_3b` of commit dbfe867 and `make start`, then `make judge` and `make release` with the same variant) gave SIGNOFF PASS for `scc` in `func` and `shift` at SS, TT and FF, 29 checks, and `make release` gave SIGNOFF PASS with 30 checks, its `record` comparing the 18 rows. The variant name keeps r19's layout apart in the build folder; a clean `make layout` builds the same sources in the default variant `v1_3`. The project's own scripts all pass: the starting utilization is 52.82% and the latest `core_clk` arrival 328.4 ps at SS.

What changed since release 1.1, and why (run r17, design review F1 to F4):

| fault | mend |
|---|---|
| A lane whose clock stopped around a core reset rejoined the next release on its old count, one block late with `ddc_valid` high, because the reset cleared its relock request or held the stop watch | the stop watch and the relock request have no reset and run through a core reset |
| At odd low `PILOT` values the estimator's measurement followed the applied waveform, so the loop settled at about 88% of the spur | the odd words' 181/256 is rounded once on its true value |
| The 32-sample window passed the spur's sidebands of the pilot's image and of tones on its nulls, so with a strong tone the loop could diverge | the window is a 63-sample triangle, two 32-sample sums in cascade, with double nulls |
| A lane reset moved the Gray write pointer by several bits on the edge that cleared the lock flag | the Gray register clears one lane cycle after the flag |

Each fault has a test that fails on release 1.1's RTL and passes on release
1.3's (`runs/r17_release_1_3_repairs.rst`): the `lane_fault` and `no_spur`
runs of the bench, and `make lane-pointer` with its failing twin. The
triangle window costs about 9,700 cells in the estimator, and the estimator's
error sample leaves 3 cycles later. In the reference model the sideband
suppression rises from 46.0 to 46.5 dB.

The block is laid out by release 1.2's flow (`release_1_2/`), which closes
hold in the flow, so no ECO stage follows. Its core is 284.85 by 113.94 µm
(die 289.17 by 118.26 µm, 34,197 µm² against at most 34,400), which starts
the netlist at 52.82% utilization; releases 1.0 to 1.2 had a die of 275.67
by 112.86 µm, on which release 1.3's larger estimator started at 58.2%. The
ports and each edge's pin order are release 1.0's, which the sign-off's
`frozen` check holds against release 1.0's floorplan; the pins' places move
with the outline (`doc/integration.rst`).

The `core_clk` trunk has four column taps for the registers and a fifth
for the eleven clock gates, since the tree builder takes a gate on a tap for
a macro and puts that tap's registers behind one more buffer. The balance
hook's leaf trim delays only registers that come more than 25 ps early and
moves no leaf (`release_1_2/clock_balance.tcl`). The north edge's pin plan
scales with the core's width, which keeps release 1.0's pin order. Run
records r19 and r20 (`runs/`) give the causes and the trials.

Figures come from run r20, judged by `signoff run signoff/scc.toml` (SS, TT
and FF, 5% OCV, extracted parasitics), whose figures are the `scc` rows of
`runs/signoff.csv`, and measured by the project's scripts on that run's
parasitics.

| target | specification | measured | from |
|---|---|---|---|
| throughput | 8 samples per core cycle | 8.000 | bench, `+test=workload` |
| release to corrected sample | at most 12 cycles, equal at any skew up to 64 ns | 11 in all 710 releases at 0, 29 and 64 ns of lane skew, RTL and routed netlist (`doc/latency.rst`) | r20 sign-off bench and gatesim, `scripts/release_latency.tcl` |
| core clock | 1.0 GHz at SS, 0.63 V, 100 C, 5% OCV | setup +25.0 ps (func SS, to `scan_out[28]`), +129.5 ps between registers, +8.42 ns (shift SS) | r20 sign-off |
| hold at SS and FF, both modes | no violation | +5.8 ps (FF, both modes, a scan hop from a lane reader into the estimator), +24.2 ps at SS | r20 sign-off |
| max transition | 320 ps at SS | no pin over | r20 sign-off `electrical` |
| clock skew, every domain | at most 80 ps | core_clk 66.5 ps (SS, SRAM clock pins included), 43.3 (FF); cfg_clk 16.8; lanes 31.6 to 35.7 ps; scan_clk over all trees 67.6 ps (SS) | r20, `scripts/clock_report.tcl` |
| insertion delay | at most 350 ps on core_clk and on each rx_clk at SS | core 328.4 ps latest at SS, 307.3 ps mean; lanes 143.7 to 155.1 ps latest | r20, `scripts/clock_report.tcl` |
| cfg_clk against core_clk | means within 30 ps | +1.0 ps at SS, -0.2 at FF | r20, `scripts/clock_report.tcl` |
| Gray pointer buses | bits within 250 ps, under 1.0 ns to the synchronizer | worst spread 105.3 ps, worst delay 174.4 ps (SS); 43.1 and 78.4 ps (FF) | r20, `scripts/gray_report.tcl` |
| outline | 5:2, long side south, 53% starting utilization, die at most 34,400 µm² | die 289.17 x 118.26 µm (34,197 µm²), core 2.5 : 1; 52.82% at the floorplan | r20 sign-off `goals`, `scripts/utilization_report.tcl` |
| signal layers | M1 to M7, M8 and M9 for power | no signal wire above M7 | r20 sign-off `routing` |
| static IR drop | within 3% per rail | 2.04% | r20 sign-off `ir` |
| SLVT share | at most 32% of cells | 9.50% of 89,684 cells | r20, `scripts/utilization_report.tcl` |
| DRC and LVS | no class of error beyond a stock block's | none; LVS trace passes | r20 sign-off |
| size | about 50,000 placed cells | 79,193 (sign-off count, buffers and ties aside), 89,684 in all, at `DIFF_TAPS` = 7 | r20 sign-off |
| power | (no target) | 110.7 mW in the workload | r20 sign-off `power` |

`doc/gray_report.rst`, `doc/latency.rst`, `doc/pin_order.rst` and the pictures
are generated from r20's reports and routed DEF.

## Earlier releases

| release | status | change | run |
|---|---|---|---|
| 1.0 | signed off (SIGNOFF PASS and `--release`) | the first release, RTL frozen at commit 43cf229 | r11 (`runs/r11_signoff_pass.rst`) |
| 1.1 | signed off (SIGNOFF PASS and `--release`) | `LOOP_SHIFT` resets to 13, as a functional ECO on release 1.0's layout | r12 (`runs/r12_release_1_1_eco.rst`) |
| 1.2 | not signed off, deferred | release 1.1 built again for less power and area; its goals stand open in `tb/pending` | r13 to r16 |

Releases 1.0 to 1.2 build and judge at commit 536bfdc, where `make eco
FLOW_VARIANT=r11` gives release 1.0 by its flow and closure ECO, `make
signoff-1_1 FLOW_VARIANT=r11` releases 1.0 and 1.1 with both judges, and
`make signoff` release 1.2. Their ECO scripts and patches stay in the tree
outside the build and CI: the closure ECO's `flow/scripts/eco_fix.tcl` and
`eco_route.tcl`, release 1.1's stage and patch in `eco/`, and the
configurations `signoff/scc_v1_1.toml` and `signoff/scc_v1_2.toml` with
their design files. Their sign-off rows are those of `runs/signoff.csv` at
that commit. Release 1.3's first layout, run r18 on release 1.1's outline,
builds at commit 608449a. Release 1.0's balance hook (`flow/scripts/clock_balance.tcl`)
reads timing between connection edits, which stopped release 1.2's copy of it
with EST-0104 on this machine's OpenROAD (26Q2); release 1.0's was not run
here.

## Layout of the repository

| folder | contents |
|---|---|
| `rtl/` | SystemVerilog, one module per file; `scc.sv` is the top |
| `models/` | behavioural models of the two SRAM macros |
| `tb/` | the self-checking testbench, `tb/runs.list` lists its runs, `tb/pending` the open items |
| `model/` | the reference model of the datapath and loop (Python, NumPy) |
| `constraints/` | SDC per mode: `func.sdc`, `shift.sdc` |
| `flow/` | release 1.0's ORFS configuration and hook scripts (floorplan, pins, macros, grid, scan, clock trunk and balance, ECO); release 1.3's flow uses its floorplan, pin, macro, grid and scan scripts with its own outline |
| `release_1_2/` | the flow that builds release 1.3: settings, the flow's constraint pair and the clock tree hooks, on top of `flow/` |
| `eco/` | release 1.1's functional ECO stage and patch (run at commit 536bfdc) |
| `scripts/` | the project's own checks, reports and generators |
| `signoff/` | sign-off configurations and the locked limits |
| `doc/` | specification, interface, integration notes, design review, and the generated Gray bus, latency and pin order documents |
| `runs/` | the table of runs and a record of each run that decided something |
| `tests/` | test inputs written by the project (`cases/`), the scan shift, four-state and lane pointer benches |

## Tools

The build needs the tools of an ASAP7 OpenROAD machine on the PATH: Yosys with
read_slang, OpenROAD and OpenROAD-flow-scripts in `$FLOW_HOME`
(`/opt/orfs/flow`), Verilator 5, Icarus Verilog, KLayout, Python 3 with NumPy,
and `signoff`, the sign-off command, which judges every check of the design.
Only `SIGNOFF PASS` from `signoff` counts as signed off.

## Commands

| command | what it does | time |
|---|---|---|
| `make ci` | the test command: lock, design, bench, mutants and coverage (`make function`), the four-state check and the lane pointer check with their failing twins, and beside them the layout flow through global placement, early sign-off of the placed database and the floorplan and flow checks | 21.7 min in a clean clone of 611efce with an empty HOME, 25.8 min at 8d0f0db beside a detailed route |
| `make bench` | `signoff run` of lock, design and bench | 2 to 9 min |
| `make function` | the same with mutants and coverage | about 33 min beside a layout run |
| `make lane-pointer`, `make lane-pointer-bad` | the lane receiver alone in Icarus: no multi-bit Gray write pointer move while the lane was locked the cycle before, and the same on a copy with the old clear, which must fail | 5 s |
| `make layout-place` | synthesis, floorplan and placement of release 1.3 in `build/flow` (variant `v1_3`) | 12 to 15 min |
| `make layout` | release 1.3 to GDS | 1 h 35 min from floorplan at 8 threads beside other runs (r19, r20), about 60 min of it in detailed routing; synthesis adds about 6 min |
| `make start` | release 1.0's floorplan of the same sources (variant `base`), which the frozen check compares | 5 min |
| `make signoff` | from a clean checkout: `make layout` beside `make start`, then `make judge`: `signoff run signoff/scc.toml`, which compares with the committed rows (`JUDGE_RECORD=--record` writes them), and the project's own scripts (`make own`) | not run as one; its parts took about 3 h in r20: layout 1 h 40 min, judge 28 min, own scripts about 45 min |
| `make release` | `signoff run --release` on the same configuration | 26 min (r18 and r20) |
| `make handoff` | GDS, LEF, Liberty at SS and FF, netlist, SPEF and SDC in `build/handoff`; `make handoff-check` reads them back; `make handoff-compare HANDOFF_BEFORE=...` compares the Liberty with an earlier release's views | 2 min for the views after the judge, 4 min with the checks |
| `make scan-shift`, `make physical`, `make physical-breakdown` | the project's own scripts on the routed design (scan shift, clock, Gray, utilization, release latency, hold-fix cells, cells by kind, power by group), each with a `-bad` twin, which must fail | 5 to 20 min |
| `make hold-endpoints` | the endpoints that the tree step's repair finds under its margin, by class, on a tree step database | 10 min |
| `python3 model/scc_model.py` | the reference model's cases | 30 s |

`build/` holds every output. `.ci/run` runs `make ci`.

## Open items

Closed in release 1.3: the four faults with their tests, the reference
model, the documents' open points, the review of the change (C1 to C4), the
crossing reasons, the starting utilization (52.82%) and the `core_clk`
insertion (328.4 ps), SIGNOFF PASS of run r20 in both modes and of `make
release`, the frozen ports and pin order, the hand-off views with their
read-back check, and every one of the project's own scripts on r20: scan
shift through all 32 chains, the four-state check, the lane pointer check,
the Gray buses, release latency, clock insertion and skew in every domain,
cfg_clk against core_clk, utilization and the SLVT share.

Open or thin:

| item | state |
|---|---|
| hold margin | +5.8 ps at FF in r20 (r18: +7.2 ps), on a scan hop from a lane reader into the estimator; the flow repairs to 11 ps and extraction reads less |
| outline for the chip | the die grows from 275.67 x 112.86 µm to 289.17 x 118.26 µm, so the chip's floorplan must make room; the views of releases 1.0 to 1.2 were not compared with release 1.3's (`make handoff-compare` not run) |
| release 1.2 | deferred: its power, area and hold goals stand open in `tb/pending` (`scc_v1_2:*`, `hold_cells`), and its sources and flow targets are at commit 536bfdc |
| size | 89,684 cells against the estimate of 50,000: the loop units are about twice their planned size, and the triangle window added about 9,700 |
| F3 at harmonic 8 | the model measures a spur harmonic within 1.93% of the truth with a -6 dBFS tone at 1.25 GHz, close to the interface's 2%; the bench's case of that tone puts the spur on harmonic 6 |

Six mutants survive, each of which changes no port for any input: the
synthesizer's phase bit 4 while idle, the corrector's `next_q` reset, CORDIC
stage 5 bit 34 (whose magnitude stays under 9,500 for any input), and three
in release 1.3's draw. The accumulator's `coefficient` clear stuck at 0
meets an error that is 0 while the old value stands, the estimator's lost
reset of its moment register is overwritten before any window uses it, and
a lane reader's lost `word_q` reset shows for one cycle at least 64 cycles
before any release, while `ddc_data` is forced to 0.
