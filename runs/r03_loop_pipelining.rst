=============================================
r03: placement after pipelining the loop units
=============================================

r01 and r02 failed only inside the pilot estimator and the sideband
accumulator, so both were restructured before this run. The CORDIC is folded
into seven stages that each vector passes twice and keeps y as sign and
magnitude, so no adder has a steered inversion in front of it. The estimator
takes phases p and 8-p as a pair and keeps its window sum in carry-save form,
and the phase-to-time scale is a three-cycle shift-add. The accumulator has a
stage of its own for the loop shift and a two-cycle saturating add, with
copies of its high-fan-out registers. Carry chains are kept to about 16 bits.
The accumulator and synthesizer stay bit-exact against the reference model,
and the estimator's measured error stays within 2%. All twelve bench runs pass.

.. list-table::
   :header-rows: 1

   * - figure
     - r02
     - r03
   * - cells after synthesis
     - 80,466
     - 76,036
   * - cell area after synthesis, with macros
     - 15,341 um2
     - 14,716 um2
   * - placed standard cells (taps and end caps aside)
     - 77,804
     - 72,764
   * - die
     - 281.77 x 115.29 um
     - 275.67 x 112.86 um
   * - starting utilization
     - 52.9%
     - 53.0%
   * - SLVT share of cells
     - 6.2%
     - 8.5%
   * - WNS / TNS, func, SS, placed
     - -60.3 / -557 ps
     - -24.2 / -127 ps
   * - WNS, shift
     - 0
     - 0

Every path that still fails ends at a ``scan_out`` port, from the last flop
of a core chain:

.. code-block:: text

   -24.2 u_pilot_estimator.partial_sum[20] -> scan_out[17]
   -22.1 u_pilot_estimator.factor[2] -> scan_out[14]
   -15.0 u_pilot_estimator.u_cordic.stage[1][78] -> scan_out[11]

The func budget gives these paths 170 ps after the 0.8 ns output delay. The
chain ends are chosen by location and lie up to half the core's height from
the north edge, and their output buffers are not yet sized. This is left to
the repair after the clock tree, where the scan outputs get buffers near the
pins. No register-to-register path fails.

``make check-floorplan`` (258 passed, 0 failed), ``make check-flow`` (func and
shift) and early sign-off passed. Not run: clock tree, routing and sign-off
timing with extracted parasitics.
