=========================================
r18: release 1.3, a new layout signed off
=========================================

r18 is the layout of release 1.3's sources (run r17) by release 1.2's flow:
``make layout`` and ``make start`` at commit 608449a, variant ``v1_3``, then
``make judge JUDGE_RECORD=--record`` and ``make release``. The flow took
2 h 30 min from synthesis to GDS at 8 threads, with the function checks and
a CI run beside it, 1 h 26 min of it in detailed routing. Sign-off gave
SIGNOFF PASS for ``scc`` in ``func`` and ``shift`` at SS, TT and FF, and its
16 record figures are the ``scc`` rows of ``runs/signoff.csv``.

The tree step stopped once
==========================

The first tree step of this session, on release 1.1's sources (variant
``v1_2``), stopped in the balance hook::

  clock_balance: leaf clknet_leaf_207_clock_trunk_tap3_net_regs to 392.8 ps, ...
  [ERROR EST-0104] inconsistent parasitics state
  Error: cts.tcl, 90 EST-0104

A copy of the hook with a trace on each edit showed that the leaf trim's
odb reconnections and the timing estimate after each pass were not at fault:
the stop came at the next arrival read after 88 reconnections. OpenROAD 26Q2
stops there where the builds of r15 and r16 did not. Each loop of the hook
that edits connections through odb (SRAM buffers, their moves, clock gates,
the leaf trim) now reads every arrival first, then makes its edits, and then
estimates again. The same copy then ran the tree step through the leaf trim
and the balancing of every tree, and r18's tree step used the changed hook.
The leaf trim now decides a pass from arrivals read before that pass's
edits, where it used to read each leaf's input after the edits before it.

Flow figures
============

.. list-table::
   :header-rows: 1

   * - stage
     - figure
   * - synthesis
     - 86,238 cells, 12,559 flops (11,137 in release 1.1)
   * - floorplan
     - starting utilization 58.12% on the frozen outline (core 271.35 by
       108.54 µm), against 53%
   * - tree step
     - core tree 333.9 to 410.0 ps by the flow's estimate at SS after
       balancing; 4,711 hold buffers and 61 port delay cells
   * - global route
     - no overflow; 266 more hold buffers; the flow's worst setup -28.9 ps
       at ``scan_out[31]``, whose budget the flow holds 25 ps tighter
   * - detailed route
     - no violation left; 414,332 µm of wire
   * - final
     - 89,867 cells and macros, 12,966 µm² of cells

Sign-off
========

.. list-table::
   :header-rows: 1

   * - figure
     - release 1.1 (r12)
     - release 1.3 (r18)
   * - worst setup, ``func`` SS
     - +19.6 ps (``scan_out[13]``)
     - +17.9 ps (``scan_out[31]``)
   * - worst setup between registers, ``func`` SS
     - +68.6 ps
     - +99.0 ps
   * - worst hold, both modes
     - +0.9 ps (shift SS)
     - +7.2 ps (FF, a scan hop into the synthesizer)
   * - power in the workload
     - 107.2 mW
     - 110.9 mW
   * - cell area
     - 11,670.4 µm²
     - 12,965.8 µm²
   * - static drop, VDD and VSS
     - 2.06%
     - 2.08% and 1.95%
   * - coverage, lines and branches
     - 100% and 99.6%
     - 100% and 99.6%
   * - mutants, all and control
     - 27 of 30, 18 of 20
     - 27 of 30, 17 of 20
   * - frozen ports, pins, pin order, outline
     - (ECO: all six kept)
     - 0 changes each

``make release`` (``signoff run --release``) then gave SIGNOFF PASS with 30
checks, its ``record`` comparing the 18 rows, in 26 minutes.

The project's own scripts
=========================

``make own`` ran after the judge (41 minutes). Each failing twin failed as
it must, and these passed: the four-state check, the lane pointer check,
scan shift through all 32 chains (12,559 flops, chains of 137 to 468, every
``scan_out`` as predicted), the Gray buses (worst spread 86.6 ps and delay
154.8 ps at SS), release latency (11 cycles in all 710 releases, RTL and
routed netlist), the hold-fix count (5,038: 4,711 at the tree step, 266 at
global route, 61 at the ports) and the power breakdown (hold-fix cells
0.57 mW of 110.9). Two reports fail, each on one target::

  clock_func_slow.rpt: FAIL: core_clk insertion 361.7 ps over 350 ps
  utilization.rpt:     FAIL: starting utilization 58.20% is not 53% within 0.5

.. list-table::
   :header-rows: 1

   * - clock report, SS
     - releases 1.0 and 1.1 (r11)
     - release 1.3 (r18)
   * - ``core_clk`` latest, mean
     - 342.0 ps, 318.8 ps
     - 361.7 ps, 335.9 ps
   * - ``core_clk`` skew, SRAM pins included
     - 46.2 ps
     - 69.7 ps
   * - ``scan_clk`` skew over all trees
     - 65.0 ps
     - 69.7 ps
   * - lane trees, latest
     - 160 to 170 ps
     - 145.2 to 165.2 ps

The trunk splits the core sinks into four columns of equal count. The
estimator's 4,348 flops pack the two west columns into the north-west, while
the two east ones span the corrector, accumulator and synthesizer, and the
tree builder's east taps came about 50 ps after the west ones (371 to 374 ps
against 323 ps by the flow's estimate). The balance hook delays the west
taps to meet them, so every register comes about 30 ps later than it would
with the east taps as early as the west. A split of the columns by spread
rather than count was tried once on r18's placement, up to the tree
builder's result, with a copy of the trunk script outside the tree: four
columns of equal width held 2,578, 2,820, 2,988 and 1,143 sinks, and the tap
means came to 318, 318, 370 and 344 ps. The third column (x 135 to 203 µm)
stays about 50 ps late whichever way the sinks are split, so the cause lies
in the tree under that tap, which has not been found. Both misses stand open
in ``tb/pending``.

Not run: a second build for the figures' spread, and the Liberty
comparison with release 1.1's views, which are not built on this machine.
