=====================================================
r10: chain ends, repair margins, ECO with a full route
=====================================================

r10 is the flow of commit cd9497e (the variant ``r10``), built by ``make
signoff FLOW_VARIANT=r10`` from synthesis on a new machine, whose build
folder started empty. The ECO stage made the variant ``r10_eco``, which
sign-off judged. Every stage ran at 8 threads.

Causes and fixes
================

``scan_out`` setup
   r09 had 0.5 ps of setup at SS on ``scan_out[31]``, whose chain ended on
   a corrector flop far from the pin, wherever the stitch's sweep ended. The
   stitch now ends each chain on its flop nearest the ``scan_out`` pin, never
   on a synchronizer's first stage or its follower
   (``flow/scripts/scan_stitch.tcl``, FLW-0945 in the placement log: 6 to 58 um
   for the core chains, 67 to 81 um for the lane chains, whose pins lie on the
   north edge above the lanes).

Hold on SRAM pins
   r09 met hold in the flow at 5 ps of margin and missed it by 1.5 ps at FF
   under extraction on five SRAM input pins. ``HOLD_SLACK_MARGIN`` is now 10 ps.
   The clock tree step's repair added 6,090 hold cells (r09: 4,691) and the
   global route step 390.

Slew
   r09's slew net read 333 ps under extraction against 229 ps by the estimate,
   1.45 times, so ``SLEW_MARGIN`` went from 20 to 33 (repair aims at 214 ps).
   repair_design at global route then buffered 125 nets.

ECO route
   r09's ECO left 143 nets of its fix sessions open: they were made in other
   sessions, so the ECO session's incremental global route gave them no
   guide. ``flow/scripts/eco_route.tcl`` now runs the flow's pin access and a
   full global route, and stops if a net with two pins or more has no guide.
   On r10's global-routed database with three delay cells spliced in by a
   separate session, the check passed after the full route, and with
   ``SCC_ECO_GLOBAL_ROUTE=incremental`` (r09's way) it named the three new
   nets and stopped. ``flow/scripts/eco_fix.tcl`` changes an endpoint only if
   it lies under a trigger of 2 ps, and then to a margin of 8 ps (r09's ECO
   changed every endpoint under 8 ps: 559 cells).

Stages
======

Placement took 6 minutes, the clock tree step 10 and global route 8, with no
overflow (M2 34.6%, M3 28.9%) and no setup miss by the global-route
estimate. Detailed routing converged to 0 violations in 53 minutes (25 GB).

The ECO's func session, on its own extraction, found setup at +1.2 ps and
hold at +2.6 ps, and changed nothing. Its shift session found one hold miss
of -3.7 ps at FF, at the first flop of lane chain 5
(``g_lane[5].u_lane_rx.write_pointer_gray[4]`` SI, behind ``scan_in_gate5``),
and put one delay cell there. The route session placed that cell among the
locked cells, destroyed every signal wire, routed globally in full (every
net had a guide) and in detail: 0 violations after 55 minutes.

Sign-off of r10_eco
===================

The first judge of ``make signoff`` stopped at once: a ``make -n signoff``
for the next variant, started beside it, ran the recipe lines that hold
``$(MAKE)``, and so a sign-off run of a variant that did not exist yet held
``build/signoff/full``. The judge was then run by hand, as ``signoff run
signoff/scc.toml -D variant=r10_eco --out build/signoff/full --record -j 6``
and the project's scripts after it.

Verdict SIGNOFF FAIL: 26 checks pass, and two fail.

.. list-table::
   :header-rows: 1

   * - check
     - r09
     - r10_eco
   * - setup, func SS / TT / FF (ps)
     - +0.5 / +40.4 / +61.9
     - -2.0 / +49.0 / +77.5 (``scan_out[12]``)
   * - hold, func SS / TT / FF (ps)
     - +18.2 / +6.6 / -1.5
     - +26.4 / +12.3 / +2.2
   * - hold, shift SS / TT / FF (ps)
     - +2.1 / +4.2 / -1.5
     - +3.1 / +4.5 / +2.2
   * - slew over 320 ps at SS
     - 2 pins, 333 ps
     - none
   * - ``lvs``
     - passes
     - passes (r09_eco: 143 open nets)
   * - cells placed, cell area
     - 80,548, 11,504 um2
     - 82,261, 11,670 um2

The one setup miss is ``scan_out[12]``, -2.0 ps at SS: a CORDIC flop of the
pilot estimator (``u_cordic.stage[1][126]``), whose QN drives two loads and
the port buffer, against the 0.8 ns output delay. Under the ECO session's
extraction the fifteen worst func setup endpoints at SS were all
``scan_out`` pins, from +1.6 ps, so the full reroute's change of a few ps
decides them. ``electrical`` and ``slack`` also failed on the pending rows
of r09's hold and slew misses, which nothing failed any more.

Everything else passed: DRC (no marker beyond the stock block's), LVS,
parasitics, IR drop (2.06%, 14.4 mV), power (107.2 mW in the workload),
bench, gate-level simulation (24 of 24), mutants (90%), clocks, routing,
constraints. The project's scripts on this run's parasitics: four-state
check, scan shift (32 chains, 11,137 flops) and its broken twin, the Gray
report and the clock report passed.

What it decided
===============

The ECO stage now completes and gives a clean LVS, and the flow's margins
closed hold and slew. The remaining class is setup on the ``scan_out``
ports: the flow repaired them to 0 ps by its estimate, and one full reroute
moves them by a few ps. r11 repairs them in the flow against 825 ps, 25 ps
beyond the budget (``flow/flow.sdc``); sign-off keeps 800. The pending rows
of hold and slew were removed.
