==========================================================
r14: release 1.2's fixes judged at the clock tree step
==========================================================

r14 is a set of runs of release 1.2's flow (``release_1_2/config.mk``) that
stop after the clock tree step, to judge r13's plan on hold cells, estimated
power and cell area before anything is routed. Each starts from one
placement of release 1.1's sources (variant ``v1_2a``, synthesized from
``build/v1_2``, which gave the same netlist as release 1.1's own synthesis
but for source paths). Power is ``scripts/power_estimate.tcl`` on the tree
step's database, with r12's workload activity annotated by pin name and the
configuration's SRAM figures added; on r11's own tree step database it gave
107.23 mW against sign-off's 107.24 mW for the routed release 1.1.

Runs
====

.. list-table::
   :header-rows: 1

   * - variant
     - tree and balance
     - hold cells after the tree step
     - clock network (mW)
     - estimated power (mW)
     - cell area (um2)
   * - r11 (release 1.0 and 1.1)
     - BUFx8 leaves, dummy loads, SRAMs at the tree's mean
     - 6,111
     - 11.23
     - 107.23
     - 11,583.6
   * - v1_2b
     - as r11, SRAMs ahead of the mean, lane data hold in shift excepted
     - 3,164
     - 11.25
     - 106.83
     - 11,390.3
   * - v1_2a
     - as v1_2b, with BUFx4 leaves and no dummy loads
     - 3,586
     - 8.25
     - 103.86
     - 11,268.1

Findings
========

The SRAM lead took the SRAM inputs' share from about 2,700 cells to about
1,100 in v1_2a. The core tree's SRAMs reached their 40 ps, but the lane
trees' SRAM clock pins came only about 24 ps ahead: a lane tree is one or
two buffers deep, and the balance step took its feeds only from buffer
outputs. It now may feed them from the tree's root, the clock mux.

BUFx4 leaves and no dummy loads cut the clock network's power by 2.98 mW
(27%) and its area by 153 um2, but the tree builder made smaller clusters
for BUFx4 (1,323 core leaves against 930), the core tree's spread grew, and
hold took 422 cells more than with the stock tree. The core tree's latest
arrival at SS by the flow's estimate was 391.7 ps (r11: 385.4 ps, which
extraction put at 342.0 ps against the 350 ps limit).

The exception that cut the lane data pins' hold in shift, with its
structural proof, took those 1,441 cells away in the flow. Sign-off's early
run on v1_2a's placement then failed ``constrained``::

  fail port_hold: 536 ports are timed against a clock for setup, with hold
  cut (give an asynchronous one a set_max_delay): rx_data_0[0], ...

A clocked port keeps its hold check, so the exception was withdrawn, with
its proof script. The lane trees are now aimed 35 ps earlier in shift
instead (``::scc_scan_lane_lead``): r12's extraction put them 3 to 27 ps
after the mean arrival over all registers at SS, against which the lane
data pins are held.

``repair_timing -recover_power 100`` on r11's global route database resized
2,086 cells in 842 s and took 7 um2 (0.0%) off the area, so power recovery
is left out of the flow.

The scan hops kept 1,262 cells in both trees. They follow the chain order,
which neither change touched.
