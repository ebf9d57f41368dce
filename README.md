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
Both pictures are of run r09.

**Status: SIGNOFF PASS (run r11_eco).** `make signoff FLOW_VARIANT=r11`
(the flow of commit 8d034fb and its ECO stage, variant `r11_eco`) gives
SIGNOFF PASS for `scc` in `func` and `shift` at SS, TT and FF: 28 checks
pass and none fails. Setup has +19.6 ps at SS (func, `scan_out[13]`) and
hold +0.9 ps (shift SS) and +1.8 ps (FF). The figures below are still those
of the run before it, r10_eco, until they are written again from r11_eco. The
RTL is frozen at commit 43cf229 (see `doc/specification.rst`, section RTL
freeze), and the outline is fixed at its figures.

## Targets and results

Figures come from run r10_eco (`runs/r10_eco_full_route.rst`): the flow of
commit cd9497e from the RTL of 43cf229 (`make signoff FLOW_VARIANT=r10`),
then its ECO stage, judged by `signoff run` (SS, TT and FF, 5% OCV,
extracted parasitics), whose figures are in `runs/signoff.csv`, and measured
by the project's scripts on that run's parasitics.

| target | specification | measured | from |
|---|---|---|---|
| throughput | 8 samples per core cycle | 8.000 | bench, `+test=workload` |
| release to corrected sample | at most 12 cycles, equal at any skew up to 64 ns | 11 in all 700 releases at 0 and 64 ns of lane skew, RTL and routed netlist | r10_eco sign-off bench and gatesim, `scripts/release_latency.tcl` |
| core clock | 1.0 GHz at SS, 0.63 V, 100 C, 5% OCV | setup -2.0 ps (func SS, to `scan_out[12]`), +8.38 ns (shift SS) | r10_eco sign-off, open |
| hold at SS and FF, both modes | no violation | +2.2 ps (func FF and shift FF) | r10_eco sign-off |
| max transition | 320 ps at SS | no pin over | r10_eco sign-off `electrical` |
| clock skew, every domain | at most 80 ps | core_clk 45.6 ps (SS), 37.0 (FF); cfg_clk 11.5; lanes 15 to 22 ps; scan_clk over all trees 64.0 ps (SS), 38.3 (FF) | r10_eco, `scripts/clock_report.tcl` |
| insertion delay | core at most 350 ps, lane trees at most 200 ps at SS | core 341.8 ps latest, 319.0 ps mean; lanes 159 to 171 ps latest (SS) | r10_eco, `scripts/clock_report.tcl` |
| cfg_clk against core_clk | means within 30 ps | 15.1 ps at SS, 7.1 at FF | r10_eco, `scripts/clock_report.tcl` |
| Gray pointer buses | bits within 250 ps, under 1.0 ns to the synchronizer | worst spread 99.7 ps, worst delay 161.9 ps (SS); 50.0 and 83.0 ps (FF) | r10_eco, `scripts/gray_report.tcl` |
| outline | 5:2, long side south, 53% starting utilization, die at most 31,113 um2 | die 275.67 x 112.86 um (31,112 um2), 53.13% at the floorplan | r10_eco sign-off `goals`, `scripts/utilization_report.tcl` |
| signal layers | M1 to M7, M8 and M9 for power | no signal wire above M7 | r10_eco sign-off `routing` |
| static IR drop | within 3% per rail | 2.06% (14.4 mV) | r10_eco sign-off `ir` |
| SLVT share | at most 32% of cells | 7.73% of 82,261 cells | r10_eco, `scripts/utilization_report.tcl` |
| DRC and LVS | no class of error beyond a stock block's | none; LVS trace passes | r10_eco sign-off |
| size | about 50,000 placed cells | 69,602 (sign-off count, buffers and ties aside), 82,261 in all, at `DIFF_TAPS` = 7, the smallest corrector | r10_eco sign-off |
| power | (no target) | 107.2 mW in the workload | r10_eco sign-off `power` |

The generated documents `doc/gray_report.rst`, `doc/latency.rst` and
`doc/pin_order.rst` and the two pictures are still r09's.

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
| `make ci` | the test command: sign-off of lock, design, bench, mutants and coverage, the flow through global placement, early sign-off of the placed database, and the project's own floorplan, flow and four-state checks | about 25 min |
| `make bench` | `signoff run` of lock, design and bench only | 2 min |
| `make place` | synthesis, floorplan and placement in `build/flow` | 15 min |
| `make final` | the whole flow to GDS in `build/flow/results/asap7/scc/base` | about 1.5 h on 8 threads (r10), most of it detailed routing |
| `make signoff` | the whole flow to GDS, the ECO stage, then `signoff run --record` and the project's own scripts on the ECO variant | about 3.5 h (r10) |
| `make handoff` | GDS, LEF, Liberty at SS and FF, netlist, SPEF and SDC of the judged design in `build/handoff`; `make handoff-check` reads them back | 4 min after `make signoff` |
| `make eco` | hold and slew fixes per sign-off mode on the routed database (an endpoint under 2 ps of hold gets delay cells up to 8 ps), placement of the changed cells among locked ones, a full global route and a detailed route of the whole block, as the variant `base_eco`; with no change it copies the database | about 1.2 h after `make final` (r10, one cell) |
| `make scan-shift`, `make physical` | the project's own scripts on the routed design (and their `-bad` twins, which must fail) | 5 to 20 min |
| `python3 model/scc_model.py` | the reference model's cases | 10 s |

`build/` holds every output. `.ci/run` runs `make ci`.

## Open items

Closed: the specification, the review table, the reference model, the RTL
(frozen), the testbench (12 runs, every one passing; coverage 100% of lines
and 99.6% of branches; 27 of 30 mutants and 18 of 20 control mutants caught),
constraints for `func` and `shift`, the flow to GDS with our clock trunk and
balance hooks, and the project's own scripts: scan shift simulation through
all 32 chains (passes on r10_eco), Gray bus, clock tree and utilization reports,
release latency, and the four-state check.

Open, from the r10_eco sign-off run, SIGNOFF FAIL (`signoff/pending` is
empty, so the miss fails the run):

| item | state |
|---|---|
| `slack` setup | -2.0 ps at SS on `scan_out[12]` (func): the `scan_out` paths were repaired to 0 ps by the flow's estimate, and the ECO's full reroute moved them by a few ps. r11 repairs them to 25 ps in the flow (`flow/flow.sdc`); its sign-off is not in yet |
| shift hold at lane chain 5's first flop | the flow leaves it short (-3.7 ps at FF by the ECO's extraction on r10, -4.4 ps on r11), so every build needs the ECO stage and its full reroute of about an hour. The flow's port hold step measures `scan_in` paths at the gate's input, not at the flop |
| size | 82,261 cells (r10_eco) against the estimate of 50,000: the loop units are about twice their planned size |
| release 1.0 | needs a signed-off run: `make signoff`, `make handoff` and `signoff run --release`. The hand-off views were last built and checked from r08 |

Three surviving mutants (synthesizer phase bit 4 while idle, the corrector's
`next_q` reset, CORDIC stage 5 bit 34) change no port in any run; the bench
adds no test for them because none can show them (see `runs/r08_scan_in_gates.rst`).
