==================================================
r16: release 1.2's clock leads within the skew limit
==================================================

r15's tree step (commit 4613c99) put each lane SRAM 55 ps and each lane tree
35 ps (in shift) ahead by the flow's estimate. Both leads add up in
``scan_clk``'s skew over all trees, which the specification holds to 80 ps
with the SRAM clock pins counted (``scripts/clock_report.tcl``). r16 is a set
of tree step runs from r15's placement (which a clean checkout repeats: the
placement does not read the tree hooks), each judged by the clock report on
its placement estimate, then one of them built to GDS.

The clock report on a placement estimate reads long: on r11's tree step it
gave 97.7 ps of ``scan_clk`` skew over all trees and 67.0 ps of core skew,
where sign-off's extraction of the routed release 1.1 gave 65.0 and 46.2 ps.
The runs are set against r11 on the same estimate.

.. list-table::
   :header-rows: 1

   * - variant
     - leaves
     - leaf window
     - SRAM leads core / lane, lane lead in shift (ps)
     - hold cells after the tree step
     - scan_clk skew, all trees / registers (ps)
     - core skew / latest (ps)
     - estimated power (mW)
   * - r11
     - BUFx8, dummy loads
     - 25
     - 0 / 0, 0
     - 6,111
     - 97.7 / 82.0
     - 67.0 / 413.9
     - 107.23
   * - r15 (v1_2)
     - BUFx4, none
     - 25
     - 40 / 55, 35
     - 3,629
     - 182.7 / 134.5
     - 77.2 / 418.8
     - 103.86 (global route)
   * - v1_2f
     - BUFx4, none
     - 25
     - 40 / 30, 20
     - 5,159
     - 128.4 / 112.4
     - 77.2 / 418.8
     -
   * - v1_2g
     - BUFx4, none
     - 15
     - 40 / 30, 20
     - 5,197
     - 125.7 / 109.7
     - 74.5 / 416.1
     - 104.03
   * - v1_2h
     - BUFx8, none
     - 15
     - 40 / 30, 20
     - 4,958
     - 112.3 / 96.8
     - 67.2 / 411.2
     - 104.85

A first v1_2f with a core SRAM lead of 50 ps made the core tree's latest
register 9 ps later by the flow's own estimate (400.5 against 391.7 ps),
because each SRAM buffer's input wire loads the tree net that feeds it, so
the core lead stays at 40.

r15 misses the skew limit by a wide margin: its lane SRAMs sit about 90 ps
ahead of the core tree's mean in shift. With leads of 30 and 20 the lane
pins and the SRAM write pins need delay cells again, about 1,500 more. The
BUFx4 leaves widened the core tree (59 to 64 ps over its registers against
51 to 55 ps with BUFx8), which both skews and the hold count pay for, so
v1_2h keeps BUFx8 leaves and drops only the dummy loads; that costs about
0.8 mW against BUFx4. v1_2h's core tree is r11's on the estimate, and its
``scan_clk`` skew over all trees is 14.6 ps longer, which r11's ratio puts
near 75 ps at sign-off. It is the variant built to GDS (commit of this record, tree hooks
``release_1_2/clock_trunk.tcl`` and ``clock_balance.tcl``).
