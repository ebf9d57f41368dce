==========================
r01: first placed netlist
==========================

The first run of the full RTL through synthesis, floorplan and global and
detailed placement, at ``DIFF_TAPS`` = 7 and a 1.0 ns core clock, on 8 threads.
The RTL was the state of commit 28aa7fd with the first register-block fixes.

Size
====

Synthesis gave 79,954 cells (15,263 um2 with the macros), against the plan's
estimate of about 52,000. The pilot estimator (about 24,000 mapped cells
against 12,000) and the sideband accumulator (9,700 against 4,000) account for
most of the difference. Before mapping, the design counts 74.1k gates at 5 taps,
73.2k at 7, 81.2k at 9 and 85.3k at 11, because the 5-tap coefficients need
more signed-digit rows than the 7-tap ones. Seven taps is therefore the length
that comes nearest 50,000 cells, and no allowed length gets close.

The outline derived from 53% starting utilization is a core of 276.75 by
110.70 um (die 281.07 by 115.02 um), 5:2 with the long side south. The
placed design has 77,981 cells with 4,976 taps and end caps and 10 macros.
SLVT is 5.7% of the cells.

Timing
======

The flow's own timing after placement was wrong. OpenROAD's ``write_sdc``
drops the ``-to`` list of a ``set_max_delay`` that carries
``-ignore_clock_latency``, so from ``1_synth.sdc`` on every crossing bound
became a 1.0 ns bound on every path of its launching clock. Read with those
files, the lane input registers missed by 889 ps:

.. code-block:: text

   Startpoint: rx_data_7[33] (input port clocked by rx_clk_7)
   Endpoint: g_lane[7].u_lane_rx.block[33]$_SDFF_PN0_
                     1000.0 1000.0   max_delay
                               -888.9   slack (VIOLATED)

Timed with ``constraints/func.sdc`` itself at SS (placement parasitics, ideal
clocks, 5% OCV, uncertainty), the placed design is close:

.. list-table::
   :header-rows: 1

   * - mode
     - WNS
     - TNS
     - failing endpoints
     - worst hold before the tree
   * - func
     - -32.2 ps
     - -910 ps
     - 119
     - -9.6 ps
   * - shift
     - 0
     - 0
     - 0
     - -9.6 ps

Every failing register path is in the pilot estimator (the CORDIC's 26-bit
add-subtract, a 38-bit phasor sum, and table lookup with partial products in
one stage) or in the sideband accumulator's 32-bit saturating add. The worst
path overall, -32.1 ps, runs from a CORDIC register through the end of scan
chain 11 to ``scan_out[11]``.

Fixes for the next run
======================

- ``constraints/func.sdc`` gives the flow's copy its crossing bounds without
  ``-ignore_clock_latency`` (``flow/flow.sdc`` sets ``scc_flow_copy``), so that
  ``write_sdc`` keeps their endpoints. Sign-off still reads them with the option.
- The 15 core scan chains held 633 to 648 flops each, over the 600 limit. The
  block now has 32 chains, 23 of them in the core.
- The pilot estimator and the sideband accumulator are being pipelined further.

Not checked in this run: clock tree, routing, crossings, power grid and IR
drop. ``signoff run --early`` on the placed database gave SIGNOFF PARTIAL with
lock, placement taps, sdc, constrained and exceptions passing.
