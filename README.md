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
Both pictures are of run r11 (variant `r11_eco`); release 1.1 adds one cell
to that layout.

## Release 1.2

**Status: release 1.2 is not signed off, and release 1.1 stays the released
design.** Release 1.2 is a new build of release 1.1's function on the same
footprint, for less power and area with hold closed by the flow. Its goals
(`signoff/scc_v1_2.toml`) are power at most 101.8 mW, cell area at most
11,087 um2, hold at least +6 ps and setup at least +15 ps, with at most 3,000
hold-fix cells by the project's count. No build so far meets the power and
area goals, which stand in `signoff/pending` with their best figures and
causes (see Open items).

| figure | release 1.1 (r12) | r15 (commit 4613c99) | r16 (variant `v1_2h`) | goal |
|---|---|---|---|---|
| power in the workload | 107.24 mW | 103.98 mW | 105.08 mW | at most 101.8 mW |
| clock network power | 11.11 mW | 8.13 mW | 9.07 mW | |
| cell area | 11,670.4 um2 | 11,357.0 um2 | 11,489.2 um2 | at most 11,087 um2 |
| placed cells | 82,268 | 79,441 | 80,351 | |
| hold-fix cells (`make hold-cells`) | 6,502 | 4,051 | 5,433 | at most 3,000 |
| worst hold, both modes and corners | +0.9 ps | +4.1 ps | +3.9 ps (shift FF, core to cfg_clk) | at least +6 ps |
| worst setup (between registers) | +19.6 ps (+68.6) | +23.3 ps (+49.4) | +26.8 ps (+56.0) | at least +15 ps |
| core_clk latest insertion, SS | 342.0 ps | 351.2 ps | 350.4 ps | at most 350 ps |
| core_clk skew, SS | 46.2 ps | 61.0 ps | 55.5 ps | at most 80 ps |
| scan_clk skew over all trees, SS | 65.0 ps | 122.3 ps | 58.6 ps | at most 80 ps |
| static IR drop | 2.06% | 2.05% | 2.06% | at most 3% |
| router violations, DRC | 0, 0 | 0, 0 | 0, 0 | none |

Every other sign-off check passed in both builds, the frozen footprint
included (27 checks in r15; 28 in r16, whose `record` failed for want of
committed rows). r15 is `make signoff` in a clean clone of commit 4613c99
(2 h 25 min at 8 threads); r16's `v1_2h` is the tree of commit 64d77a6
built from r15's placement, which the tree hooks do not change, and judged
by `signoff run signoff/scc_v1_2.toml -D variant=v1_2h -D start=r11`. The
project's own scripts pass on r16 but for the core insertion, 0.4 ps over:
scan shift through all 32 chains, the four-state check, Gray, utilization,
release latency and the breakdown reports. Commit c25199b widens the flow's
hold margins for the two hold misses above; it has not been built to GDS.

What changed since 1.1, and why (records `runs/r13_release_1_1_breakdown.rst`
to `runs/r16_release_1_2_skew_budget.rst`):

- The breakdown of release 1.1 (r13) put 59.7 of its 107.2 mW in the SRAMs'
  models and figures, 17.6 mW in the registers' clock pins, 11.1 mW in the
  clock network (1.8 mW of it in 1,109 dummy loads) and 18.8 mW in the logic.
  Its 6,502 hold-fix cells came mostly from SRAM inputs clocked at their
  tree's mean (about 2,700), the lane data pins in shift (1,441) and the scan
  hops (about 1,570).
- Each SRAM clock pin is aimed ahead of its tree (40 ps on the core tree, 30
  ps on the lane trees), and the lane trees are aimed 20 ps ahead in shift,
  within the 80 ps skew limit, which counts the SRAMs and, in shift, all
  trees together. An exception that cut the lane pins' hold in shift was
  tried and withdrawn, because sign-off keeps a clocked port's hold check.
- The tree builder places no dummy loads, and the leaf trim holds the
  leaves to 15 ps of the mean. BUFx4 leaves were tried (r15) and dropped:
  they made the core tree later and wider.
- The flow repairs hold to 11 ps, with 5 ps more on the SRAM clock pins and
  on every cfg_clk register, and the scan and reset ports to 30 ps, where
  release 1.1's extraction read less than the flow's estimate.
