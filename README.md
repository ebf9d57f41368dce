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
Both pictures are of run r18 (variant `v1_3`), release 1.3.

## Release 1.3

**Status: release 1.3 passes sign-off, and the project's own scripts miss two targets.** Release 1.3 is release 1.1's function with four faults
mended, laid out anew on release 1.1's footprint. Run r18 (variant `v1_3`,
`make layout` and `make start` at commit 608449a, then `make judge`) gave SIGNOFF PASS for `scc` in `func` and `shift` at SS, TT and FF: 29 checks passed and none failed, and `make release` gave SIGNOFF PASS with 30 checks, its `record` comparing the 18 rows. The project's own scripts pass but for the starting utilization (58.2% against 53%) and the `core_clk` insertion (361.7 ps against 350 ps), which stand open in `tb/pending` with their causes, so by the project's rule release 1.3 is not yet signed off in full. Release 1.1 has the faults below.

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

The block was laid out anew by release 1.2's flow (`release_1_2/`), which
closes hold in the flow, so no ECO stage follows. Its ports, pins, pin order
and outline are release 1.1's, which the sign-off's `frozen` check holds
against release 1.0's floorplan. On that outline the larger estimator gives
a starting utilization of 58.2% against 53% (design review C1), an open item
that the die area limit and the kept footprint leave no room to close.

Figures come from run r18 (`runs/r18_release_1_3_layout.rst`), judged by
`signoff run signoff/scc.toml` (SS, TT and FF, 5% OCV, extracted parasitics),
whose figures are the `scc` rows of `runs/signoff.csv`, and measured by the
project's scripts on that run's parasitics.

| target | specification | measured | from |
|---|---|---|---|
| throughput | 8 samples per core cycle | 8.000 | bench, `+test=workload` |
| release to corrected sample | at most 12 cycles, equal at any skew up to 64 ns | 11 in all 710 releases at 0, 29 and 64 ns of lane skew, RTL and routed netlist (`doc/latency.rst`) | r18 sign-off bench and gatesim, `scripts/release_latency.tcl` |
| core clock | 1.0 GHz at SS, 0.63 V, 100 C, 5% OCV | setup +17.9 ps (func SS, to `scan_out[31]`), +99.0 ps between registers, +8.41 ns (shift SS) | r18 sign-off |
| hold at SS and FF, both modes | no violation | +7.2 ps (FF, both modes, a scan hop into the synthesizer), +23.4 ps at SS | r18 sign-off |
| max transition | 320 ps at SS | no pin over (worst 308.7 ps) | r18 sign-off `electrical` |
| clock skew, every domain | at most 80 ps | core_clk 69.7 ps (SS, SRAM clock pins included), 41.0 (FF); cfg_clk 8.8; lanes 23.1 to 37.5 ps; scan_clk over all trees 69.7 ps (SS), 55.2 (FF) | r18, `scripts/clock_report.tcl` |
| insertion delay | at most 350 ps on core_clk and on each rx_clk at SS | **core 361.7 ps latest at SS, missed** (open item `core_insertion`), 335.9 ps mean; lanes 145.2 to 165.2 ps latest | r18, `scripts/clock_report.tcl` |
| cfg_clk against core_clk | means within 30 ps | -0.5 ps at SS, -2.4 at FF | r18, `scripts/clock_report.tcl` |
| Gray pointer buses | bits within 250 ps, under 1.0 ns to the synchronizer | worst spread 86.6 ps, worst delay 154.8 ps (SS); 36.2 and 71.0 ps (FF) | r18, `scripts/gray_report.tcl` |
| outline | 5:2, long side south, 53% starting utilization, die at most 31,113 um2 | die 275.67 x 112.86 um (31,112 um2), kept; **58.20% at the floorplan, missed** (open item `utilization`) | r18 sign-off `goals` and `frozen`, `scripts/utilization_report.tcl` |
| signal layers | M1 to M7, M8 and M9 for power | no signal wire above M7 | r18 sign-off `routing` |
| static IR drop | within 3% per rail | 2.08% (VDD), 1.95% (VSS) | r18 sign-off `ir` |
| SLVT share | at most 32% of cells | 9.47% of 89,857 cells | r18, `scripts/utilization_report.tcl` |
| DRC and LVS | no class of error beyond a stock block's | none; LVS trace passes | r18 sign-off |
| size | about 50,000 placed cells | 79,193 (sign-off count, buffers and ties aside), 89,857 in all, at `DIFF_TAPS` = 7 | r18 sign-off |
| power | (no target) | 110.9 mW in the workload | r18 sign-off `power` |

