===========================================
r04: first clock trees and a failed routing
===========================================

This run took the r03 placement through the new clock tree hooks and global
routing, and stopped in detailed routing. Its flow variant was ``v2``, with
the same placement as ``base``.

Constraints through the flow
============================

Timing after the first tree showed -920 ps on the lane input registers and
9,312 hold misses. The cause was the flow's own copy of the SDC. ORFS passes
constraints from stage to stage through ``write_sdc``, and the floorplan step
swaps every flop for its scan twin. The swap gives the flops new pins, so each
synchronizer exception lost its ``-to`` list and was written as, for example,
``set_max_delay -from [get_clocks rx_clk_0] 1000`` and ``set_false_path -hold
-from [get_clocks core_clk]``. Placement of r01 to r03 was therefore timed
with a 1 ns bound on every lane path and without hold checks from
``core_clk``. The r03 figures themselves came from ``constraints/func.sdc``
read afresh and are not affected.

The flow's copy now names the synchronizer cells, which survive a master
swap, and the clock tree hook drops every exception that came through
``write_sdc`` before it reads the SDC again. Under ``scan_clk`` the functional
paths into the synchronizers join trees of different latency, so the flow's
copy also drops hold on those. Shift uses only SI, where the D checks are off.

With scan_clk propagated and a hold margin of 20 ps, repair still inserted
13,787 hold buffers, mostly on scan hops and SRAM data pins. A margin of 5 ps
took that to 3,304.

Clock trees
===========

``core_clk`` has a trunk of three buffers (centre and two branches) and four
taps, each with a quarter of the sinks, split west to east. The tree builder
grows a tree under each tap and under each clock gate. SRAM clock pins are
taken off before the builder and each gets a buffer of its own, fed from the
net of its tree whose driver leads the mean by about a buffer. Gates more
than 15 ps late move up their tree, and ``cfg_clk`` gets seven buffers at its
root to match the core mean.

Figures from ``scripts/clock_report.tcl`` on ``v2/4_1_cts.odb``, SS,
placement parasitics, arrival midway between early and late (ps):

.. list-table::
   :header-rows: 1

   * - clock
     - mean
     - max
     - skew
     - skew, registers only
   * - core_clk
     - 330.5
     - 372.9
     - 70.6
     - 57.9
   * - cfg_clk
     - 346.1
     - 352.9
     - 13.1
     - 13.1
   * - rx_clk_0 to 7
     - 150 to 159
     - 170 to 183
     - 20 to 33
     - 10 to 20

The first tree, with the taps at equal widths and the SRAMs on the nearest
leaf, had 412.7 ps of insertion and 132.8 ps of skew, set by the two
waveform banks 77 and 93 ps after the mean. The SRAM pins of ``v2`` were
still 11 to 42 ps late, so the buffer allowance went from 30 to 60 ps for
r05.

Routing
=======

The trunk's non-default rule was first written with ``-width 2``, which is
2 um, and global routing stopped with GRT-0228. ``*2`` gives twice the
layer's width. Global routing then had no overflow (M2 34%, M3 27%, M4 14%
of capacity) and 488,914 um of wire. Setup at global route failed only on
``scan_out`` ports (-37 ps, 12 endpoints), and hold was -15 ps on scan hops.

Detailed routing stopped after 7 minutes with DRT-0255 on nets in the
channel between the waveform banks (x 255 to 259 um, y 72 to 108 um). The
eastern bank's 270 pins all face that 6.5 um channel. r05 widens it to
21.6 um.

The ``scan_out`` misses came from chain-end flops whose output also feeds
logic, with the port on the same net (270 ps slew). From r05 each scan output
gets a buffer beside its pin when the chains are stitched.
