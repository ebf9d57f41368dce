==================================================
r08: scan-in gates and the balanced trees, signed
==================================================

r08 is the flow of commit 2511f89 (the variant ``gated``): r07's clock tree
stage without the head moves, and scan data entering each chain through an
``AND2`` that ``scan_en`` opens. It was built by ``make final
FLOW_VARIANT=gated`` and judged by ``signoff run signoff/scc.toml -D
variant=gated --record -j 10``, which wrote ``runs/signoff.csv``. The verdict
was SIGNOFF FAIL: 26 checks passed, ``electrical`` failed on a new item
(``port_buffers``) and ``slack`` stayed open on hold.

.. list-table::
   :header-rows: 1

   * - figure
     - r06
     - r08
   * - setup slack, func SS / TT / FF (ps)
     - +4.2 / +43.8 / +64.3
     - +4.9 / +51.5 / +71.2 (``scan_out[11]``)
   * - setup slack of register paths, func SS (ps)
     -
     - +74.9
   * - hold slack, func SS / TT / FF (ps)
     - -17.8 / -22.6 / -24.3
     - +15.8 / +5.2 / -2.4 (3 endpoints)
   * - hold slack, shift SS / TT / FF (ps)
     - -96.3 / - / -61.2
     - -72.1 / -43.0 / -29.7 (269 to 348 endpoints)
   * - slew over 320 ps at SS
     - 2 pins, 333 ps
     - 2 pins, 334 ps
   * - placed cells, buffers and ties aside (sign-off ``size``)
     -
     - 69,602
   * - cells by the utilization report (taps and fillers aside)
     - 77,826
     - 80,373, SLVT 7.92%
   * - static IR drop
     - 2.05%
     - 2.06%
   * - power in the workload
     - 106.6 mW
     - 107.0 mW
   * - wire
     - 370,592 um
     - 377,371 um

Detailed routing took 132 minutes, with r07's route and then the CI run
beside it for most of that, and converged to 0 violations.

What changed
============

The scan-in gates closed the functional ``scan_in`` misses: no ``scan_in``
path reaches a register in ``func``, and func hold fell to -2.4 ps at FF on
three paths from the aligner's status registers into the AXI read data
register. The reset pins passed hold in shift. ``structure``, ``equiv``,
``crossings`` and ``gatesim`` (24 of 24) pass with the gates in the netlist.

Shift hold is still open, on the ``scan_in`` paths through their gates. The
flow's session leaves ``scan_en`` free, so it still timed the functional
budget through each gate and its repair gave up on those endpoints, as in
r07. With the lane trees now at the core mean in shift, the lane chains'
``scan_in`` paths joined them:

.. code-block:: text

   hold/shift/SS  -72.1 ps  scan_in[6] -> g_lane[6].u_buffer.u_read_pointer_sync.stage0[3] SI
   hold/shift/FF  -29.7 ps  scan_in[30] -> u_aligner.sample_index[4] SI

``electrical`` found four ``scan_in`` pins that meet their gate with no
buffer between (the other 28 got a hold buffer there from repair). The
stitch script needs a buffer at each ``scan_in`` pin. The slew miss is the
same net as in r06, the D input of ``u_pilot_estimator.u_cordic.stage[0][21]``,
driven by an ``AOI211x1``, which has no stronger twin.

Hold buffers of the tree stage
==============================

``scripts/hold_buffers.tcl`` on ``4_cts.odb`` counts 4,658 hold buffers
(2,360 in r05), by the path that each chain of buffers sits on:

.. list-table::
   :header-rows: 1

   * - buffers
     - from
     - to
   * - 1,428
     - register
     - logic
   * - 1,240
     - input port
     - logic
   * - 753
     - register
     - scan input (SI)
   * - 723
     - logic
     - SRAM input
   * - 424
     - logic
     - register data (D)
   * - 34
     - reset port
     - register data (D)
   * - 28
     - ``scan_in`` port
     - scan-in gate
   * - 28
     - other
     -

ECO
===

``make eco``'s two fix sessions ran on r08 (variant ``gated_eco``). Against
their own extraction and sign-off's SDC for each mode, func had -2.4 ps of
hold before and 529 endpoints under the 8 ps margin, and shift -71.1 ps. They
added 529 and 742 delay cells and buffered the slew net. The route session
then placed the 1,277 new cells with every other cell locked (all 1,277
moved by the legalizer's first search), destroyed the wires of the 2,394
nets that they touch and routed them incrementally. Detailed routing read
guides for every net (756,773) and its first pass stood at 1,321,279
violations at 70% after 23 minutes, so it was stopped by hand. The cause is
not known yet. The router seems to route the whole design against the
existing wires rather than the 2,394 nets alone. The next attempt destroys
every wire and keeps the guides, or routes the changed nets in a scratch
session. No ECO result exists.

Clock trees
===========

``scripts/clock_report.tcl`` with the sign-off parasitics:

.. list-table::
   :header-rows: 1

   * - figure
     - r06
     - r08
   * - core_clk skew, SS / FF
     - 80.6 / 45.2 ps
     - 47.7 / 28.0 ps
   * - core_clk insertion, latest at SS
     - 331.3 ps
     - 345.3 ps (limit 350)
   * - lane trees, latest at SS
     - 143 to 170 ps
     - 159 to 170 ps (limit 200)
   * - cfg_clk mean less core_clk mean, SS / FF
     - 27.7 ps
     - 38.2 / 20.3 ps (limit 30)
   * - scan_clk skew over all trees, SS / FF
     - not measured
     - 98.7 / 43.8 ps (limit 80)

The trunk and leaf balancing brought ``core_clk`` well inside the limit, at
the cost of 14 ps of insertion. The delay cells of ``cfg_clk`` and of the
lane trees in shift were sized on the flow's placement estimate, in which the
core tree is about 25% slower than extracted. At SS the extracted core mean
is 433 ps in shift and the lane trees' 473 to 495 ps, so ``scan_clk`` misses
80 ps over all trees, and ``cfg_clk`` lands 38 ps after the core. The next
build sizes both against the core mean with a margin for that error. Every
one of the 1,593 clock tree nets had parasitics in the SPEF.

Mutants
=======

The bench now compares the pilot estimator bit for bit after a core reset
(``core_reset`` run), which catches the scale-table mutant: 27 of 30 mutants
and 18 of 20 in control logic. The other three survivors change no port.
CORDIC stage 5 bit 34 is bit 16 of y's magnitude there, which no 16-bit input
reaches (all 2^32 inputs were run through the CORDIC model, largest 8,729).
Synthesizer ``phase[4]`` stuck at 1 acts only while the synthesizer is idle,
and every computation reloads ``phase``. The corrector's ``next_q`` reset is
lost in the mutant, but that register reloads every cycle and a core reset
holds ``ddc_valid`` low for at least 64 cycles. Each was also applied by hand
to a copy of the RTL and left all 12 runs' port traces unchanged.

Own scripts
===========

On the r08 database with the sign-off parasitics: ``make scan-shift``
passes (32 chains, 11,137 flops, every ``scan_out`` as predicted through the
gates), the Gray report passes (worst spread 101.2 ps and delay 163.5 ps at
SS, 51.0 and 82.8 ps at FF), the utilization report passes (53.13% at the
floorplan, SLVT 7.92% of cells) and the release latency passes (11 cycles).
``make physical-bad`` passes: each report fails on its bad input, and the
clock report, given the SS SPEF without the net of ``clock_trunk_tap0``,
fails with "1 clock tree drivers have no parasitics in the SPEF, first
clock_trunk_tap0/Y".
