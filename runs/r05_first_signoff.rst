==================================
r05: first routed run and sign-off
==================================

r05 is the first run to reach GDS. It was built by ``make final`` with the
flow of commit 9bb85a7 from the RTL of 43cf229, and judged by
``signoff run signoff/scc.toml -D variant=base`` in both modes at SS, TT and
FF. The verdict was SIGNOFF FAIL, with 22 checks passed and gatesim,
structure, crossings, drc, slack, electrical and record failed. Setup is met
at every corner.

Floorplan and routing
=====================

The r04 placement stopped in detailed routing at the eastern waveform bank.
Widening the channel between the banks from 6.5 um to 21.6 um did not help:
the router again found no path into that bank's pins (DRT-0255), and it
warned that no track passed through the centre of 534 bank pins
(DRT-0419). The banks' pins are 24 nm squares on M4, and a bank flush with
the core's corner put them 12 nm off the M4 tracks. ``flow/scripts/macros.tcl``
now steps each bank down by whole rows and west by whole sites until its
pins are on the M4 and M5 tracks (banks at x 218.16 and 256.61 um, y 25.92
um). Detailed routing then converged to 0 violations in 7 iterations
(23,555 after the first).

.. list-table::
   :header-rows: 1

   * - stage
     - minutes (8 threads)
     - note
   * - floorplan to placement
     - 6
     -
   * - clock tree and repair
     - 7
     - 2,360 hold buffers
   * - global route and repair
     - 6
     - no overflow, 16.3% of capacity used
   * - detailed route
     - 47
     - 0 violations, 370,557 um of wire
   * - fill, report, GDS
     - 4
     -

Cell density after placement was 45.1% in the west half and 41.3% in the
east half, outside the macros (``scripts/half_density.tcl``), and 47.6% and
43.4% after global routing.

Sign-off figures
================

.. list-table::
   :header-rows: 1

   * - figure
     - r05
   * - placed cells
     - 77,795
   * - utilization
     - 54.7%
   * - setup slack, func SS / TT / FF
     - +4.5 / +43.5 / +64.8 ps
   * - setup slack, shift SS
     - +8.39 ns
   * - hold slack, func SS / TT / FF
     - -13.6 / -19.5 / -21.2 ps (5 / 16 / 24 endpoints)
   * - hold slack, shift SS / TT / FF
     - -153 / -117 / -99 ps (119 / 135 / 136 endpoints)
   * - mean clock arrival, SS: core_clk, cfg_clk, rx_clk
     - 304, 330, 138 to 152 ps
   * - clock slew
     - 27 ps
   * - static IR drop
     - 14.4 mV, 2.05%
   * - power in the workload
     - 106.6 mW (59.7 mW in the macros)
   * - DRC markers beyond a stock block's
     - 2 (M5.W.3)

Misses and their causes
=======================

``gatesim`` failed every run of the bench on both netlists at 2 ns, from each
random start: "ready while the register block is in reset". The RTL gates
the readies with the synchronized reset, but the bench's model of the reset
synchronizers started in reset and so began checking at the first edge. The
netlist's synchronizers start at any value and need two edges with the pin
low. The model now starts out of reset, and the output monitor also waits
one edge in reset, after which ``ddc_valid`` has been cleared from an
all-ones start. All 12 runs then pass on the synthesized netlist.

``structure`` failed on three AXI response bits that are always 0 and four
byte-address bits that are never read. Both follow from the register map,
which the interface now states, and they are listed under ``[[allow]]``.
``crossings`` failed on a shift-mode entry for the reset pins, a mode that
the check does not search. The entry is gone.

Hold in shift failed on the functional paths into the synchronizers' first
stages, for example::

   -153.3 ps  g_lane[7].u_lane_rx.write_pointer_gray[3] QN
              -> g_lane[7].u_buffer.u_write_pointer_sync.stage0[3] D

Under ``scan_clk`` these paths join a lane tree and the core tree, about
190 ps apart. In shift every scan flop takes SI, so no D pin captures, and
``constraints/shift.sdc`` now names these D pins as false hold paths. Hold in
func failed on scan inputs and SI hops by up to 21.2 ps at FF, on endpoints
that the flow's repair gave up on (RSZ-0064, -22 ps after global route).

``electrical`` found 9 pins at SS with up to 334 ps of slew against 320 ps,
on nets that repair had left just under the limit with its own estimate. The
flow now repairs to 10% under the limit (``SLEW_MARGIN``). ``drc`` found two
M5.W.3 markers on the core trunk, whose non-default rule doubled the M5
width. The trunk now has double spacing only.

ECO
===

``make eco`` was run on r05 to repair hold and slew against extracted
parasitics. Repair left 1,266 cells new or resized (8 of them hold buffers), but the
incremental detailed route reported broken connectivity on untouched nets
and then crashed. No ECO result exists, and every figure above is from the
database before it.

Own scripts
===========

Each ran on the r05 database with sign-off's SS and FF parasitics
(``make physical SCC_RESULTS=build/flow/results/asap7/scc/r05``) and
``make scan-shift``, whose ``-bad`` twin failed as it must.

.. list-table::
   :header-rows: 1

   * - script
     - result
   * - ``scripts/scan_shift.sh``
     - pass: 32 chains, 11,137 flops, lengths 137 to 405
   * - ``scripts/gray_report.tcl``
     - pass: worst spread 100.6 ps, worst delay 162.7 ps at SS
   * - ``scripts/clock_report.tcl``, func
     - fail at SS: core_clk skew 80.8 ps (limit 80), insertion 333.0 ps
       latest and 303.8 ps mean; cfg_clk 26.4 ps from the core mean; lane
       trees 143 to 170 ps latest. Pass at FF (core skew 45.7 ps)
   * - ``scripts/clock_report.tcl``, shift
     - fail at SS: scan_clk under the core mux has the core tree's 80.8 ps
   * - ``scripts/utilization_report.tcl``
     - pass: 53.13% at the floorplan, SLVT 8.18% of cells
   * - ``scripts/release_latency.tcl``
     - pass: 11 cycles in every release of the 64 ns skew runs

The report counted 1,244 drivers without parasitics in the SPEF and did not
judge them. The ``record`` check had no ``runs/signoff.csv`` to compare with.
