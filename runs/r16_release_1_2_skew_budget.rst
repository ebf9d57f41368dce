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

Build and sign-off of v1_2h
===========================

v1_2h went on from its tree step to GDS (global route added 475 hold cells,
detailed route 59 min 37 s, no violation left) and was judged with
``signoff run signoff/scc_v1_2.toml -D variant=v1_2h -D start=r11``:
SIGNOFF FAIL, 28 checks passed, ``goals`` failed on power (105.08 mW), cell
area (11,489 um2) and hold (+3.9 ps, shift FF, ``u_aligner.release_cycle[23]``
to ``u_registers.s_axi_rdata[23]``), and ``record`` failed because no
``scc_v1_2`` rows are committed. Scan hops came to +5.6 ps at FF in func.
The judge ran beside a detailed route of the next variant, which the kernel
then stopped for want of memory (signal 9 after 13 minutes), so that route
was started again alone.

The project's own scripts on v1_2h (``make own-v1_2 V1_2_VARIANT=v1_2h
V1_2_SIGNOFF=build/signoff/v1_2h V1_2_PHYSICAL=build/physical-v1_2h``):

.. list-table::
   :header-rows: 1

   * - figure
     - r12 (release 1.1)
     - r15
     - v1_2h
     - limit
   * - core_clk latest insertion, SS
     - 342.0 ps
     - 351.2 ps
     - 350.4 ps (fails)
     - 350 ps
   * - core_clk skew, SS (registers only)
     - 46.2 ps
     - 61.0 ps (47.4)
     - 55.5 ps (34.5)
     - 80 ps
   * - scan_clk skew over all trees, SS / FF
     - 65.0 / 37.5 ps
     - 122.3 / 86.9 ps
     - 58.6 / 55.1 ps
     - 80 ps
   * - lane trees' skew with their SRAMs, SS
     - 15 to 22 ps
     - 55 to 61 ps
     - 25 to 38 ps
     - 80 ps
   * - cfg_clk mean less core_clk mean, SS
     - 14.8 ps
     - 2.5 ps
     - -5.4 ps
     - 30 ps
   * - Gray bus worst spread and delay, SS
     - 98.7 and 160.9 ps
     - 99.3 and 166.4 ps
     - 97.4 and 161.6 ps
     - 250 and 1,000 ps
   * - starting utilization, SLVT share
     - 53.13%, 7.74%
     - 53.20%, 8.47%
     - 53.20%, 8.38%
     - 53% within 0.5, 32%
   * - release latency
     - 11 cycles
     - 11 cycles
     - 11 cycles
     - 12 cycles

Scan shift through all 32 chains, the four-state check, the breakdown
reports and every failing twin passed as they must. Hold-fix cells came to
5,433: 1,468 on scan hops, 1,313 from the lane data pins, 1,087 register to
logic, 566 logic to SRAM input, 541 logic to register data, 130 at the
``scan_in`` gates, 44 at the resets and 284 others. The clock network took
9.07 mW, the hold cells 0.64 mW and the repair buffers 2.70 mW. The core tree without dummy loads is tighter over
its registers than release 1.1's (34.5 against 46.2 ps) but 14 ps later on
its mean: each SRAM buffer's input wire loads the trunk net that feeds it,
and the 15 ps leaf window delays the early leaves. Its latest register came
0.4 ps over the limit.

What the next build needs
=========================

Commit c25199b adds 5 ps of hold margin on every cfg_clk register in both
modes and raises the flow's margin to 11 ps, for the two hold misses; its
build (variant v1_2i, from r15's placement) has 5,507 hold cells by global
route; its detailed route was still running when this record was written,
and it has not been judged. The core insertion needs the SRAM buffers placed at their feed
rather than at the SRAM, so that the long wire hangs on the buffer's output.
Power and area stay short of their goals in every variant: the share that
layout moves (clock network, hold cells, repair buffers) is about 15 mW of
107 mW, and the variants here recovered 2 to 3 mW of it.
