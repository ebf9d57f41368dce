==========================================
r06: second routed run, sign-off left open
==========================================

r06 is r05 rebuilt with the fixes for its misses: the bench waits for reset
to act from any start, the AXI bits that the register map fixes are listed,
the unused shift crossing entry is gone, shift names the synchronizer D pins
as false hold paths, repair aims 10% under the slew limit, and the trunk's
rule doubles the spacing only. It was built by ``make final`` at commit
f25e5f8 (flow and RTL as judged; later commits changed documents and
``constraints/shift.sdc`` only) and judged by
``signoff run signoff/scc.toml -D variant=base --record``, which wrote
``runs/signoff.csv``.

The verdict was SIGNOFF FAIL only because three pending rows from r05 had
nothing left under them (gatesim, drc and record now pass). With those rows
removed, every remaining failure is on the pending list, which makes the
run's standing SIGNOFF OPEN: hold and slew.

.. list-table::
   :header-rows: 1

   * - figure
     - r05
     - r06
   * - placed cells
     - 77,795
     - 77,826
   * - setup slack, func SS / TT / FF (ps)
     - +4.5 / +43.5 / +64.8
     - +4.2 / +43.8 / +64.3
   * - hold slack, func SS / TT / FF (ps)
     - -13.6 / -19.5 / -21.2
     - -17.8 / -22.6 / -24.3 (9 / 19 / 24 endpoints)
   * - hold slack, shift SS / FF (ps)
     - -153 / -99
     - -96 / -61 (63 / 80 endpoints)
   * - slew over 320 ps at SS
     - 9 pins, up to 334 ps
     - 2 pins, up to 333 ps
   * - DRC markers beyond a stock block's
     - 2
     - 0
   * - gate-level runs passing
     - 0 of 24
     - 24 of 24
   * - static IR drop
     - 2.05%
     - 2.05%
   * - power in the workload
     - 106.6 mW
     - 106.6 mW
   * - wire
     - 370,557 um
     - 370,592 um

Detailed routing took 55 minutes and converged to 0 violations; the whole
flow from synthesis took 84 minutes on 8 threads.

Misses
======

Hold in func fails on paths from ``scan_in`` pins to the first SI of their
chains and on a few SI hops, by up to 24.3 ps at FF:

.. code-block:: text

   -24.3 ps  scan_in[28] -> u_synthesizer.phase[0] SI   (FF)

The flow repairs hold with its own reference pin for the port budget, and
sign-off picks the register nearest the mean at each corner. Both the clock
tree and global-route repair reported these endpoints as not repairable
(RSZ-0064, -23 ps after the tree). The same ``scan_in`` paths fail in shift.
The next step is a fixed delay on each ``scan_in`` net when the chains are
stitched, since the shift budget has 10 ns of setup to spare.

In shift, the other failures were the reset pins into their synchronizers'
first stages (-96 ps on ``core_rst_n``), which the tester drives on
``scan_clk``. Naming those D pins as false hold paths, as for the lane
synchronizers, was tried in a timing-only run on the r06 database: it left
shift at -58.9 ps on the ``scan_in`` paths, but sign-off's ``constrained``
check then failed, because a clocked port keeps its hold check. The
exception was withdrawn, and these paths need delay as the ``scan_in`` ones
do.

Slew fails on two pins of one net in the pilot estimator's CORDIC
(333 ps against 320 ps at SS), so the 10% repair margin was not enough for
that net. It is a single-net fix for the ECO stage, which does not yet
complete its detailed route.

Own scripts
===========

On the r06 database with its sign-off parasitics: ``make scan-shift`` passes
(32 chains, 11,137 flops) and ``make scan-shift-bad`` fails as it must. The
Gray report passes (worst spread 100.8 ps, worst delay 162.9 ps at SS). The
clock report fails at SS on ``core_clk`` skew, 80.6 ps against 80 ps, with
insertion 331.3 ps latest and 302.3 ps mean, ``cfg_clk`` 27.7 ps from the
core mean, and lane trees 143 to 170 ps latest; at FF it passes. In shift,
``scan_clk`` under the core mux has the same 80.6 ps. The utilization report
passes (53.13% at the floorplan, SLVT 8.17% of cells), and so does the
release latency at 64 ns of lane skew (11 cycles).
