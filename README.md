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

**Status: not signed off.** The latest full `signoff run` of both modes at
SS, TT and FF (run r09, variant `r09`, built from commit 10aecfa) gives
SIGNOFF OPEN: 26 checks pass, and what fails is on `signoff/pending`. Hold
misses by 1.5 ps at FF in both modes on five SRAM input pins, one slew net
reads 333 ps against 320, and setup has 0.5 ps at SS. The ECO stage fixed
the hold and slew misses on r09 (variant `r09_eco`), but 143 of its new nets
are open and setup fell to -27.3 ps at `scan_out[31]`, so that result is not
usable (see `runs/r09_calibrated_balance.rst`). The RTL is frozen at commit 43cf229 (see
`doc/specification.rst`, section RTL freeze), and the outline is fixed at its
figures.

## Targets and results

Figures come from run r09 (`runs/r09_calibrated_balance.rst`), built by
`make final FLOW_VARIANT=r09` at commit 10aecfa from the RTL of 43cf229,
judged by `signoff run` (SS, TT and FF, 5% OCV, extracted parasitics), whose
figures are in `runs/signoff.csv`, and measured by the project's scripts on
that run's parasitics.

| target | specification | measured | from |
|---|---|---|---|
| throughput | 8 samples per core cycle | 8.000 | bench, `+test=workload` |
| release to corrected sample | at most 12 cycles, equal at any skew up to 64 ns | 11 in all 700 releases at 0 and 64 ns of lane skew, RTL and routed netlist (`doc/latency.rst`) | r09 sign-off bench and gatesim, `scripts/release_latency.tcl` |
| core clock | 1.0 GHz at SS, 0.63 V, 100 C, 5% OCV | setup +0.5 ps (func SS, to `scan_out[31]`), +8.33 ns (shift SS) | r09 sign-off |
| hold at SS and FF, both modes | no violation | -1.5 ps at FF in both modes on 5 SRAM input pins (-3.0 ps in all); every port path passes | r09 sign-off, open (ECO) |
| clock skew, every domain | at most 80 ps | core_clk 44.7 ps (SS), 36.2 (FF); cfg_clk 12.7; lanes 15 to 22 ps; scan_clk over all trees 57.4 ps (SS), 43.8 (FF) | r09, `scripts/clock_report.tcl` |
| insertion delay | core at most 350 ps, lane trees at most 200 ps at SS | core 339.4 ps latest, 317.8 ps mean; lanes 159 to 170 ps latest (SS) | r09, `scripts/clock_report.tcl` |
| cfg_clk against core_clk | means within 30 ps | 13.7 ps at SS, 6.6 at FF | r09, `scripts/clock_report.tcl` |
| Gray pointer buses | bits within 250 ps, under 1.0 ns to the synchronizer | worst spread 99.9 ps, worst delay 162.1 ps (SS) (`doc/gray_report.rst`) | r09, `scripts/gray_report.tcl` |
| outline | 5:2, long side south, 53% starting utilization, die at most 31,113 um2 | die 275.67 x 112.86 um (31,112 um2), 53.13% at the floorplan | r09 sign-off `goals`, `scripts/utilization_report.tcl` |
| signal layers | M1 to M7, M8 and M9 for power | no signal wire above M7 | r09 sign-off `routing` |
| static IR drop | within 3% per rail | 2.06% (14.4 mV) | r09 sign-off `ir` |
| SLVT share | at most 32% of cells | 7.90% of 80,548 cells | r09, `scripts/utilization_report.tcl` |
| DRC and LVS | no class of error beyond a stock block's | none; LVS trace passes | r09 sign-off |
| size | about 50,000 placed cells | 69,602 (sign-off count, buffers and ties aside), 80,548 in all, at `DIFF_TAPS` = 7, the smallest corrector | r09 sign-off |
| power | (no target) | 107.0 mW in the workload | r09 sign-off `power` |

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
| `make final` | the whole flow to GDS in `build/flow/results/asap7/scc/base` | about 3 h on 8 threads (r09), most of it detailed routing |
| `make signoff` | the whole flow to GDS, the ECO stage, then `signoff run` and the project's own scripts on the ECO variant | about 6 h |
| `make handoff` | GDS, LEF, Liberty at SS and FF, netlist, SPEF and SDC of the judged design in `build/handoff`; `make handoff-check` reads them back | 4 min after `make signoff` |
| `make eco` | hold and slew fixes per sign-off mode on the routed database, placement of the changed cells among locked ones and a detailed route of the whole block on the kept guides, as the variant `base_eco`; with no change it copies the database | about 2 h after `make final` |
| `make scan-shift`, `make physical` | the project's own scripts on the routed design (and their `-bad` twins, which must fail) | 5 to 20 min |
| `python3 model/scc_model.py` | the reference model's cases | 10 s |

`build/` holds every output. `.ci/run` runs `make ci`.

## Open items

Closed: the specification, the review table, the reference model, the RTL
(frozen), the testbench (12 runs, every one passing; coverage 100% of lines
and 99.6% of branches; 27 of 30 mutants and 18 of 20 control mutants caught),
constraints for `func` and `shift`, the flow to GDS with our clock trunk and
balance hooks, and the project's own scripts: scan shift simulation through
all 32 chains (passes on r09), Gray bus, clock tree and utilization reports,
release latency, and the four-state check.

Open, from the r09 sign-off run, SIGNOFF OPEN (`signoff/pending` holds each row):

| item | state |
|---|---|
| `slack` hold | -1.5 ps at FF in func and shift on 5 SRAM input pins (-3.0 ps in all); the flow's 5 ps margin fell short of extraction there. The ECO stage adds delay cells |
| `electrical` slew | 2 pins of one pilot estimator net at 333 ps against 320 ps: a 52 um M6 wire from an AOI211x1 that the placement estimate reads at 229 ps. The ECO stage buffers it |
| setup margin | +0.5 ps at SS on `scan_out[31]`, so a full reroute by the ECO stage may lose it |
| ECO stage | on r09 it fixed hold in both modes and the slew net, and its full detailed route converged, but 143 of the new delay cells' nets are open (sign-off `lvs` and `parasitics` fail) and setup at `scan_out[31]` fell to -27.3 ps at SS (run r09_eco, sign-off read up to its timing checks). The open nets carry no routing at all, most likely for want of a guide from the incremental global route; a full global route in the session is the next step |
| size | 80,548 cells (r09) against the estimate of 50,000: the loop units are about twice their planned size |

Three surviving mutants (synthesizer phase bit 4 while idle, the corrector's
`next_q` reset, CORDIC stage 5 bit 34) change no port in any run; the bench
adds no test for them because none can show them (see `runs/r08_scan_in_gates.rst`).
