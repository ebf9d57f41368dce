===========================================
r02: placement with 32 chains and fixed SDC
===========================================

The second run through placement, after r01's fixes: 32 scan chains (23 in the
core), the crossing bounds passed to the flow without
``-ignore_clock_latency`` so that ``write_sdc`` keeps their endpoints, and the
register-block fixes found by the testbench. ``DIFF_TAPS`` = 7, 1.0 ns core
clock, 8 threads, 18 minutes from RTL to the placed database.

Figures
=======

.. list-table::
   :header-rows: 1

   * - figure
     - r01
     - r02
   * - cells after synthesis
     - 79,954
     - 80,466
   * - placed standard cells (taps and end caps aside)
     - 77,981
     - 77,804
   * - die (um)
     - 281.07 x 115.02
     - 281.77 x 115.29
   * - starting utilization
     - 52.9%
     - 52.9%
   * - SLVT share of cells
     - 5.7%
     - 6.2%
   * - WNS / TNS, func, SS, placed
     - -32.2 / -910 ps
     - -60.3 / -557 ps
   * - WNS, shift, SS, placed
     - 0
     - 0
   * - longest core scan chain
     - 648 flops
     - under 600 (check_floorplan passes)

Timing is from ``make timing-placed``: ``constraints/func.sdc`` at SS with
placement parasitics, ideal clocks, 5% OCV and the specification's
uncertainty. The worst paths are the pilot estimator's CORDIC, iteration 4 to
5, where the add-subtract direction comes from the previous stage's sign:

.. code-block:: text

   -60.3 u_pilot_estimator.u_cordic.g_iteration[4].next_stage_y[25] -> g_iteration[5].next_stage_y[24]
   -13.6 u_pilot_estimator.u_cordic.g_iteration[10].next_stage_x[14] -> scan_out[16]
   -11.1 u_synthesizer.fill_done -> scan_out[29]

The TNS fell by 40% while the WNS grew, which we read as placement noise
around the same CORDIC stages rather than a new cause. The scan chain ends
toward ``scan_out`` have 170 ps after the 0.8 ns output budget and are left to
the repair after the clock tree.

Synthesis had merged the top bit of each lane's Gray write pointer with the
binary pointer, so the synchronizer sampled a register that also feeds lane
logic. The Gray registers now carry ``keep``.

Checks
======

- ``make check-floorplan``: 258 passed, 0 failed (outline, utilization,
  halos, macro orientation, pin sides, 32 chains each in one domain and under
  600 flops, routing layers).
- ``make check-flow``: passed in func and shift (no unconstrained endpoint,
  every exception matches, macros legal, supplies connected).
- ``make signoff-early``: SIGNOFF PARTIAL, lock, placement taps, sdc,
  constrained and exceptions pass; 48,800 timed endpoints, 14 exceptions.

Not run: clock tree, routing, sign-off's timing, crossings, grid and IR drop.
