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
[doc/images/scc_units.png](doc/images/scc_units.png) (`make unit-picture`,
run r08).

**Status: not signed off.** The design is routed to GDS with no router
violation and no DRC marker beyond a stock block's. The latest full
`signoff run` of both modes at SS, TT and FF (run r08, variant `gated`,
built from commit 2511f89) fails on four `scan_in` pins without a port
buffer and on slew at one net, and leaves hold open: -2.4 ps in `func` on
three register paths and -72.1 ps in `shift` on the `scan_in` paths. The ECO
stage's fixes ran on r08, but its detailed route did not converge. The RTL
is frozen at commit 43cf229 (see `doc/specification.rst`, section RTL
freeze), and the outline is fixed at its figures.

## Targets and results

Layout figures come from run r08 (`runs/r08_scan_in_gates.rst`), built by
`make final FLOW_VARIANT=gated` at commit 2511f89 from the RTL of 43cf229 and
judged by `signoff run` (SS, TT and FF, 5% OCV, extracted parasitics), whose
figures are in `runs/signoff.csv`. Bench figures are from the same run.

| target | specification | measured | from |
|---|---|---|---|
| throughput | 8 samples per core cycle | 8.000 | bench, `+test=workload` |
| release to corrected sample | at most 12 cycles, equal at any skew up to 64 ns | 11 in every release (spread 0), also at 64 ns skew | bench, `scripts/release_latency.tcl` |
| core clock | 1.0 GHz at SS, 0.63 V, 100 C, 5% OCV | setup +4.9 ps (func SS, to `scan_out[11]`), +74.9 ps between registers, +8.41 ns (shift SS) | r08 sign-off |
| hold at SS and FF, both modes | no violation | func -2.4 ps at FF on 3 endpoints; shift -72.1 ps (SS), -29.7 ps (FF) on `scan_in` paths | r08 sign-off, open |
| clock skew, every domain | at most 80 ps | core_clk 47.7 ps (SS), 28.0 (FF); cfg_clk 7.5; lanes 15 to 23 ps; scan_clk over all trees 98.7 ps at SS, 43.8 at FF (open); sign-off `clocks` passes | r08, `scripts/clock_report.tcl` |
| insertion delay | core at most 350 ps, lane trees at most 200 ps at SS | core 345.3 ps latest, 320.1 ps mean; lanes 159 to 170 ps latest (SS) | r08, `scripts/clock_report.tcl` |
| cfg_clk against core_clk | means within 30 ps | 38.2 ps at SS (open), 20.3 at FF | r08, `scripts/clock_report.tcl` |
| Gray pointer buses | bits within 250 ps, under 1.0 ns to the synchronizer | worst spread 101.2 ps, worst delay 163.5 ps (SS) | r08, `scripts/gray_report.tcl` |
| outline | 5:2, long side south, 53% starting utilization, die at most 31,113 um2 | die 275.67 x 112.86 um (31,112 um2), 53.13% at the floorplan | r08 sign-off `goals`, `scripts/utilization_report.tcl` |
| signal layers | M1 to M7, M8 and M9 for power | no signal wire above M7 | r08 sign-off `routing` |
| static IR drop | within 3% per rail | 2.06% (14.4 mV) | r08 sign-off `ir` |
| SLVT share | at most 32% of cells | 7.92% of 80,373 cells | r08, `scripts/utilization_report.tcl` |
| DRC and LVS | no class of error beyond a stock block's | none; LVS trace passes | r08 sign-off |
| size | about 50,000 placed cells | 69,602 (sign-off count, buffers and ties aside), 80,373 in all, at `DIFF_TAPS` = 7, the smallest corrector | r08 sign-off |
| power | (no target) | 107.0 mW in the workload | r08 sign-off `power` |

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
| `make handoff` | GDS, LEF, Liberty at SS and FF, netlist, SPEF and SDC of the judged design in `build/handoff`; `make handoff-check` reads them back | 4 min after `make signoff` |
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
all 32 chains (passes on r08), Gray bus, clock tree and utilization reports,
release latency, and the four-state check.

Open, from the r08 sign-off run (`signoff/pending` holds each row):

| item | state |
|---|---|
| `slack` hold | func: -2.4 ps at FF on 3 paths into the AXI read data register. Shift: -72.1 ps (SS) to -29.7 ps (FF) on 269 to 348 endpoints, the `scan_in` paths through their gates. The flow's session leaves `scan_en` free, so its repair still timed the functional budget through the gates. The ECO stage's fix sessions added 529 (func) and 742 (shift) delay cells on r08, but its route did not converge |
| `electrical` | slew: 2 pins of one pilot estimator net at 334 ps against 320 ps (the ECO buffers it). `port_buffers`: 4 `scan_in` pins meet their gate with no buffer; the stitch needs one at each pin |
| scan_clk skew | 98.7 ps over all trees at SS (own clock report): the lane trees' shift delay cells were sized on the flow's estimate and land 40 to 60 ps late |
| cfg_clk offset | 38.2 ps after the core mean at SS against 30 (own clock report), for the same reason |
| ECO stage | the fix sessions ran on r08 (529 and 742 delay cells, slew net buffered), but the route session's first detailed route pass stood at 1.3 million violations and was stopped, so no ECO result exists |
| size | 80,373 cells against the estimate of 50,000: the loop units are about twice their planned size |

Three surviving mutants (synthesizer phase bit 4 while idle, the corrector's
`next_q` reset, CORDIC stage 5 bit 34) change no port in any run; the bench
adds no test for them because none can show them (see `runs/r08_scan_in_gates.rst`).
