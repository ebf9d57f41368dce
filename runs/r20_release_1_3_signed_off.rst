=================================================
r20: release 1.3 signed off, north pin order kept
=================================================

r20 is run r19's layout with the north edge's pin plan scaled to the core's
width: ``make layout RELEASE_VARIANT=v1_3b`` of commit dbfe867 (r19's flow
and ``flow/scripts/pins.tcl`` changed), with r18's synthesis results copied
into the variant's folder as for r19, and ``make start``; then ``make judge
RELEASE_VARIANT=v1_3b JUDGE_RECORD=--record``, ``make release
RELEASE_VARIANT=v1_3b`` and ``make handoff HANDOFF_VARIANT=v1_3b``. Its
``scc`` rows in ``runs/signoff.csv`` replace r19's.

The pin plan
============

r19 failed sign-off's ``frozen`` check on the north edge's pin order: the
plan spreads the chain scan pins over the core's width and sets the
AXI4-Lite and control pins at fixed distances from the centre, so on the
wider core 22 pins changed places in the order. The plan now multiplies
every fixed distance by the ratio of the core's width to 271.35 µm (the core
of releases 1.0 to 1.2), so that each wished place is the same affine map
of its place there and the sorted order cannot change; on the old core the
ratio is 1 and the plan is release 1.0's. A scratch script outside the tree
compared both edges' orders in r20's floorplan database with release 1.0's
(``make start``) and found no change before placement ran.

Flow figures
============

.. list-table::
   :header-rows: 1

   * - stage
     - r19
     - r20
   * - tree step, core tree after balancing (flow's estimate, SS)
     - 303.9 / 351.6 / 375.5 ps
     - 305.4 / 353.1 / 380.1 ps
   * - tree step, hold buffers and port delay cells
     - 4,648 and 62
     - 4,636 and 68
   * - global route
     - no overflow; -7.9 ps at ``scan_out[30]``
     - no overflow; -20.5 ps at ``scan_out[28]`` (the flow holds
       ``scan_out`` 25 ps tighter than sign-off)
   * - detailed route
     - 60 min, 0 violations
     - 61 min, 0 violations
   * - final cells, cell area
     - 89,541, 12,930 µm²
     - 89,684, 12,940 µm²

Sign-off
========

``make judge`` gave SIGNOFF PASS for ``scc`` in ``func`` and ``shift`` at
SS, TT and FF: 29 checks passed, ``frozen`` with 0 changes of ports and of
pin order. ``make release`` gave SIGNOFF PASS with 30 checks, its
``record`` comparing the 18 rows, in about 26 minutes.

.. list-table::
   :header-rows: 1

   * - figure
     - r18 (old outline)
     - r20
   * - worst setup, ``func`` SS
     - +17.9 ps (``scan_out[31]``)
     - +25.0 ps (``scan_out[28]``)
   * - worst setup between registers, ``func`` SS
     - +99.0 ps
     - +129.5 ps
   * - worst hold, both modes
     - +7.2 ps (FF)
     - +5.8 ps (FF, a scan hop from a lane reader into the estimator)
   * - power in the workload
     - 110.9 mW
     - 110.7 mW
   * - cell area
     - 12,965.8 µm²
     - 12,939.5 µm²
   * - static drop
     - 2.08%
     - 2.04%
   * - coverage, mutants
     - 100% and 99.6%; 27 of 30, 17 of 20
     - the same

The project's own scripts
=========================

``make own`` ran after the sign-off, and every script passed while each
failing twin failed as it must: the four-state check, the lane pointer
check, scan shift through all 32 chains (12,559 flops, chains of 137 to
466), the Gray buses, release latency (11 cycles in all 710 releases, RTL
and routed netlist), the utilization report (52.82% at the floorplan, SLVT
9.50% of 89,684 cells), the hold-fix count (4,982: 4,636 at the tree step,
278 at global route, 68 at the ports) and the power breakdown (hold-fix
cells 0.57 mW of 110.7).

.. list-table::
   :header-rows: 1

   * - clock report, SS
     - r18
     - r20
   * - ``core_clk`` latest, mean
     - 361.7 ps, 335.9 ps
     - 328.4 ps, 307.3 ps
   * - ``core_clk`` skew, SRAM pins included
     - 69.7 ps
     - 66.5 ps (38.4 over the registers alone)
   * - ``scan_clk`` skew over all trees
     - 69.7 ps
     - 67.6 ps
   * - lane trees, latest
     - 145.2 to 165.2 ps
     - 143.7 to 155.1 ps
   * - ``cfg_clk`` mean less ``core_clk`` mean
     - -0.5 ps
     - +1.0 ps (-0.2 at FF)
   * - Gray buses, worst spread and delay
     - 86.6 and 154.8 ps
     - 105.3 and 174.4 ps

The hand-off views were written from r20's database and sign-off
parasitics, and ``make handoff-check`` and its failing twins passed. They
leave at least 15.5 ps of the ``core_clk`` output budgets at SS
(``scan_out[28]``).

Not run: a second build for the figures' spread, and ``make
handoff-compare``, since no earlier release's views share the outline.
