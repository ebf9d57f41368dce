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
Both pictures are of run r11 (variant `r11_eco`).

## Release 1.0

**Status: signed off, release 1.0.** Run r11 gives SIGNOFF PASS for `scc`
in `func` and `shift` at SS, TT and FF: the flow of commit 8d034fb and its ECO
stage (variant `r11_eco`), built and judged by `make signoff
FLOW_VARIANT=r11`, 28 checks passed and none failed. `signoff run
signoff/scc.toml -D variant=r11_eco --release` then gave SIGNOFF PASS with
29 checks, the record compared too. The hand-off views in `build/handoff`
were built from r11_eco by `make handoff HANDOFF_VARIANT=r11_eco` and read
back by `make handoff-check`, which passes. The run's ECO stage and judge
used the scripts of commit a8e7a9c, which differ from 8d034fb only in the
ECO's log and in the files that `make eco` copies (see
`runs/r11_signoff_pass.rst`). Every figure below comes from r11. The RTL is
frozen at commit 43cf229 (see `doc/specification.rst`, section RTL freeze),
and the outline is fixed at its figures.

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
| `make ci` | the test command: sign-off of lock, design, bench, mutants and coverage, the flow through global placement, early sign-off of the placed database, and the project's own floorplan, flow and four-state checks | about 23 min |
| `make bench` | `signoff run` of lock, design and bench only | 2 min |
| `make place` | synthesis, floorplan and placement in `build/flow` | 15 min |
| `make final` | the whole flow to GDS in `build/flow/results/asap7/scc/base` | about 1.5 h on 8 threads (r10), most of it detailed routing |
| `make signoff` | the whole flow to GDS, the ECO stage, then `signoff run --record` and the project's own scripts on the ECO variant | about 3.5 h (r10) |
| `make handoff` | GDS, LEF, Liberty at SS and FF, netlist, SPEF and SDC of the judged design in `build/handoff`; `make handoff-check` reads them back | 4 min after `make signoff` |
| `signoff run signoff/scc.toml -D variant=VARIANT_eco --release` | the release bars on a judged variant; nothing may be open | about 35 min |
| `make eco` | hold and slew fixes per sign-off mode on the routed database (an endpoint under 2 ps of hold gets delay cells up to 8 ps), placement of the changed cells among locked ones, a full global route and a detailed route of the whole block, as the variant `base_eco`; with no change it copies the database | about 1.2 h after `make final` (r10, one cell) |
| `make scan-shift`, `make physical` | the project's own scripts on the routed design (and their `-bad` twins, which must fail) | 5 to 20 min |
| `python3 model/scc_model.py` | the reference model's cases | 10 s |

`build/` holds every output. `.ci/run` runs `make ci`.

## Open items

Closed: the specification, the review table, the reference model, the RTL
(frozen), the testbench (12 runs, every one passing; coverage 100% of lines
and 99.6% of branches; 27 of 30 mutants and 18 of 20 control mutants caught),
constraints for `func` and `shift`, the flow to GDS with our clock trunk and
balance hooks, the ECO stage, sign-off of both modes (r11), the hand-off
views and their read-back check, and the project's own scripts on r11: scan
shift simulation through all 32 chains, Gray bus, clock tree and utilization
reports, release latency, and the four-state check. `signoff/pending` is
empty.

Open or thin:

| item | state |
|---|---|
| hold margin | +0.9 ps in shift at SS and +1.8 ps at FF (r11). Sign-off passes, but a reroute can move these by a few ps |
| shift hold at lane chain 5's first flop | the flow leaves it short (-4.4 ps at FF by the ECO's extraction on r11), so every build needs the ECO stage and its full reroute of about an hour. The flow's port hold step measures `scan_in` paths at the gate's input, not at the flop |
| size | 82,267 cells against the estimate of 50,000: the loop units are about twice their planned size |

Three surviving mutants (synthesizer phase bit 4 while idle, the corrector's
`next_q` reset, CORDIC stage 5 bit 34) change no port in any run; the bench
adds no test for them because none can show them (see `runs/r08_scan_in_gates.rst`).
