# Evaporite-SCC

Evaporite-SCC is the sampling-clock spur canceller of a direct-RF-sampling
receiver. It takes eight 64b/66b lanes from a companion ADC die (8 GS/s of
12-bit samples), aligns them into one stream of eight samples per core cycle,
learns the timing error that a periodic sampling-clock spur puts on the samples
from an injected pilot tone, and subtracts that error times the signal's
derivative from every sample. It is one flat level, `scc`, in ASAP7 at a
1.0 GHz core clock, with eight `fakeregfile_64x64` elastic buffers and two
`fakeram_256x128` waveform banks.

![placed layout](doc/images/scc_placed.png)

**Status: not signed off.** The design is placed on its floorplan; clock tree,
routing and sign-off are still to come. See [Open items](#open-items).

## Targets and results

Figures come from commit c1fcae7: the bench from `make bench`, the
layout figures from run r03 (`runs/r03_loop_pipelining.rst`), which stops
after placement. A target whose check needs a routed design is not yet measured.

| target | specification | measured | from |
|---|---|---|---|
| throughput | 8 samples per core cycle | 8.000 | bench, `+test=workload` |
| release to corrected sample | at most 12 cycles, equal at any skew up to 64 ns | 11 in every release of all 12 runs (0 and 64 ns skew) | bench |
| core clock | 1.0 GHz at SS, 0.63 V, 100 C, 5% OCV | -24.2 ps WNS, -127 ps TNS (func), only at scan chain ends; 0 (shift) | r03, placed, ideal clocks |
| hold at SS and FF, both modes | no violation | not measured (no clock tree yet) | |
| clock skew, every domain | at most 80 ps | not measured | |
| insertion delay, core and lane trees | at most 350 ps | not measured | |
| Gray pointer buses | bits within 250 ps, under 1.0 ns to the synchronizer | 1.0 ns bound set on every bit; spread not measured | `constraints/func.sdc` |
| outline | 5:2, long side south, 53% starting utilization | die 275.67 x 112.86 um (core 5:2), 53.0% | r03 |
| signal layers | M1 to M7, M8 and M9 for power | M7 set as the top routing layer; not routed yet | `flow/config.mk` |
| static IR drop | within 3% per rail | not measured | |
| SLVT share | at most 32% of cells | 8.5% | r03 |
| size | about 50,000 placed cells | 72,764 placed (76,036 after synthesis) at `DIFF_TAPS` = 7, the smallest corrector | r03 |

## Layout of the repository

| folder | contents |
|---|---|
| `rtl/` | SystemVerilog, one module per file; `scc.sv` is the top |
| `models/` | behavioural models of the two SRAM macros |
| `tb/` | the self-checking testbench, `tb/runs.list` lists its runs |
| `model/` | the reference model of the datapath and loop (Python, NumPy) |
| `constraints/` | SDC per mode: `func.sdc`, `shift.sdc` |
| `flow/` | ORFS configuration and our hook scripts (floorplan, pins, macros, grid, scan) |
| `scripts/` | the project's own checks and generators |
| `signoff/` | sign-off configuration, locked limits, open items |
| `doc/` | specification, interface, integration notes, design review |
| `runs/` | the table of runs and a record of each run that decided something |
| `tests/` | test inputs written by the project (`cases/`) |

## Tools

The build needs the tools of an ASAP7 OpenROAD machine on the PATH: Yosys with
read_slang, OpenROAD and OpenROAD-flow-scripts in `$FLOW_HOME`
(`/opt/orfs/flow`), Verilator 5, Icarus Verilog, KLayout, Python 3 with NumPy,
and `signoff`, the sign-off command, which judges every check of the design.
Only `SIGNOFF PASS` from `signoff` counts as signed off.

## Commands

| command | what it does | time |
|---|---|---|
| `make ci` | the test command: sign-off of lock, design, bench and mutants, the flow through global placement, early sign-off of the placed database, and the project's own floorplan, flow and four-state checks | about 30 min |
| `make bench` | `signoff run` of lock, design and bench only | 2 min |
| `make place` | synthesis, floorplan and placement in `build/flow` | 15 min |
| `make signoff` | the whole flow to GDS, then `signoff run` and the project's own scripts | hours |
| `python3 model/scc_model.py` | the reference model's cases | 10 s |

`build/` holds every output. `.ci/run` runs `make ci`.

## Open items

Closed so far: the specification (`doc/specification.rst`, `doc/interface.rst`,
`doc/integration.rst`), the review table (`doc/design_review.rst`), the
reference model, the whole RTL at full size, the twelve-run testbench (every run
passes), the constraints for `func` and `shift`, the flow through placement on
the designed floorplan with scan chains stitched per domain, and early sign-off
of the placed database (SIGNOFF PARTIAL, nothing failing).

Open:

| item | state |
|---|---|
| mutants | 25 of 30 drawn mutants caught against the bar of 26 (control mutants 15 of 20, bar 14, pass); listed in `signoff/pending` with each survivor's reason |
| placed setup timing | -24 ps WNS at SS in r03, only on paths from the last flop of a core scan chain to its `scan_out` pin, left to the repair after the clock tree |
| size | 76,036 cells after synthesis against the plan's 50,000: the loop (estimator 20,300, accumulator 10,600, synthesizer 5,600) is about twice its planned size |
| clock trees, routing, GDS | not run yet |
| full `signoff run` in both modes | not run yet, so nothing is signed off |
| project scripts still to write | scan shift simulation through every chain, Gray pointer skew report per bus at SS and FF, insertion delay and skew per domain, latency at worst skew on the netlist |
| coverage and RTL freeze | not yet |

The project's own scripts that exist: `scripts/xcheck.sh` (four-state Icarus
simulation, no control output unknown after reset; seen to fail with
`make xcheck-bad`), `scripts/check_floorplan.tcl` and `scripts/check_flow.tcl`
(floorplan, scan and flow settings; seen to fail on bad copies).
