===========================================================
r07: clock balance and shift budgets in the flow (stopped)
===========================================================

r07 rebuilt the design from synthesis with the outline fixed at the RTL-freeze
figures and a new clock tree stage: trunk taps balanced, SRAM pins measured,
leaves trimmed, ``scan_clk`` balanced over all eleven trees in shift, the
shift port budgets added to the flow's session, delay cells on the port paths
by script, and each core chain's head moved to an early flop and clocked
30 ps early. It reached global route. Its detailed route was killed by the
kernel for lack of memory (27.8 GB peak) while r08's ran beside it, so it has
no sign-off. It decided three things.

The taps did not match
======================

Each tap's tree is built alone. After the tree builder the tap means were
345.6, 350.0, 377.7 and 389.2 ps (slow corner, flow estimate), west to east.
Two trunk buffers on each west tap brought them to 379.7 to 389.2 ps, and the
leaf trim then moved 42 leaves. The core spread in the flow's estimate went
from 310.6 to 408.2 ps (97.6 ps) after the builder to 355.1 to 409.2 ps
(54.1 ps) after balancing.

Shift hold was never repaired
=============================

The flow's repair had seen no shift hold at all. ``write_sdc`` at an earlier
stage had turned the hold exception from ``scan_clk`` to the lane
synchronizers into a blanket one on every path from ``scan_clk``:

.. code-block:: text

   set_false_path -hold\
       -from [get_clocks {scan_clk}]

The balance script drops every exception from ``scan_clk`` before it reads
the SDC again, as it already did for the other clocks. With that and the
shift port budgets in the session, repair after the tree inserted 4,631 hold
buffers (2,360 in r05). ``scripts/hold_buffers.tcl`` counts them by the path
that each chain of buffers sits on:

.. list-table::
   :header-rows: 1

   * - buffers
     - from
     - to
   * - 1,429
     - register
     - logic
   * - 1,240
     - input port
     - logic
   * - 768
     - register
     - scan input (SI)
   * - 715
     - logic
     - SRAM input
   * - 369
     - logic
     - register data (D)
   * - 47
     - ``scan_in`` port
     - scan input (SI)
   * - 34
     - reset port
     - register data (D)
   * - 29
     - other
     -

The input-port class is mostly shift hold on the lane inputs, which now see
lane trees at the core mean in shift. The reset pins reached +15 to +25 ps
of hold in the flow's view.

The scan_in window is closed
============================

At global route (flow estimate, platform wire RC) the paths from ``scan_in``
to the first SI still missed hold at FF with setup at SS just covering it:

.. code-block:: text

   scan_in[9]  -> tree_sum_q[0][42]/SI      setup +17.9 ps (SS)  hold -12.4 ps (FF)
   scan_in[17] -> error_sample[4]/SI        setup +24.6 ps (SS)  hold -22.5 ps (FF)
   scan_in[28] -> u_synthesizer.phase[0]/SI setup  +3.7 ps (SS)  hold  -4.6 ps (FF)

The reference pin's late arrival and the capture flop's early arrival each
carry the 5% derate, with no reconvergence credit for a port, which costs
about 38 ps at SS and 22 ps at FF on a 370 ps tree. A ``BUFx2`` delay cell
took 33 to 45 ps at SS for 13 to 15 ps at FF, so any delay that mends hold
breaks setup. Moving each head to an earlier flop and clocking it 30 ps early
gained nothing, because setup lost what hold gained. The fix was a gate:
scan data now enters each chain through an ``AND2`` opened by ``scan_en``,
so in ``func`` the pins reach no register (r08).

What was not run
================

No detailed route completed, so r07 has no parasitics, no clock report and
no sign-off. The flow's estimates above are not sign-off figures.
