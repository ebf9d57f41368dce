===============================================================
r19: release 1.3 on a 53% outline, with a shorter core_clk tree
===============================================================

r19 is release 1.3's second layout, by release 1.2's flow with a new
outline and changed tree hooks: ``make layout`` and ``make start`` at commit
8d0f0db, variant ``v1_3``, then ``make judge JUDGE_RECORD=--record`` and
``make release``. The sources are run r18's (``rtl/`` and ``design.json``
unchanged), so synthesis was not run again: r18's synthesis results, from
the same inputs, were copied into the variant's folder. It answers r18's two
misses of the requirements' targets: the starting utilization (58.2%
against 53%) and the ``core_clk`` insertion (361.7 ps against 350 ps).

The outline
===========

The die may now be up to 34,400 µm². The core keeps its 5:2 shape with the
long side south and grows to 5,275 sites by 422 rows (284.85 by 113.94 µm,
die 289.17 by 118.26 µm, 34,197 µm²). The floorplan script reports 52.74%
and the utilization report, on the floorplan database, 52.82%; 420 rows
would give 53.3%. The floorplan, macro, pin, region and
grid scripts place everything relative to the core, so the register files
stay in their lane strips (now 17.80 µm wide), the banks at the north-east
corner, and each pin group on its strip or span. The banks' pins need six
rows of step-down to meet the M4 tracks on this core, plus a part of a row
to the highest whole row, so the floorplan check's allowance for the banks'
distance from the north edge is seven rows where it was six.

The core tree
=============

r18's ``core_clk`` tree came 361.7 ps late at SS by the clock report against
350 ps. The tree step's log and a script that traced the latest registers'
clock paths on the balanced databases (the flow's estimate at SS, M7 wire
figures, as the balance hook measures) found four causes, each of which adds
a buffer or a load to part of the tree:

#. The tree builder takes a clock gate on a tap's net for a macro. On r18 it
   split taps 2 and 3 into a tree for the gates (8 and 3 sinks, CTS-0011)
   and one for the registers behind a further buffer, so those taps came
   371 and 374 ps against 323 ps for the west ones, and the tap balance
   delayed the west taps by three trunk buffers to meet them. Columns of
   equal width had left the gates on the third tap, which is why that trial
   left it late.
#. The leaf trim put its delay buffer in front of every load of an early
   net, leaf buffers included, so a net that drove a few registers and four
   leaf buffers delayed four leaves' registers by two buffers: 43 registers
   at 391 ps on r18's placement, in the tap 3 column.
#. A late leaf's driver moved to an earlier net adds its input and wire to
   that net. The trim moved up to seven leaves onto one net, or a leaf onto
   another leaf's net, and those registers came 10 to 40 ps later than
   before the move.
#. An SRAM clock buffer was fed from the tree net whose arrival best met its
   aim, wherever it lay: lane 7's register file from an upper net of tap 3
   over about 90 µm, which slowed that net's whole subtree.

The hooks now hang the eleven gates on a fifth trunk tap of their own,
driven by its trunk buffer without a tree below it, whose registers the tap
balance delays to meet the columns (one trunk buffer); the leaf trim delays
only the registers of a net, only those more than 25 ps early, and moves no
leaf; and an SRAM buffer's feed costs 0.4 ps per µm of distance.

A first trial on r18's placement took the gates off the taps for the tree
builder and put them back on their taps' upper nets after it; their wires
then slowed tap 3's whole tree, whose leaves came at 400 to 404 ps. Each
change below was tried on r19's placement up to the balanced database
(``4_1_cts_balanced.odb``) with a copy of the tree step at four threads
before the run used it:

.. list-table::
   :header-rows: 1

   * - tree step
     - core tree after the builder, min / mean / max (ps)
     - after balancing
   * - r18's hooks, gates on the taps (r18's placement)
     - 313.9 / 350.0 / 387.7
     - 333.9 / 380.0 / 410.0
   * - gates on a fifth tap under a builder tree, trim on registers only
     - 332.1 / 350.8 / 394.6
     - 312.7 / 359.6 / 398.9
   * - as above, at most two leaves moved onto a net in a pass
     - the same
     - 312.7 / 360.0 / 386.7
   * - gates' tap unbuffered
     - 314.5 / 346.1 / 363.6
     - 303.9 / 358.7 / 373.5
   * - as above, early window 25 ps
     - the same
     - 303.9 / 356.1 / 380.5
   * - as above, SRAM feed weight 0.4 ps/µm, two moves per net in all
     - the same
     - 305.3 / 352.9 / 404.7
   * - moves only onto nets without registers
     - the same
     - 303.9 / 355.6 / 402.6
   * - no moves (run r19)
     - the same
     - 303.9 / 351.6 / 375.5

