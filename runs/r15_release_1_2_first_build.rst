===============================================================
r15: release 1.2's first build, ``make signoff`` from a clean clone
===============================================================

r15 is ``make signoff V1_2_RECORD=--record`` in a clean clone of commit
4613c99 at 8 threads, with ``build/`` empty and the home folder empty: release
1.2's flow to GDS (variant ``v1_2``) beside release 1.0's floorplan (variant
``base``, the frozen footprint), then the judge and the project's own
scripts. It took 8,703 s (2 h 25 min) and ended with exit code 2: the judge
failed as below, and three of the clock reports failed. CI at the same commit
passed in a clean clone in 901 s.

Flow times
==========

.. list-table::
   :header-rows: 1

   * - step
     - time
   * - synthesis
     - 3 min 43 s
   * - floorplan, macros, taps, grid
     - 1 min 33 s
   * - placement
     - 6 min 5 s
   * - clock tree (tree, balance, repair)
     - 17 min 2 s
   * - global route and repair
     - 9 min 8 s
   * - detailed route
     - 56 min 19 s
   * - fill, final report, GDS
     - 4 min 8 s

Sign-off
========

The judge gave SIGNOFF FAIL: 27 checks passed and ``goals`` failed on three
of its eight items::

  fail power_mw: 103.98 (at most 101.8)
  fail cell_area_um2: 11357 (at most 11087)
  fail hold_slack_ns: 0.004053 (at least 0.006)

Its rows were written to the clone's ``runs/signoff.csv`` and are not kept:
the release's rows come from the build that the README names. Setup came to
+23.3 ps (``func`` SS), the router left no violation, drop was 2.05%, and
the ``frozen`` check kept release 1.1's ports, pins, pin order and outline.

The hold miss is in ``shift`` at FF, from ``u_aligner.release_cycle[21]`` to
``u_registers.s_axi_rdata[21]``: a core to cfg_clk path, which the flow had
repaired with 5 ps more margin only between the functional clocks. Scan hops
came to +6.1 ps at FF (seven of them under 8 ps), and the SRAM inputs to
+14.2 ps or more, with their 10 ps of extra margin.

The project's own scripts
=========================

Scan shift (32 chains), the four-state check and its failing twin, the Gray
reports (worst spread 99.3 ps, delay 166.4 ps at SS), release latency (11
cycles in 700 releases) and utilization (53.20% at the floorplan, SLVT 8.47%
of 79,441 cells) passed. The clock report failed twice:

.. list-table::
   :header-rows: 1

   * - figure
     - r12 (release 1.1)
     - r15
     - limit
   * - core_clk latest insertion, SS
     - 342.0 ps
     - 351.2 ps
     - 350 ps
   * - scan_clk skew over all trees, SS
     - 65.0 ps
     - 122.3 ps
     - 80 ps
   * - core_clk skew, SS (registers only)
     - 46.2 ps
     - 61.0 ps (47.4)
     - 80 ps
   * - lane trees' skew with their SRAMs, SS
     - 15 to 22 ps
     - 55 to 61 ps
     - 80 ps

Hold-fix cells came to 4,051 (3,563 at the tree step, 66 at the ports, 422
at global route), against 6,502 in r12: 1,426 on scan hops, 1,206 from the
lane data pins (the lane trees' shift lead left each pin about 20 ps short of
the flow's margin), 669 register to logic, 133 logic to register data, 129
logic to SRAM input, 126 at the ``scan_in`` gates, 39 at the resets and 323
others. Each breakdown report's twin failed as it must.

The BUFx4 leaves made the core tree later and wider, and in shift each lane
SRAM sat its own lead and its tree's shift lead, about 90 ps, ahead of the
core tree's mean. Run r16 takes these apart.

Before and after
================

.. list-table::
   :header-rows: 1

   * - figure
     - r12
     - r15
     - goal
   * - power in the workload
     - 107.24 mW
     - 103.98 mW (clock network 8.13, registers 17.59, combinational 18.60)
     - at most 101.8
   * - cell area
     - 11,670.4 um2
     - 11,357.0 um2
     - at most 11,087
   * - placed cells
     - 82,268
     - 79,441
     -
   * - worst hold
     - +0.9 ps
     - +4.1 ps
     - at least 6 ps
   * - worst setup (between registers)
     - +19.6 ps (+68.6)
     - +23.3 ps (+49.4, core reset synchronizer to a clock gate's enable)
     - at least 15 ps
