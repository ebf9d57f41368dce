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
     - net of ``_103350_/A`` (``net6112``)
     - inverted ``scan_mode``, so that the reset stays off in scan mode
   * - connect A2
     - net of ``_103350_/B`` (``_010598_``)
     - inverted second synchronizer stage, high during the register reset
   * - connect B
     - old D net (``_048085_``)
     - release 1.0 next state
   * - connect Y and the flop's D
     - new net ``eco_loop_shift_next``
     - release 1.1 next state; scan input and enable stay as they are

Stage
=====

A first try on r11's routed database before its closure ECO stopped after
global route (``SCC_ECO_STOP=global_route``) was judged with ``--only
frozen,equiv,placement``. Equivalence with the synthesized 1.1 RTL passed
(11,137 registers, 170 outputs, 1,430 macro inputs), and ``frozen`` found no
change to ports, pins, pin order, outline, clock tree or placement, with
``cells_added`` 1 and nothing removed, resized or moved. The fill cells that
the stage takes out and puts back are not counted.

The first route on ``r11_eco`` read guides for all 82,574 nets and worked
over the whole die in every pass, since the router checks every region of a
routed database. Its passes took 15 minutes each at 8 threads (213, then
178 violations), and the third stopped at 70%::

  [ERROR DRT-1231] Pin u_pilot_estimator.in_word\[3\]$_SDFF_PN0_/SE does not have access point

That pin is on a scan enable net that the change does not touch. Its net is
now routed again as a ``reroute`` step of the change list, and the stage
destroys the wires of any further pin that DRT-1231 names and routes again,
twice at most, printing each one for the list.

The second route, with that step, went the same way: 228 and 183
violations in its first two passes, 15 minutes each, and in the third pass,
again at 70%::

  [ERROR DRT-1231] Pin u_pilot_estimator.g_slot\[2\].g_lane\[1\].taps\[0\]\[18\]$_SDFF_PN0_/SE does not have access point
  eco: DRT-1231 at u_pilot_estimator.g_slot\[2\].g_lane\[1\].taps\[0\]\[18\]$_SDFF_PN0_/SE, net net6251 routed again (reroute step for the change list)

The stage's retry then routed again with that net's wires gone too. Its
first pass ended at 439 violations, and the retry had not ended when this
record was written. It was stopped there with the session.

Cause and next step
===================

On a routed database the router checks and reworks every region of the die
in each of its first passes, so the route costs as much time as a full one
(about 15 minutes a pass at 8 threads, 26 to 28 GB) however small the
change. Its first pass leaves about 200 violations spread over the die, and
while it rips them up it reaches scan enable pins of untouched nets for
which this session finds no access point. Rerouting one such net at a time
costs a whole route each and has not converged.

The next step routes the changed nets alone, with every other net held as
it is. A scratch session reads the start DEF, turns every untouched net into
a special net with its wires as special wiring, routes the five changed
nets, and splices their wiring into the changed database. If that fails
too, the fallback is a whole-block reroute like the closure ECO's, after the
func and shift hold fixes of ``make eco``, with the goals stated again
(``nets_rerouted`` without a ceiling from a trial route).

Not done yet
============

A routed 1.1 database, the ``nets_rerouted`` ceiling that a trial route
would give, its judge with ``signoff/scc_v1_1.toml``, the
release run, the project's own scripts on it, the timing of the touched
paths before and after, and the 1.1 hand-off views.
