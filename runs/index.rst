====
Runs
====

One row for each run of the flow. ``runs/signoff.csv`` holds the main figures of the
latest full sign-off run of each configuration, written by ``signoff run --record``:
rows ``scc`` for release 1.3 (r20, release 1.0's r11 until commit 536bfdc)
and ``scc_v1_1`` for release 1.1 (r12). Sign-off's
``record`` check compares later runs with them. Figures are at SS with 5% OCV; a dash means
the run did not reach the stage that gives the figure.

.. list-table::
   :header-rows: 1

   * - run
     - stage reached
     - WNS (ps)
     - TNS (ps)
     - hold (ps)
     - overflow
     - DRC
     - cell area (um2)
     - record
   * - r01
     - placement
     - -32.2
     - -910
     - -9.6 (ideal clocks)
     - -
     - -
     - 15,263 (synthesis, with macros)
     - ``r01_first_placement.rst``
   * - r02
     - placement
     - -60.3
     - -557
     - -10.9 (ideal clocks)
     - -
     - -
     - 15,341 (synthesis, with macros)
     - ``r02_placement_32_chains.rst``
   * - r03
     - placement
     - -24.2
     - -127
     - -8.9 (ideal clocks)
     - -
     - -
     - 14,716 (synthesis, with macros)
     - ``r03_loop_pipelining.rst``
   * - r04
     - global route (detailed route stopped)
     - -37 (global route, scan_out only)
     - -
     - -15 (global route)
     - 0
     - stopped, DRT-0255
     - 15,900 (after the tree, with macros)
     - ``r04_first_clock_tree.rst``
   * - r05
     - GDS, full sign-off
     - +4.5
     - 0
     - -21.2 (func FF), -153 (shift SS)
     - 0
     - 2 (M5.W.3)
     - 11,295 (cells) + 4,682 (macros)
     - ``r05_first_signoff.rst``
   * - r06
     - GDS, full sign-off
     - +4.2
     - 0
     - -24.3 (func FF), -96.3 (shift SS)
     - 0
     - 0
     - 11,298 (cells) + 4,682 (macros)
     - ``r06_second_signoff.rst``
   * - r07
     - global route (detailed route killed, out of memory)
     - -22.1 (global route estimate)
     - -
     - -22.5 (func FF, global route estimate)
     - 0
     - -
     - -
     - ``r07_clock_balance.rst``
   * - r08
     - GDS, full sign-off
     - +4.9
     - 0
     - -2.4 (func FF), -72.1 (shift SS)
     - 0
     - 0
     - 11,486 (cells) + 4,682 (macros)
     - ``r08_scan_in_gates.rst``
   * - r09
     - GDS, full sign-off (OPEN); ECO route started
     - +0.5
     - 0
     - -1.5 (func FF and shift FF)
     - 0
     - 0
     - 11,504 (cells) + 4,682 (macros)
     - ``r09_calibrated_balance.rst``
   * - r09_eco
     - ECO on r09, sign-off read to its timing checks
     - -27.3 (``scan_out[31]``)
     - -27
     - 0 (143 nets without parasitics)
     - -
     - 0 router violations, 143 open nets
     - -
     - ``r09_calibrated_balance.rst``
   * - r10
     - GDS (judged after its ECO)
     - +1.2 (ECO session's extraction)
     - 0
     - -3.7 (shift FF, ECO session's extraction)
     - 0
     - 0
     - -
     - ``r10_eco_full_route.rst``
   * - r10_eco
     - ECO with a full route, full sign-off (FAIL)
     - -2.0 (``scan_out[12]``)
     - -2
     - +2.2 (func FF and shift FF)
     - 0
     - 0
     - 11,670 (cells) + 4,682 (macros)
     - ``r10_eco_full_route.rst``
   * - r11
     - GDS (judged after its ECO)
     - +24.9 (ECO session's extraction)
     - 0
     - -4.4 (shift FF, ECO session's extraction)
     - 0
     - 0
     - -
     - ``r11_signoff_pass.rst``
   * - r11_eco
     - ECO with a full route, full sign-off (PASS)
     - +19.6 (``scan_out[13]``)
     - 0
     - +0.9 (shift SS), +1.8 (FF)
     - 0
     - 0
     - 11,670 (cells) + 4,682 (macros)
     - ``r11_signoff_pass.rst``
   * - r12
     - release 1.1 ECO on ``r11_eco`` (``r11_eco_v1_1``), full sign-off and release run (PASS)
     - +19.6 (``scan_out[13]``)
     - 0
     - +0.9 (shift SS), +1.8 (FF)
     - 0
     - 0
     - 11,670 (cells) + 4,682 (macros)
     - ``r12_release_1_1_eco.rst``
   * - r13
     - analysis of r12's database and r11's tree step, no build
     - -
     - -
     - -
     - -
     - -
     - 11,670 (r12's cells)
     - ``r13_release_1_1_breakdown.rst``
   * - r14
     - release 1.2 flow to the tree step (v1_2a to v1_2e)
     - -
     - -
     - -
     - -
     - -
     - 11,189 to 11,390 (after the tree)
     - ``r14_release_1_2_tree_step.rst``
   * - r15
     - release 1.2 ``make signoff`` from a clean clone of 4613c99, full sign-off (FAIL: goals)
     - +23.3 (``func`` SS)
     - 0
     - +4.1 (shift FF)
     - 0
     - 0
     - 11,357 (cells) + 4,682 (macros)
     - ``r15_release_1_2_first_build.rst``
   * - r16
     - release 1.2 tree variants v1_2f to v1_2h from r15's placement, v1_2h to GDS, full sign-off (FAIL: goals, record)
     - +26.8 (``scan_out[14]``)
     - 0
     - +3.9 (shift FF)
     - 0
     - 0
     - 11,489 (cells) + 4,682 (macros)
     - ``r16_release_1_2_skew_budget.rst``
   * - r17
     - release 1.3's repairs: the bench of release 1.3 on release 1.1's RTL and on the mended RTL, no build
     - -
     - -
     - -
     - -
     - -
     - -
     - ``r17_release_1_3_repairs.rst``
   * - r18
     - release 1.3 ``make layout`` of commit 608449a, full sign-off (PASS)
     - +17.9 (``scan_out[31]``)
     - 0
     - +7.2 (FF)
     - 0
     - 0
     - 12,966 (cells) + 4,682 (macros)
     - ``r18_release_1_3_layout.rst``
   * - r19
     - release 1.3 on its new outline, ``make layout`` of commit 8d0f0db,
       full sign-off (FAIL: ``frozen`` pin order)
     - +29.6 (``scan_out[13]``)
     - 0
     - +3.1 (FF)
     - 0
     - 0
     - 12,930 (cells) + 4,682 (macros)
     - ``r19_release_1_3_outline_tree.rst``
   * - r20
     - release 1.3, r19 with the north pin order kept, ``make layout`` of
       commit dbfe867 (variant ``v1_3b``), full sign-off (PASS) and
       ``--release`` (PASS)
     - +25.0 (``scan_out[28]``)
     - 0
     - +5.8 (FF)
     - 0
     - 0
     - 12,940 (cells) + 4,682 (macros)
     - ``r20_release_1_3_signed_off.rst``
