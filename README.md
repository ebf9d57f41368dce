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

`make signoff FLOW_VARIANT=r11` builds both and judges both (see Commands).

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
| `make ci` | the test command. Release 1.1's lock, design, bench, mutants and coverage (`make function-v1_1`), release 1.0's lock, design and bench (`make bench`), the four-state check of both RTLs with its failing twin, and beside them the flow through global placement, early sign-off of the placed database and the floorplan and flow checks | 21.0 min in a clean clone of d498f1a with nothing else running (21.3 min at f056877 beside the 1.1 judge) |
| `make bench`, `make bench-v1_1` | `signoff run` of lock, design and bench, on the 1.0 and the 1.1 sources | 2 min |
| `make function`, `make function-v1_1` | the same with mutants and coverage | about 11 min |
| `make bench-v1_1-bad` | the 1.1 bench on the 1.0 RTL, which must fail | 2 min |
| `make place` | synthesis, floorplan and placement in `build/flow` | 15 min |
| `make eco FLOW_VARIANT=r11` | the whole 1.0 flow to GDS, then hold and slew fixes per sign-off mode on the routed database (an endpoint under 2 ps of hold gets delay cells up to 8 ps), a full global route and a detailed route of the whole block, as the variant `r11_eco` | 3 h 57 min on 8 threads (this rebuild of r11), about 1 h of it the closure ECO |
| `make synth-v1_1` | the 1.1 sources through the flow's synthesis, for equivalence | 5 min |
| `make eco-v1_1 FLOW_VARIANT=r11` | release 1.1's change list on `r11_eco`: one cell placed among locked ones, its nets routed alone in a scratch session with every other net held, the router's rule check on the new wires, fill, GDS, as `r11_eco_v1_1` | 12 min at 8 threads (r12) |
| `make signoff FLOW_VARIANT=r11` | both releases from a clean checkout: `make eco`, `make synth-v1_1`, the 1.0 netlist checksum and the register comparison, `make eco-v1_1`, then the 1.0 judge (no `--record`) beside the 1.1 judge (`--record`), each followed by the project's own scripts, and the timing of the touched paths | not measured as one run. Its parts took 3 h 57 min (1.0 flow and closure ECO), 5 min (synthesis of 1.1), 12 min (1.1 ECO stage), about 70 min for each judge with its own scripts (measured apart, each with other runs beside it), and 10 min (touched paths): about 5 h 40 min in all, if the two judges side by side take no longer than one |
| `make release-v1_1 FLOW_VARIANT=r11` | `signoff run --release` on the 1.1 configuration, after the 1.1 judge has recorded its rows | 24 min (r12) |
| `make handoff` | GDS, LEF, Liberty at SS and FF, netlist, SPEF and SDC of release 1.1 in `build/handoff`; `make handoff-check` reads them back; `make handoff-1_0` and `make handoff-compare` set release 1.0's views beside them and compare their Liberty | 2 min for the views after `make signoff`, 4 min with the checks and comparison |
| `make scan-shift`, `make physical`, `make wires-check` | the project's own scripts on the routed design, and the ECO's wire copy on the 1.1 database (each with a `-bad` twin, which must fail) | 5 to 20 min |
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
1.0's. `signoff/pending` is empty.

Open or thin:

| item | state |
|---|---|
| `make signoff` as one run | not timed from a clean checkout with release 1.1 in it; the times above are of its parts, measured in separate runs on a shared machine |
| router corner spacing | the router does not hold M3 corner spacing (20 nm) everywhere: its own rule check finds such corners in release 1.0's wiring too (25 markers among untouched nets in the 45 by 35 um box around the ECO, r12), which sign-off did not fail in 1.0. In the ECO's scratch session it holds none against special wiring at all, so the stage checks the copied wires and keeps the next route out of each corner it finds |
| hold margin | +0.9 ps in shift at SS and +1.8 ps at FF (r11 and r12). Sign-off passes, but a reroute can move these by a few ps |
| shift hold at lane chain 5's first flop | the flow leaves it short (-4.4 ps at FF by the ECO's extraction on r11), so every build of 1.0 needs the closure ECO stage and its full reroute of about an hour. The flow's port hold step measures `scan_in` paths at the gate's input, not at the flop |
| size | 82,268 cells against the estimate of 50,000: the loop units are about twice their planned size |

Three surviving mutants (synthesizer phase bit 4 while idle, the corrector's
`next_q` reset, CORDIC stage 5 bit 34) change no port in any run; the bench
adds no test for them because none can show them (see `runs/r08_scan_in_gates.rst`).