`doc/gray_report.rst`, `doc/latency.rst` and `doc/pin_order.rst` are
generated from r18's reports and routed DEF.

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
that commit. Release 1.0's balance hook (`flow/scripts/clock_balance.tcl`)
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
| `flow/` | release 1.0's ORFS configuration and hook scripts (floorplan, pins, macros, grid, scan, clock trunk and balance, ECO), whose floorplan release 1.3 keeps |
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
| `make ci` | the test command: lock, design, bench, mutants and coverage (`make function`), the four-state check and the lane pointer check with their failing twins, and beside them the layout flow through global placement, early sign-off of the placed database and the floorplan and flow checks | 20.5 min in a clean clone of ed91e6f with an empty HOME, 31 min at af98dc5 beside a detailed route |
| `make bench` | `signoff run` of lock, design and bench | 2 to 9 min |
| `make function` | the same with mutants and coverage | about 33 min beside a layout run |
| `make lane-pointer`, `make lane-pointer-bad` | the lane receiver alone in Icarus: no multi-bit Gray write pointer move while the lane was locked the cycle before, and the same on a copy with the old clear, which must fail | 5 s |
| `make layout-place` | synthesis, floorplan and placement of release 1.3 in `build/flow` (variant `v1_3`) | 12 to 15 min |
| `make layout` | release 1.3 to GDS | 2 h 30 min at 8 threads beside other runs (r18), 1 h 26 min of it in detailed routing |
| `make start` | release 1.0's floorplan of the same sources (variant `base`), which the frozen check compares | 5 min |
| `make signoff` | from a clean checkout: `make layout` beside `make start`, then `make judge`: `signoff run signoff/scc.toml`, which compares with the committed rows (`JUDGE_RECORD=--record` writes them), and the project's own scripts (`make own`) | not run as one; its parts took about 3 h 45 min in r18: layout 2 h 30 min, judge 33 min, own scripts about 40 min |
| `make release` | `signoff run --release` on the same configuration | 26 min (r18) |
| `make handoff` | GDS, LEF, Liberty at SS and FF, netlist, SPEF and SDC in `build/handoff`; `make handoff-check` reads them back; `make handoff-compare HANDOFF_BEFORE=...` compares the Liberty with an earlier release's views | 2 min for the views after the judge, 4 min with the checks |
| `make scan-shift`, `make physical`, `make physical-breakdown` | the project's own scripts on the routed design (scan shift, clock, Gray, utilization, release latency, hold-fix cells, cells by kind, power by group), each with a `-bad` twin, which must fail | 5 to 20 min |
| `make hold-endpoints` | the endpoints that the tree step's repair finds under its margin, by class, on a tree step database | 10 min |
| `python3 model/scc_model.py` | the reference model's cases | 30 s |

`build/` holds every output. `.ci/run` runs `make ci`.

## Open items

Closed in release 1.3: the four faults with their tests, the reference
model, the documents' open points, the review of the change (C2 to C4), the
crossing reasons, SIGNOFF PASS of the new layout in both modes and of `make release` (r18), the frozen footprint, the hand-off views with their read-back check, and the project's own scripts on r18 but for the two misses below: scan shift through all 32 chains, the four-state check, the lane pointer check, the Gray buses, release latency, cfg_clk against core_clk, skew in every domain and the SLVT share.

Open or thin:

| item | state |
|---|---|
| starting utilization | 58.2% on the frozen outline against 53% ± 0.5 (open item `utilization`; design review C1). The floorplan check in CI prints it as open and its twin without the row fails |
| core_clk insertion | 361.7 ps latest at SS against 350 ps (open item `core_insertion`). The triangle window added 1,400 flops to the core tree; the east taps come latest (371 to 374 ps by the flow's estimate before balancing), so the west taps are delayed to meet them. Columns of equal width instead of equal count leave the third tap as late (r18's record), so its cause is still to be found |
| release 1.2 | deferred: its power, area and hold goals stand open in `tb/pending` with their best figures (r15, r16), and its sources and flow targets are at commit 536bfdc |
| size | 89,857 cells against the estimate of 50,000: the loop units are about twice their planned size, and the triangle window added about 9,700 |
| F3 at harmonic 8 | the model measures a spur harmonic within 1.93% of the truth with a -6 dBFS tone at 1.25 GHz, close to the interface's 2%; the bench checks harmonic 6 |

Six mutants survive, each of which changes no port for any input: the
synthesizer's phase bit 4 while idle, the corrector's `next_q` reset, CORDIC
stage 5 bit 34 (whose magnitude stays under 9,500 for any input), and three
in release 1.3's draw. The accumulator's `coefficient` clear stuck at 0
meets an error that is 0 while the old value stands, the estimator's lost
reset of its moment register is overwritten before any window uses it, and
a lane reader's lost `word_q` reset shows for one cycle at least 64 cycles
before any release, while `ddc_data` is forced to 0.
