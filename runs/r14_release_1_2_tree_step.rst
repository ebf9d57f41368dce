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
     - as r11, SRAMs ahead of the mean, lane data hold in shift excepted in the flow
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
   * - v1_2d
     - as v1_2a, no exception, lane trees 35 ps ahead in shift, lane SRAMs fed from the root
     - 2,525
     - 8.26
     - 103.72
     - 11,189.3

v1_2d's settings are those of commit 4613c99, whose full build is run r15.
Its hold count is too low: v1_2d started from v1_2a's placement, whose
written constraints (``3_place.sdc``) still held the withdrawn lane data
exception, and the tree step removes only the exceptions from clocks and
reset pins before it reads the constraints again. r15, built from a clean
checkout, repaired the lane data pins and added 3,563 cells where v1_2d
added 2,459.

Findings
========

The SRAM lead took the cells of the SRAM inputs down by more than half in
v1_2a (``register to logic`` 1,973 to 1,008 and ``logic to SRAM input`` 779
to 636, against r12's database). The core tree's SRAMs reached their 40 ps,
but the lane trees' SRAM clock pins came only about 24 ps ahead: a lane tree
is one or two buffers deep, and the balance step took its feeds only from
buffer outputs. In v1_2d it may feed them from the tree's root, the clock
mux; they then came 58 ps ahead, and the two classes fell to 506 and 129.
The extra load on the mux made each lane tree about 15 ps later at SS by the
estimate (mean 172 ps, latest 185 ps, against the 200 ps limit).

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
data pins are held. The early sign-off of
commit 4613c99's constraints on v1_2a's placement then passed
(``constrained`` 19 of 19, ``exceptions`` 3 of 3, 15 exceptions as in
release 1.1).

Two other means of area and power were measured and left out.
``repair_timing -recover_power 100`` on r11's global route database resized
2,086 cells in 842 s and took 7 um2 (0.0%) off the area. Synthesis with the
flow's other ABC script (``ABC_AREA=1``, variant v1_2c) gave 14,971 um2
against 14,738 um2 with the released script, so it maps for delay too.
Timing-driven global placement keeps the buffers that its first repair
inserts at 64% overflow (1,620 in 327 nets, +2.2% of area). With
``GPL_KEEP_OVERFLOW=0`` (variant v1_2e) it kept none, and the repair after
placement then found 1,046 slew misses and inserted 4,142 buffers in 855
nets, so that setting was dropped at placement.

The scan hops kept 1,262 to 1,267 cells in every variant. They follow the chain order,
which neither change touched.