- Power recovery by `repair_timing -recover_power`, ABC's other synthesis
  script and dropping global placement's repair buffers were measured and
  left out (r14): they saved nothing or cost more.

Release 1.2 reads release 1.1's sources from `build/v1_2` (`make
v1_2-copy`), which no other target empties or patches. Its settings,
constraint pair and tree hooks are in `release_1_2/`; release 1.0's flow
files and `constraints/` are unchanged, so `release_1_2/clock_balance.tcl`
is release 1.0's balance hook copied with the changes above.

## Release 1.1

**Status: release 1.1 is signed off.** Run r12 (variant `r11_eco_v1_1`,
made by the ECO stage of commit f056877 on a rebuild of r11) gave SIGNOFF
PASS for `scc_v1_1` in `func` and `shift` at SS, TT and FF: 29 checks
passed, none failed (`make judge-v1_1 FLOW_VARIANT=r11`, whose 16 record
figures are the `scc_v1_1` rows of `runs/signoff.csv`). `signoff run --release` on the same configuration then gave
SIGNOFF PASS with 30 checks, its `record` comparing those rows
(`make release-v1_1 FLOW_VARIANT=r11`).
The 1.1 sources pass their function checks (bench, coverage 100% of lines
and 99.6% of branches, 27 of 30 and 18 of 20 mutants, as 1.0), and the 1.1
bench fails on the 1.0 RTL as it must.

The ECO kept release 1.0's ports, pins, pin order, outline, clock trees
and placement (`frozen`, 6 of 6), added one cell and moved, removed or
resized none, and rerouted five nets; every other net keeps its wires.
Against the 1.0 rebuild's judge, setup in `func` is the same at every
corner (+19.6 ps at SS) and in `shift` within 0.4 ps, worst hold is +0.9 ps
(shift SS) and +1.8 ps (FF) as before, no figure lost more than 0.4 ps,
and power (107.2 mW) and drop (2.06%) are equal. The project's own scripts
pass on the 1.1 database: scan shift through all 32 chains, the four-state
check of the 1.1 RTL, Gray, clock and utilization reports, release latency
(11 cycles in all 700 releases) and the ECO's wire copy.
The record of the stage, its route and its figures is
`runs/r12_release_1_1_eco.rst`.

What changed since 1.0, and why: `LOOP_SHIFT` resets to 13 instead of 12.
At 12 the loop rings (largest pole 0.71, 14 refreshes to settle to 1%) and
reaches 43.3 dB of sideband suppression in the reference model; at 13 it
settles in 7 refreshes and reaches 46.0 dB. The accepted range stays 12 to
24, and nothing else in the function changes. The change was made as a
functional ECO on the signed-off 1.0 database, so the placement, clock trees,
pins and outline of release 1.0 stay, and one AO21 is added in front of
`LOOP_SHIFT[0]` (`eco/loop_shift_13.changes`, `runs/r12_release_1_1_eco.rst`).
For the chip only the register's reset value changes; pins, outline and
views are given in `doc/integration.rst`, section Release 1.1.

How each release rebuilds:

| release | sources | database | configuration |
|---|---|---|---|
| 1.0 | `rtl/`, `tb/`, `design.json` as frozen | `make eco FLOW_VARIANT=r11`, the flow and its closure ECO (variant `r11_eco`) | `signoff/scc.toml` |
| 1.1 | the 1.0 sources with `eco/loop_shift_13.patch`, copied to `build/v1_1` by `make v1_1-copy` (`eco/design.json`) | `make eco-v1_1 FLOW_VARIANT=r11` on `r11_eco` (variant `r11_eco_v1_1`), `make synth-v1_1` for equivalence | `signoff/scc_v1_1.toml` |
| 1.2 | release 1.1's sources, copied to `build/v1_2` by `make v1_2-copy` (`release_1_2/design.json`) | `make flow-v1_2` (variant `v1_2`, `release_1_2/config.mk`), and release 1.0's floorplan (`make start-v1_2`, variant `base`) for the frozen footprint | `signoff/scc_v1_2.toml` |

`make signoff` builds and judges release 1.2. `make signoff-1_1
FLOW_VARIANT=r11` rebuilds releases 1.0 and 1.1 and judges both against
their committed rows (see Commands).

## Release 1.0

Run r11 gave SIGNOFF PASS for `scc` in `func` and `shift` at SS, TT and FF:
the flow of commit 8d034fb and its ECO stage (variant `r11_eco`), built and
judged by `make signoff FLOW_VARIANT=r11`, 28 checks passed and none failed.
`signoff run signoff/scc.toml -D variant=r11_eco --release` then gave
SIGNOFF PASS with 29 checks, the record compared too. The run's ECO stage
and judge used the scripts of commit a8e7a9c, which differ from 8d034fb only
in the ECO's log and in the files that `make eco` copies (see
`runs/r11_signoff_pass.rst`). The RTL is frozen at commit 43cf229 (see
`doc/specification.rst`, section RTL freeze), and the outline is fixed at
its figures.
A rebuild of r11 from commit 898b853 (`make eco FLOW_VARIANT=r11`, 3 h 57 min
at 8 threads with other runs beside it) has the synthesized netlist of
`runs/r11_netlist.sha256` and gave SIGNOFF PASS without `--record`, every
figure equal to r11's. Every figure in the table below comes from r11.

## Targets and results

Figures come from run r11 (`runs/r11_signoff_pass.rst`), judged by `signoff
run` (SS, TT and FF, 5% OCV, extracted parasitics), whose figures are in
`runs/signoff.csv`, and measured by the project's scripts on that run's
parasitics.

| target | specification | measured | from |
|---|---|---|---|
| throughput | 8 samples per core cycle | 8.000 | bench, `+test=workload` |
| release to corrected sample | at most 12 cycles, equal at any skew up to 64 ns | 11 in all 700 releases at 0 and 64 ns of lane skew, RTL and routed netlist (`doc/latency.rst`) | r11 sign-off bench and gatesim, `scripts/release_latency.tcl` |
| core clock | 1.0 GHz at SS, 0.63 V, 100 C, 5% OCV | setup +19.6 ps (func SS, to `scan_out[13]`), +68.6 ps between registers, +8.39 ns (shift SS) | r11 sign-off |
| hold at SS and FF, both modes | no violation | +0.9 ps (shift SS, `scan_in[6]`), +1.8 ps (FF, both modes, an SRAM address pin) | r11 sign-off |
| max transition | 320 ps at SS | no pin over | r11 sign-off `electrical` |
| clock skew, every domain | at most 80 ps | core_clk 46.2 ps (SS), 37.3 (FF); cfg_clk 11.1; lanes 15 to 22 ps; scan_clk over all trees 65.0 ps (SS), 37.5 (FF) | r11, `scripts/clock_report.tcl` |
| insertion delay | core at most 350 ps, lane trees at most 200 ps at SS | core 342.0 ps latest, 318.8 ps mean; lanes 160 to 170 ps latest (SS) | r11, `scripts/clock_report.tcl` |
| cfg_clk against core_clk | means within 30 ps | 14.4 ps at SS, 6.7 at FF | r11, `scripts/clock_report.tcl` |
| Gray pointer buses | bits within 250 ps, under 1.0 ns to the synchronizer | worst spread 98.7 ps, worst delay 160.9 ps (SS); 50.3 and 83.2 ps (FF) (`doc/gray_report.rst`) | r11, `scripts/gray_report.tcl` |
| outline | 5:2, long side south, 53% starting utilization, die at most 31,113 um2 | die 275.67 x 112.86 um (31,112 um2), 53.13% at the floorplan | r11 sign-off `goals`, `scripts/utilization_report.tcl` |
| signal layers | M1 to M7, M8 and M9 for power | no signal wire above M7 | r11 sign-off `routing` |
| static IR drop | within 3% per rail | 2.06% (14.4 mV) | r11 sign-off `ir` |
| SLVT share | at most 32% of cells | 7.74% of 82,267 cells | r11, `scripts/utilization_report.tcl` |
| DRC and LVS | no class of error beyond a stock block's | none; LVS trace passes | r11 sign-off |
| size | about 50,000 placed cells | 69,602 (sign-off count, buffers and ties aside), 82,267 in all, at `DIFF_TAPS` = 7, the smallest corrector | r11 sign-off |
| power | (no target) | 107.2 mW in the workload | r11 sign-off `power` |

## Layout of the repository

| folder | contents |
|---|---|
| `rtl/` | SystemVerilog, one module per file; `scc.sv` is the top |
| `models/` | behavioural models of the two SRAM macros |
| `tb/` | the self-checking testbench, `tb/runs.list` lists its runs |
| `model/` | the reference model of the datapath and loop (Python, NumPy) |
| `constraints/` | SDC per mode: `func.sdc`, `shift.sdc` |
| `flow/` | ORFS configuration and our hook scripts (floorplan, pins, macros, grid, scan, clock trunk and balance, ECO) |
| `scripts/` | the project's own checks, reports and generators |
| `signoff/` | sign-off configuration, locked limits, open items |
| `doc/` | specification, interface, integration notes, design review, and the generated Gray bus, latency and pin order documents |
| `runs/` | the table of runs and a record of each run that decided something |
| `tests/` | test inputs written by the project (`cases/`, `scan/`) |

## Tools

The build needs the tools of an ASAP7 OpenROAD machine on the PATH: Yosys with
read_slang, OpenROAD and OpenROAD-flow-scripts in `$FLOW_HOME`
(`/opt/orfs/flow`), Verilator 5, Icarus Verilog, KLayout, Python 3 with NumPy,
and `signoff`, the sign-off command, which judges every check of the design.
Only `SIGNOFF PASS` from `signoff` counts as signed off.

## Commands

| command | what it does | time |
|---|---|---|
| `make ci` | the test command. Release 1.1's lock, design, bench, mutants and coverage (`make function-v1_1`; release 1.2 has the same sources), release 1.0's lock, design and bench (`make bench`), the four-state check of both RTLs with its failing twin, and beside them release 1.2's flow through global placement, early sign-off of the placed database and the floorplan and flow checks | 17.0 min in a clean clone of 130562c, 15.0 min at 4613c99 (each beside a detailed route of release 1.2) |
| `make bench`, `make bench-v1_1` | `signoff run` of lock, design and bench, on the 1.0 and the 1.1 sources | 2 min |
| `make function`, `make function-v1_1` | the same with mutants and coverage | about 11 min |
| `make bench-v1_1-bad` | the 1.1 bench on the 1.0 RTL, which must fail | 2 min |
| `make place`, `make place-v1_2` | synthesis, floorplan and placement of release 1.0 or release 1.2 in `build/flow` | 12 to 15 min |
| `make eco FLOW_VARIANT=r11` | the whole 1.0 flow to GDS, then hold and slew fixes per sign-off mode on the routed database (an endpoint under 2 ps of hold gets delay cells up to 8 ps), a full global route and a detailed route of the whole block, as the variant `r11_eco` | 3 h 57 min on 8 threads (this rebuild of r11), about 1 h of it the closure ECO |
| `make synth-v1_1` | the 1.1 sources through the flow's synthesis, for equivalence | 5 min |
| `make eco-v1_1 FLOW_VARIANT=r11` | release 1.1's change list on `r11_eco`: one cell placed among locked ones, its nets routed alone in a scratch session with every other net held, the router's rule check on the new wires, fill, GDS, as `r11_eco_v1_1` | 12 min at 8 threads (r12) |
| `make signoff` | release 1.2 from a clean checkout: its flow to GDS beside release 1.0's floorplan, then its judge (`make judge-v1_2`, which compares with the committed rows; `V1_2_RECORD=--record` writes them) and the project's own scripts (`make own-v1_2`) | 2 h 25 min in a clean clone of 4613c99 at 8 threads (run r15): 1 h 38 min to GDS, 20 min for the judge, the rest for the own scripts |
| `make signoff-1_1 FLOW_VARIANT=r11` | releases 1.0 and 1.1: `make eco`, `make synth-v1_1`, the 1.0 netlist checksum and the register comparison, `make eco-v1_1`, then both judges side by side, each compared with its committed rows (no `--record`), each followed by the project's own scripts, and the timing of the touched paths | not run as one; its parts took about 5 h 40 min (release 1.1's record) |
| `make release-v1_2` | `signoff run --release` on the 1.2 configuration | not run: the judge has not passed |
| `make release-v1_1 FLOW_VARIANT=r11` | `signoff run --release` on the 1.1 configuration, after the 1.1 judge has recorded its rows | 24 min (r12) |
| `make handoff` | GDS, LEF, Liberty at SS and FF, netlist, SPEF and SDC of release 1.2 in `build/handoff`; `make handoff-check` reads them back; `make handoff-1_1` (and `handoff-1_0`) and `make handoff-compare` set an earlier release's views beside them and compare their Liberty | 2 min for the views after the judge, 4 min with the checks and comparison |
| `make scan-shift`, `make physical`, `make physical-breakdown`, `make wires-check` | the project's own scripts on the routed design (scan shift, clock, Gray, utilization, release latency, hold-fix cells, cells by kind, power by group), and the ECO's wire copy on the 1.1 database (each with a `-bad` twin, which must fail) | 5 to 20 min |
| `make hold-endpoints` | the endpoints that the tree step's repair finds under its margin, by class, on a tree step database | 10 min |
| `python3 model/scc_model.py` | the reference model's cases | 10 s |

`build/` holds every output. `.ci/run` runs `make ci`.

## Open items

Closed: the specification, the review table, the reference model, the RTL
(frozen), the testbench (12 runs, every one passing; coverage 100% of lines
and 99.6% of branches; 27 of 30 mutants and 18 of 20 control mutants caught),
constraints for `func` and `shift`, the flow to GDS with our clock trunk and
balance hooks, the ECO stage, sign-off of both modes (r11, and a rebuild of
r11 judged against its record), the hand-off views and their read-back
check, and the project's own scripts on r11: scan shift simulation through
all 32 chains, Gray bus, clock tree and utilization reports, release latency,
and the four-state check. Release 1.1 (r12): its patch and function checks,
its bench failing on the 1.0 RTL, the change list, the functional ECO stage,
SIGNOFF PASS of its judge and of its release run, the project's own scripts
on its database, the timing of the touched paths before and after, its
hand-off views with their read-back check and the Liberty comparison with
1.0's. Release 1.2 (r13 to r16): the breakdown of release 1.1, the hold-fix
count of every hold cell, its own flow, constraints and sign-off
configuration, `make signoff` timed from a clean clone, CI on its flow.

Open or thin:

| item | state |
|---|---|
| release 1.2 goals | power, cell area and hold miss their goals (`signoff/pending`, with figures and causes), so release 1.2 is not signed off and `make release-v1_2` has not run. Its record rows are not written |
| release 1.2 hold-fix cells | 5,433 in r16 against at most 3,000 (pending row `hold_cells`) |
| release 1.2 core insertion | 350.4 ps at SS in r16 against 350 ps (pending row `core_insertion`) |
| release 1.2 hold margins | commit c25199b repairs the core to cfg_clk paths with 5 ps more in both modes and all hold to 11 ps; not built to GDS yet |
| release 1.2 hand-off | no views of release 1.2 are handed off, since it is not signed off; `make handoff` now writes its views |
| `make signoff-1_1` | the rebuild of releases 1.0 and 1.1 with both judges compared to their rows has not been run as one (design review P2, P3) |
| router corner spacing | the router does not hold M3 corner spacing (20 nm) everywhere: its own rule check finds such corners in release 1.0's wiring too (25 markers among untouched nets in the 45 by 35 um box around the ECO, r12), which sign-off did not fail in 1.0. In the ECO's scratch session it holds none against special wiring at all, so the stage checks the copied wires and keeps the next route out of each corner it finds |
| hold margin | +0.9 ps in shift at SS and +1.8 ps at FF (r11 and r12). Sign-off passes, but a reroute can move these by a few ps |
| shift hold at lane chain 5's first flop | the flow leaves it short (-4.4 ps at FF by the ECO's extraction on r11), so every build of 1.0 needs the closure ECO stage and its full reroute of about an hour. The flow's port hold step measures `scan_in` paths at the gate's input, not at the flop |
| size | 82,268 cells against the estimate of 50,000: the loop units are about twice their planned size |

Three surviving mutants (synthesizer phase bit 4 while idle, the corrector's
`next_q` reset, CORDIC stage 5 bit 34) change no port in any run; the bench
adds no test for them because none can show them (see `runs/r08_scan_in_gates.rst`).
