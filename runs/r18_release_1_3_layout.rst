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

``make release`` (``signoff run --release``) then gave @RELEASE@.

The project's own scripts
=========================

@OWN@

Not run: a second build for the figures' spread, and the Liberty
comparison with release 1.1's views, which are not built on this machine.