Flow figures
============

.. list-table::
   :header-rows: 1

   * - stage
     - figure
   * - synthesis
     - r18's, 86,238 cells and 12,559 flops
   * - floorplan
     - 52.74% by the floorplan script
   * - tree step
     - core tree 303.9 to 375.5 ps by the flow's estimate at SS after
       balancing; 4,648 hold buffers and 62 port delay
       cells; 15 min 40 s
   * - global route
     - no overflow; 155 more hold buffers; the flow's worst setup -7.9 ps
       at ``scan_out[30]``, whose budget the flow holds 25 ps tighter
   * - detailed route
     - no violation left after 60 min; 404,315 µm of wire
   * - final
     - 89,541 cells, 12,930 µm² of cells

The flow took 1 h 35 min from floorplan to GDS at 8 threads, beside a CI run
and four-thread trials of the tree step.

Sign-off
========

``make judge JUDGE_RECORD=--record`` (24 minutes for the sign-off) gave
SIGNOFF FAIL: 28 checks passed and ``frozen`` failed on ``pin_order``::

  fail pin_order: 22 changes: s_axi_arvalid (was top edge after scan_in[21],
  is top edge after s_axi_arready), ...

The pin plan places the north edge's scan pins by the core's width and its
AXI4-Lite and control pins at fixed distances from the centre, so on the
wider core some scan pins fell between other AXI4-Lite pins than before.
The south edge kept its order. Run r20 builds the same layout with the north
edge's fixed distances scaled by the ratio of the core widths. ``make
release`` was not run on r19.

.. list-table::
   :header-rows: 1

   * - figure
     - r18
     - r19
   * - worst setup, ``func`` SS
     - +17.9 ps (``scan_out[31]``)
     - +29.6 ps (``scan_out[13]``)
   * - worst setup between registers, ``func`` SS
     - +99.0 ps
     - +129.8 ps
   * - worst hold, both modes
     - +7.2 ps (FF)
     - +3.1 ps (FF, a scan hop from the banks' write data into the
       synthesizer)
   * - power in the workload
     - 110.9 mW
     - 110.6 mW
   * - cell area
     - 12,965.8 µm²
     - 12,930.2 µm²
   * - die
     - 275.67 by 112.86 µm
     - 289.17 by 118.26 µm (34,197 µm²)
   * - static drop
     - 2.08%
     - 2.04%
   * - coverage, mutants
     - 100% and 99.6%; 27 of 30, 17 of 20
     - the same

The project's own scripts
=========================

``make own`` ran after the sign-off. Every script passed and each failing
twin failed as it must: the four-state check, the lane pointer check, scan
shift through all 32 chains (chains of 137 to 465), the Gray buses (worst
spread 93.4 ps and delay 162.2 ps at SS), release latency (11 cycles in all
710 releases), the hold-fix count (4,865: 4,648 at the tree step, 155 at
global route, 62 at the ports), the power breakdown, and the utilization
report (52.82% at the floorplan; SLVT 9.51% of 89,541 cells).

.. list-table::
   :header-rows: 1

   * - clock report, SS
     - r18
     - r19
   * - ``core_clk`` latest, mean
     - 361.7 ps, 335.9 ps
     - 327.9 ps, 309.0 ps
   * - ``core_clk`` skew, SRAM pins included
     - 69.7 ps
     - 65.4 ps (35.7 over the registers alone)
   * - ``scan_clk`` skew over all trees
     - 69.7 ps
     - 67.3 ps
   * - lane trees, latest
     - 145.2 to 165.2 ps
     - 145.8 to 157.2 ps
   * - ``cfg_clk`` mean less ``core_clk`` mean
     - -0.5 ps
     - +0.8 ps (-1.1 at FF)

The flow's estimate put the latest core register at 375.5 ps; the clock
report on sign-off's extraction reads 327.9 ps, 0.873 of it (0.882 in r18).

Not run: ``make release`` and the hand-off views, both left to r20.
