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

**Status: not signed off.** The design is routed to GDS with no router
violation and no DRC marker beyond a stock block's. The latest full
`signoff run` of both modes at SS, TT and FF (run r06) leaves only hold on
the scan and reset input paths and slew on one net open: every other check
passes, and those two stand in `signoff/pending` with the project's own
clock skew miss. The flow has since gained trunk and leaf balancing, a
balanced `scan_clk` in shift, shift port budgets in repair, scan-in gates and
a targeted ECO stage (commit 2511f89). Run r07 stopped before detailed
routing (`runs/r07_clock_balance.rst`), and run r08 of that flow has no
sign-off yet, so the table below is still r06's. The RTL is frozen at commit
43cf229 (see `doc/specification.rst`, section RTL freeze), and the outline is
fixed at its figures.

## Targets and results

Layout figures come from run r06 (`runs/r06_second_signoff.rst`), built by
`make final` at commit f25e5f8 from the RTL of 43cf229 and judged by
`signoff run` (SS, TT and FF, 5% OCV, extracted parasitics), whose figures
are in `runs/signoff.csv`. Bench figures are from the same run.

| target | specification | measured | from |
|---|---|---|---|
| throughput | 8 samples per core cycle | 8.000 | bench, `+test=workload` |
| release to corrected sample | at most 12 cycles, equal at any skew up to 64 ns | 11 in every release (spread 0), also at 64 ns skew | bench, `scripts/release_latency.tcl` |
| core clock | 1.0 GHz at SS, 0.63 V, 100 C, 5% OCV | setup +4.2 ps (func SS), +8.40 ns (shift SS) | r06 sign-off |
| hold at SS and FF, both modes | no violation | func -24.3 ps at FF on 24 scan input and SI endpoints; shift -96.3 ps at SS on the reset pins and scan inputs | r06 sign-off, open |
| clock skew, every domain | at most 80 ps | core_clk 80.6 ps at SS (45.2 at FF), cfg_clk 7.3, lanes 15 to 38 ps; sign-off `clocks` passes. Open by 0.6 ps | r06, `scripts/clock_report.tcl` |
| insertion delay | core at most 350 ps, lane trees at most 200 ps at SS | core 331.3 ps latest, 302.3 ps mean; lanes 143 to 170 ps latest (SS) | r06, `scripts/clock_report.tcl` |
| Gray pointer buses | bits within 250 ps, under 1.0 ns to the synchronizer | worst spread 100.8 ps, worst delay 162.9 ps (SS) | r06, `scripts/gray_report.tcl` |
| outline | 5:2, long side south, 53% starting utilization | die 275.67 x 112.86 um (core 271.35 x 108.54), 53.13% at the floorplan | r05 and r06, `scripts/utilization_report.tcl` |
| signal layers | M1 to M7, M8 and M9 for power | no signal wire above M7 (M7 220 um) | r06 sign-off `routing` |
| static IR drop | within 3% per rail | 2.05% (14.4 mV) | r06 sign-off `ir` |
| SLVT share | at most 32% of cells | 8.17% of 77,826 cells | r06, `scripts/utilization_report.tcl` |
| DRC and LVS | no class of error beyond a stock block's | none; LVS trace passes | r06 sign-off |
| size | about 50,000 placed cells | 77,826 placed (76,026 after synthesis) at `DIFF_TAPS` = 7, the smallest corrector | r06 sign-off |
| power | (no target) | 106.6 mW in the workload, 59.7 mW of it in the macros | r06 sign-off `power` |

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
| `doc/` | specification, interface, integration notes, design review |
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
| `make final` | the whole flow to GDS in `build/flow/results/asap7/scc/base` | 75 min |
| `make signoff` | the whole flow to GDS, the ECO stage, then `signoff run` and the project's own scripts on the ECO variant | about 3 h |
| `make handoff` | GDS, LEF, Liberty at SS and FF, netlist, SPEF and SDC of the routed design in `build/handoff` | 5 min after `make signoff` |
| `make eco` | hold and slew fixes per sign-off mode on the routed database, then placement and routing of the changed cells only, as the variant `base_eco` | about 40 min after `make final` |
| `make scan-shift`, `make physical` | the project's own scripts on the routed design (and their `-bad` twins, which must fail) | 5 to 20 min |
| `python3 model/scc_model.py` | the reference model's cases | 10 s |

`build/` holds every output. `.ci/run` runs `make ci`.

## Open items

Closed: the specification, the review table, the reference model, the RTL
(frozen), the testbench (12 runs, every one passing; coverage 100% of lines
and 99.6% of branches; 27 of 30 mutants and 18 of 20 control mutants caught),
constraints for `func` and `shift`, the flow to GDS with our clock trunk and
balance hooks, and the project's own scripts: scan shift simulation through
all 32 chains (passes on r06), Gray bus, clock tree and utilization reports,
release latency, and the four-state check.

Open, from the r06 sign-off run (`signoff/pending` holds each row):

| item | state |
|---|---|
| `slack` hold | func: -17.8 ps (SS) to -24.3 ps (FF) on 9 to 24 endpoints, from `scan_in` pins to the first SI of their chains and a few SI hops. Shift: -96.3 ps on the reset pins into their synchronizers and -59 ps on the `scan_in` paths. The flow's repair reported them as not repairable; a fixed delay on those input nets is the next step |
| `electrical` | 2 pins of one pilot estimator net at 333 ps against the 320 ps slew limit at SS |
| ECO stage | `make eco` stopped in its detailed route (checkConnectivity breaks, then a crash) on r05, so no ECO has been applied and the two items above are not yet mended by one |
| size | 77,826 placed cells against the estimate of 50,000: the loop units are about twice their planned size |
| core_clk skew | 80.6 ps at SS on r06 against the plan's 80 ps (`scripts/clock_report.tcl`), listed in `signoff/pending` as `clock_skew` |
