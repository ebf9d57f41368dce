======================================================
r12: release 1.1, LOOP_SHIFT resets to 13 by an ECO
======================================================

r12 is the functional ECO of release 1.1 on the release 1.0 layout: the
variant ``r11_eco_v1_1``, made by ``make eco-v1_1 FLOW_VARIANT=r11`` from
``r11_eco/6_final.odb``. The start database is a rebuild of r11 (``make eco
FLOW_VARIANT=r11`` from commit 898b853, 3 h 57 min at 8 threads with other
runs beside it). Its synthesized netlist is the one whose checksum
``runs/r11_netlist.sha256`` keeps (a second synthesis gave the same), and
its judge without ``--record`` gave SIGNOFF PASS with all 18 record figures
within their bounds of r11's rows; setup (+19.6 ps), hold (+0.9 ps), power
and drop came out equal to r11's.

The database judged here was made by the stage of commit f056877 (its
comments were reworded after the run).

Change list
===========

In release 1.0 ``LOOP_SHIFT`` resets to 12 (5'b01100), in 1.1 to 13
(5'b01101), so only bit 0's synchronous reset value changes. The two
synthesized netlists (``make compare-registers``) differ in exactly one
register, ``u_registers.loop_shift[0]``, whose Yosys type goes from
``$_SDFFE_PN0P_`` to ``$_SDFFE_PN1P_``::

  old D:
    _048085_ from OA211x2_ASAP7_75t_R _107606_ (A1=~write_value[0] A2=~write B=... C=_048084_)
      _048084_ from BUFx2 _107605_ (A=_044748_), _044748_ from NAND2x1 _103350_
  new D:
    _015465_ from NAND2x1_ASAP7_75t_R _107946_ (A=rst_n B=AO21x1 _107945_ ...)

In 1.0 the flop takes D = rst_n & next, where rst_n is NAND2 ``_103350_`` of
the inverted ``scan_mode`` and the inverted second stage of the ``cfg_clk``
reset synchronizer. In 1.1 it needs D = ~rst_n | next = (A & B) | D(1.0),
so one AO21 on the two inputs of ``_103350_`` and the old D net gives it,
and no start cell is removed or changed. ``eco/loop_shift_13.changes``
holds the list with a reason for each line.

.. list-table::
   :header-rows: 1

   * - step
     - object
     - reason
   * - add
     - ``eco_loop_shift_reset`` (AO21x1, RVT)
     - ORs the cfg reset into ``LOOP_SHIFT[0]``'s next state
   * - connect A1
     - net of ``_103350_/A`` (``net6112``, 12 pins)
     - inverted ``scan_mode``, so that the reset stays off in scan mode
   * - connect A2
     - net of ``_103350_/B`` (``_010598_``, 6 pins)
     - inverted second synchronizer stage, high during the register reset
   * - connect B
     - old D net (``_048085_``)
     - release 1.0 next state
   * - connect Y and the flop's D
     - new net ``eco_loop_shift_next``
     - release 1.1 next state; scan input and enable stay as they are

Routes that did not complete
============================

A first try on r11's routed database before its closure ECO stopped after
global route (``SCC_ECO_STOP=global_route``) was judged with ``--only
frozen,equiv,placement``. Equivalence with the synthesized 1.1 RTL passed
(11,137 registers, 170 outputs, 1,430 macro inputs), and ``frozen`` found no
change to ports, pins, pin order, outline, clock tree or placement, with
``cells_added`` 1.

The detailed route on the whole routed database (commit e8c301f) read guides
for all 82,574 nets and worked over the whole die in every pass. Its passes
took 15 minutes each at 8 threads (213, then 178 violations), and the third
stopped at 70%::

  [ERROR DRT-1231] Pin u_pilot_estimator.in_word\[3\]$_SDFF_PN0_/SE does not have access point

With that pin's net routed again, the second route went the same way (228
and 183 violations, then in the third pass)::

  [ERROR DRT-1231] Pin u_pilot_estimator.g_slot\[2\].g_lane\[1\].taps\[0\]\[18\]$_SDFF_PN0_/SE does not have access point

Both pins are on scan enable nets that the change does not touch, and
rerouting such nets one at a time had not converged when that session
ended.

The stage
=========

The stage now routes the touched nets alone (``eco/apply.tcl``):

1. It reads the start database, removes fill, adds the AO21 and rewires the
   five pins, places the cell in the nearest free sites with every start cell
   locked (144.45, 100.44 µm), takes the wires off the four touched nets and
   gives them guides by an incremental global route.
2. A scratch session (``eco/scratch_route.tcl``) reads the patched database
   as DEF, turns every other routed net (82,439) into special wiring
   (1,446,382 shapes), routes the touched nets along their guides at most
   ten passes, and writes their wiring as wire-encoder steps.
   ``eco/wires.tcl`` copies the steps into the patched database and checks
   each net's length in steps.
3. A held net that the scratch route cannot pass is routed with the touched
   nets. After the copy, the router's own rule check (``drt::check_drc``)
   runs over the new wires and 2 µm around, in a session of its own
   (``eco/check_route.tcl``). Each violation on a new wire becomes a 20 nm
   keep-out on its layer for the next scratch route.
4. Antenna check (repair and route again, three rounds at most), fill,
   supplies, ``6_1_fill.odb``; then the flow's final report and GDS.

Its route, at 8 threads:

.. list-table::
   :header-rows: 1

   * - try
     - nets routed
     - scratch route (violations by pass)
     - rule check of the copy
     - next step
   * - 1
     - the four touched nets
     - 22, 4, 1, 1, ... 1 after ten passes: an M2 short between
       ``_048085_`` and the held ``_005042_`` beside the new cell
     - not run
     - ``_005042_`` (``pilot_index[0]``'s output, 6 pins) is routed too
   * - 2
     - five
     - 26, 0
     - four Corner Spacing violations on M3 at 18 nm, each between a new
       wire and a held one: ``net6112`` against ``_002900_``, ``_047308_``
       and ``_047683_``, ``eco_loop_shift_next`` against ``_000039_``
     - four keep-outs
   * - 3
     - five
     - 26, 0
     - none on the new wires (25 markers in the box name held nets only, in
       release 1.0's wiring, which the stage leaves as it was)
     - done

The stage took 725 s from the start database to GDS at 8 threads (413 s of
it the three tries, run r12's ``eco_time.txt``). Nets rerouted: the change
list's four (``net6112``, ``_010598_``, ``_048085_``, the new
``eco_loop_shift_next``) and ``_005042_``, five in all; no other net's wires
changed. The antenna check found no net in violation, so no diode was added.
A second run of the stage from the same start database (``make eco-v1_1
FLOW_VARIANT=r11 V1_1_VARIANT=r11_eco_v1_1_repeat``, commit d498f1a, 744 s)
wrote the same DEF and the same netlist, so the route repeats at 8 threads.

The 2nd try's rule check is the check failing on a bad input: its four
corners are the ones that a first judge of the 2nd try's database (commit
1df2b21, which had no rule check) failed on, in ``routing`` (four Corner
Spacing markers on M3) and in ``drc`` (``M3.S.6`` at 155.91, 94.20 µm). That
judge passed its 27 other checks; its record rows were not kept. The
keep-outs were needed because the scratch route does not hold new wires to
corner spacing against special wiring. For one scratch route of the four
touched nets (6 threads, outside the stage), the rule check found four such
corners in a session where every net is regular, and none in the scratch
session itself, where the other nets are special. Keep-outs of 20 nm around
those four removed them in a further scratch route of the same nets.

Verdict
=======

``make judge-v1_1 FLOW_VARIANT=r11`` (``signoff run signoff/scc_v1_1.toml
--record``) gave SIGNOFF PASS for ``scc_v1_1`` in ``func`` and ``shift`` at
SS, TT and FF: 29 checks passed, none failed, and ``antenna``, ``rebuilt``,
``levels``, ``faults`` and ``record`` had nothing to judge. It took 26 min
at 8 threads with CI running beside it, and wrote the 16 ``scc_v1_1`` rows
of ``runs/signoff.csv``. ``make release-v1_1 FLOW_VARIANT=r11`` (``--release``)
then gave SIGNOFF PASS with 30 checks, ``record`` comparing its 18 items
with those rows, in 24 min.

Against release 1.0 (``frozen`` and ``goals``): ports, pins, pin order,
outline, clock tree and placement unchanged; ``cells_added`` 1,
``cells_moved``, ``cells_removed`` and ``cells_resized`` 0, and
``nets_rerouted`` 5 against its ceiling of 5. ``equiv`` proved the database
equal to the synthesized 1.1 RTL (``build/flow/results/asap7/scc/v1_1_synth``)
in functional mode.

Figures of the 1.1 judge against the 1.0 rebuild's judge (both on sign-off's
own extraction):

.. list-table::
   :header-rows: 1

   * - figure
     - release 1.0
     - release 1.1
   * - setup, ``func`` at SS / TT / FF
     - +19.6 / +62.6 / +87.0 ps
     - the same
   * - setup, ``shift`` at SS
     - +8385.0 ps
     - +8385.2 ps
   * - hold, ``shift`` at SS / TT / FF
     - +0.866 / +2.28 / +1.84 ps
     - +0.876 / +2.01 / +1.84 ps
   * - hold, ``func`` at SS / TT / FF
     - +26.3 / +13.0 / +1.84 ps
     - +26.3 / +12.6 / +1.84 ps
   * - clock skew (worst), core latency at SS
     - 56.1 ps, 318.8 ps
     - 56.1 ps, 318.7 ps
   * - power in the workload, static IR drop
     - 107.24 mW, 2.06%
     - 107.24 mW, 2.06%
   * - placed cells, wire length
     - 82,267, 382,670 µm
     - 82,268, 382,675 µm

Hold at TT moved by 0.4 ps at most and no figure lost more than that, so no
1.0 margin is given away elsewhere. The sign-off cell count (buffers and
ties aside) reads 69,847 against 69,602; the layout has one cell more, and
the count comes from the synthesized 1.1 netlist (``synth_cells`` 76,244
against 76,026), which synthesis builds anew from the patched RTL.

Touched paths
=============

``make touched-timing`` reports setup and hold in ``func`` through every pin
of the change list, on the start database with the 1.0 judge's parasitics
and on the 1.1 database with its own (``build/physical-v1_1/touched_*.rpt``):

.. list-table::
   :header-rows: 1

   * - pin
     - SS before
     - SS after
     - FF before
     - FF after
   * - ``_103350_/B`` (first synchronizer stage into the reset NAND)
     - +852.6 / +137.4
     - +832.8 / +155.1
     - +1000.0 / +56.9
     - +989.1 / +66.0
   * - ``LOOP_SHIFT[0]``'s D
     - +1424.2 / +143.9
     - +1398.1 / +95.5
     - +1678.5 / +62.5
     - +1666.0 / +40.1
   * - ``eco_loop_shift_reset`` A2 / B
     - absent
     - +1763.1 / +95.5, +1398.1 / +168.8
     - absent
     - +1848.9 / +40.1, +1666.0 / +76.0

Setup / hold in ps; A1 (from ``scan_mode``) is unconstrained in ``func``.
The first synchronizer stage is an x1 scan flop whose load rises from 4.1 to
6.4 fF, which costs its paths about 20 ps at SS; the worst of them, to
``s_axi_awready``, keeps 832.8 ps. The new reset path into ``LOOP_SHIFT[0]``
is shorter than the old next-state path, so its hold falls to +40.1 ps at
FF, far above the block's worst.

The project's own scripts on the 1.1 database
=============================================

Run by ``make judge-v1_1`` after sign-off, each with its failing twin:

* scan shift through all 32 chains, 11,137 flops, every ``scan_out`` as
  predicted (``scan-shift``; ``scan-shift-bad`` breaks chain 5 and fails);
* the four-state check of the 1.1 RTL, 1,000 core cycles without an unknown
  control output (``xcheck-v1_1``; its twin fails);
* Gray pointer buses: worst spread 98.7 ps and delay 160.9 ps at SS, 50.3
  and 83.2 ps at FF; clock report: ``cfg_clk`` mean 14.8 ps from
  ``core_clk``'s; utilization 53.13% at the floorplan and SLVT 7.74% of
  82,268 cells (``physical``);
* release latency: 11 cycles in all 700 releases, RTL and routed netlist
  (see below);
* the wire copy (``wires-check``): the change list's nets copied exactly;
  with one point dropped the copy fails.

The first pass of the release latency script failed: it looked for the 1.0
bench (``tb/scc_tb.sv``) in the 1.1 judge's report, which names the patched
copy's. The script now takes the bench that the configuration names
(``BENCH_SOURCE``), and passed on the same logs. The wire copy check first ran
on a wrong path (``make judge-v1_1`` passed the variant into it twice) and
passed once that was mended.

Hand-off
========

``make handoff FLOW_VARIANT=r11`` wrote the 1.1 views from this database and
``build/signoff/v1_1/parasitics`` in 2 min, and ``make handoff-check`` read
them back (pass; its failing twin fails on each of its faults). The LEF is
release 1.0's byte for byte. ``make handoff-compare`` against release 1.0's
views: the same 870 pins and 3,212 arc tables at SS and FF; the largest
change is ``cfg_clk`` to ``s_axi_awready``, 22.5 ps later at SS and 10.7 ps
at FF, from the first synchronizer stage's new load (see
``doc/integration.rst``, section Release 1.1).
