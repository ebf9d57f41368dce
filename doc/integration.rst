================================
Evaporite-SCC integration notes
================================

``scc`` is one flat hard block in ASAP7 that takes the eight 64b/66b lanes of
one RF ADC and hands eight corrected samples per 1.0 GHz cycle to the DDC.
The receiver places four of them, one per ADC, and the four share nothing but
their supplies and the chip's clock and reset sources. Ports and registers
are specified in ``interface.rst`` and the design in ``specification.rst``.
These notes give what the chip needs to place, clock, reset, power and test
each copy. These notes are for release 1.3 (see Release 1.3 below), a new
layout of the block on an outline of its own. Figures named after run r11
(variant ``r11_eco``, commit 8d034fb) are release 1.0's, and release 1.3's
own figures are named after run r20.

Release 1.3
===========

Release 1.3 mends four faults of release 1.1's function and was laid out
anew (run r20, variant ``v1_3b``). For the chip:

* The outline is larger: the die is 289.17 by 118.26 µm (34,197 µm²) where
  releases 1.0 to 1.2 had 275.67 by 112.86 µm (31,112 µm²), so that the
  larger pilot estimator starts at 53% utilization. The block's place in the
  chip's floorplan must grow by 13.50 µm east to west and 5.40 µm south to
  north.
* The ports and the order of the pins on each edge are release 1.1's, as
  sign-off's ``frozen`` check shows. The pins' places move with the outline:
  each lane group stays centred on its lane strip, the DDC bus and the north
  edge's groups keep their places relative to the core's centre and edges,
  and ``pin_order.rst`` gives every position. The LEF, GDS and timing views
  are new.
* A lane whose clock stops around a core reset now hunts and locks afresh
  before the next release, instead of rejoining one block late. A stop seen
  while the core is in reset sets no ``LANE_STOPPED``.
* The pilot estimator's window is a 63-sample triangle, and the odd pilot's
  scale is rounded once, so the loop settles on the spur at every pilot and
  tones on a null of the window are rejected. ``PILOT_LEVEL`` keeps its
  scale, and each error sample leaves 3 cycles later than before, which no
  register or port shows.
* A lane reset clears the Gray write pointer one lane cycle after the lock
  flag.
* Firmware needs no change. ``doc/interface.rst`` now also gives the lane
  skew limit (below 28 blocks), what a register reset alone clears, and
  ``STATUS`` during a core reset.

Its views come from r20's database and sign-off parasitics (``make handoff
HANDOFF_VARIANT=v1_3b HANDOFF_PARASITICS=build/signoff/v1_3b/parasitics``),
and ``make handoff-check`` reads them back (pass). On the new outline the
LEF, GDS and pin places differ from every earlier release's, so ``make
handoff-compare`` was not run. Against the port budgets the views leave at
least 15.5 ps on the ``core_clk`` outputs at SS (``scan_out[28]``), 105.4 ps
of their hold at SS and 50.4 ps at FF (``scan_out[16]``), 138.5 ps of
AXI4-Lite input hold at SS (``s_axi_awaddr[3]``) and 56.4 ps at FF
(``s_axi_araddr[4]``), and 211.2 ps of lane input hold. Power in the
workload is 110.7 mW against release 1.1's 107.2 mW, and the static drop
2.04%.
The tables below that name r11 are release 1.0's and were not remade.

Release 1.2
===========

Release 1.2 is a rebuild of release 1.1's function for less power and
area. It is not signed off and is deferred (see the README), and nothing
below is a hand-off.

Its views were written for comparison from run r16's database (variant
``v1_2h``) and its sign-off parasitics (``make handoff
HANDOFF_VARIANT=v1_2h HANDOFF_PARASITICS=build/signoff/v1_2h/parasitics``),
read back by ``make handoff-check`` (pass) and set against release 1.1's
views from run r12's build (``make handoff-compare``, with
``build/handoff-1_1``). For the chip:

* Pins, pin shapes, pin order and outline are release 1.1's, as sign-off's
  ``frozen`` check shows. In the LEF only the obstructions' west edge moves,
  from 2.119 to 2.16 um, with the block's own wiring.
* The Liberty views have the same 870 pins and 3,212 arc tables, but every
  port path is new. The largest changes at SS are 90 ps in the
  clock-to-output arc of ``scan_out[20]`` and 84 ps in that of
  ``ddc_data[77]``, 147 ps in the setup constraint of ``s_axi_araddr[4]``,
  54 ps in the hold constraint of ``s_axi_arvalid``, and 13 ps in the lane
  clock tree paths; at FF about half as much. Each stays within its port
  budget, as the block's sign-off shows.
* Power in the workload is 105.1 mW against 107.2 mW, of which the SRAMs'
  figures are the same 59.7 mW. Static drop is the same (2.06%).

Release 1.1
===========

Release 1.1 changes one thing that the chip can see. ``LOOP_SHIFT`` resets
to 13 instead of 12, because at 12 the loop rings and settles more slowly
(see ``specification.rst``). Firmware that wrote 13 after reset can keep
doing so, and firmware that relied on 12 must now write it.

The change was made as an ECO on release 1.0's routed database (run r12,
variant ``r11_eco_v1_1``), so the outline, pins, pin order, placement and
clock trees are release 1.0's, as sign-off's ``frozen`` check shows. One
AO21 is added in front of ``LOOP_SHIFT[0]``, and only the nets around it are
routed again.

Run r12 gave SIGNOFF PASS for release 1.1 with the ECO configuration
``signoff/scc_v1_1.toml``. ``make handoff`` writes its views from that
database and its sign-off parasitics, ``make handoff-check`` reads them back
(pass), and ``make handoff-1_0`` and ``make handoff-compare`` put release
1.0's views beside them. For the chip:

* Pins, pin shapes, pin order and outline are release 1.0's; the LEF is the
  same file, byte for byte.
* The Liberty views at SS and FF have the same 870 pins and the same 3,212
  arc tables (``make handoff-compare``, which gives the largest change of
  each kind of table). The largest is in the clock-to-output arc from
  ``cfg_clk`` to ``s_axi_awready``: 22.5 ps later at SS (from 554.4 to
  576.9 ps at the smallest load) and 10.7 ps at FF. Its path starts at the
  first stage of the ``cfg_clk`` reset synchronizer, which now also drives
  the new AO21, so that stage's load rises from 4.1 to 6.4 fF. In the
  block's own timing the path keeps 832.8 ps of its ``cfg_clk`` budget at SS
  (852.6 ps in 1.0). Setup and hold constraints changed by at most 0.49 ps,
  clock tree paths by at most 0.47 ps and output transitions by at most
  0.005 ps.
* Sign-off's figures for the block are release 1.0's within 0.5 ps (see
  ``runs/r12_release_1_1_eco.rst``), so the budgets and margins below hold.

Outline and pins
================

The die is 289.17 by 118.26 µm (34,197 µm²) around a core of 284.85 by
113.94 µm, with a margin of 2.16 µm on every side. Every
signal pin is on M5, on the south and north edges only, and the supply pins
are M9 straps over the whole block (see Power). The south edge faces the lane
PHYs and the DDC, the north edge the chip's clocks, resets, register bus and
tester.

.. list-table::
   :header-rows: 1
   :widths: 12 70 18

   * - edge
     - ports from west to east
     - count
   * - south
     - eight lane groups, lane 0 westmost. Each group holds
       ``rx_data_i[65:33]``, ``rx_valid_i``, ``rx_clk_i``, ``rx_rst_n_i`` and
       ``rx_data_i[32:0]``, in this order and with the bit numbers falling
       from west to east, and is centred on its lane strip. Then
       ``ddc_data[127:0]``, bit 127 westmost, so phase 7 comes first, and
       ``ddc_valid``.
     - 8 x 69 + 129 = 681
   * - north
     - the scan pins of each lane chain above its lane strip and those of
       chains 9 to 31 spread over the whole edge, interleaved by position.
       At the centre ``scan_mode``, ``scan_en``, ``scan_clk``,
       ``core_rst_n``, ``core_clk``, ``cfg_clk`` and ``cfg_rst_n``, then the
       ``s_axi_*`` pins in alphabetical order with bits rising from west to
       east, then ``scan_in[8]`` and ``scan_out[8]``.
     - 169

``pin_order.rst`` lists every pin with its position, and is generated by
``make pin-doc`` from the routed DEF. Within a lane group the pins are
0.192 µm apart (every fourth M5 track). A lane group is 13.06 µm wide, and
lane i's group is centred on its strip, 17.80 µm wide. The lane PHY row and
the DDC must present their pins in the same order. The orders hold for the
block placed in orientation N. A copy mirrored about its vertical axis (FN)
has its lanes in the east part with lane 0 eastmost, and the DDC bus in the
west part with phase 0 westmost.

.. figure:: images/scc_units.png
   :width: 100%

   Run r20's placement by unit (``make unit-picture``). The lanes and their
   register files line the south-west, the corrector the south-east next to
   the DDC pins, and the two waveform banks stand at the east end.

Clocks
======

.. list-table::
   :header-rows: 1
   :widths: 18 10 30 42

   * - clock
     - period
     - source
     - relation
   * - ``core_clk``
     - 1.0 ns
     - chip clock generator
     - main clock
   * - ``cfg_clk``
     - 2.0 ns
     - same generator, half the rate
     - synchronous to ``core_clk``, every rising edge on a ``core_clk``
       rising edge
   * - ``rx_clk_0`` to ``rx_clk_7``
     - 4.0 ns
     - lane PHYs, recovered
     - asynchronous to every other clock and to each other
   * - ``scan_clk``
     - 10 ns
     - tester
     - shift only, may be stopped in functional operation

``core_clk`` and ``cfg_clk`` are timed together inside the block, with no
synchronizers between them, so ``cfg_clk`` must arrive at its pin as the
divided clock itself, edge-aligned with ``core_clk`` at its pin. The block
uses only rising edges and holds no divider state, so either phase of
``cfg_clk`` against the two ``core_clk`` edges of its period will do. The
constraints define both clocks at their pins with coincident rising edges and
a 50% duty cycle. Any offset between the two pins is for the chip's own
timing run to cover, with the block's Liberty view. The block derives no
clock.

The lane clocks are crossed by synchronizers inside the block and need no
relation to anything. Their duty cycle may lie between 40% and 60%. A lane
clock may stop, and the block then takes that lane out of the stream
(``interface.rst``, Lane loss).

The block's constraints use these uncertainties, from
``signoff/scc.limits.toml``.

.. list-table::
   :header-rows: 1

   * - clock
     - setup
     - hold
   * - ``core_clk``
     - 30 ps
     - 10 ps
   * - ``cfg_clk``
     - 60 ps
     - 10 ps
   * - ``rx_clk_i``
     - 160 ps
     - 10 ps
   * - ``scan_clk``
     - 100 ps
     - 10 ps

The chip balances its own registers against the insertion delay inside the
block. At SS in run r11 (``scripts/clock_report.tcl`` with sign-off's
parasitics) the trees measured as follows. The Liberty views give each
clock's tree as a minimum and maximum path, which differ from these figures by
up to about 25 ps, so a chip-level run on the views sees the tree only to that
accuracy.

.. list-table::
   :header-rows: 1

   * - tree
     - mean (ps)
     - latest (ps)
     - skew (ps)
   * - ``core_clk``
     - 318.8
     - 342.0
     - 46.2
   * - ``cfg_clk``
     - 333.2
     - 338.7
     - 11.1
   * - ``rx_clk_i``, each
     - 145.0 to 151.3
     - 159.5 to 169.7
     - 15.3 to 22.3

Resets
======

The resets (``core_rst_n``, ``cfg_rst_n`` and ``rx_rst_n_0`` to
``rx_rst_n_7``) are asynchronous and active low, and each is synchronized
inside the block in its own domain. They may be asserted and released in any
order, alone or together, and each copy of the block may be reset on its own.
Each reset is synchronous inside its domain, so its clock must run for the
whole minimum length below (``interface.rst``, Resets, gives what each reset
does).

.. list-table::
   :header-rows: 1

   * - reset
     - clock that must run
     - minimum length
   * - ``rx_rst_n_i``
     - ``rx_clk_i``
     - 8 cycles (32 ns)
   * - ``core_rst_n``
     - ``core_clk``
     - 16 cycles (16 ns)
   * - ``cfg_rst_n``
     - ``cfg_clk``
     - 8 cycles (16 ns)

At power-up the simplest order is to hold every reset until all clocks run,
then release them together. After its reset a lane locks within about 66
blocks, and the release follows within about 36 blocks of the last lock, so
the stream starts about 0.4 µs after the last lane reset ends. The register
bus accepts an access from the first cycle after ``cfg_rst_n`` has passed its
synchronizer. Samples pass uncorrected until software has set ``PILOT`` and
``LOOP_SHIFT``, enabled the loop with ``LOOP_EN`` and the first waveform has
been swapped in (``WAVE_VALID``). In scan, ``scan_mode`` holds every reset
inactive inside the block.

Port timing
===========

Budgets are those of ``signoff/scc.limits.toml``. Lane inputs count from
``rx_clk_i`` at the block's pin, so the PHY's timing at the boundary can be
compared with them directly. All other budgets count from the mean arrival of
their clock at the block's registers, so the chip balances its own registers
against the block's insertion delay.

.. list-table::
   :header-rows: 1
   :widths: 26 14 30 30

   * - ports
     - mode
     - budget
     - against
   * - ``rx_data_i``, ``rx_valid_i``
     - func
     - input, 0.25 ns min, 1.8 ns max
     - ``rx_clk_i`` at the pin
   * - ``ddc_data``, ``ddc_valid``
     - func
     - output, 0 min, 0.45 ns max
     - mean ``core_clk`` arrival
   * - ``s_axi_*``
     - func
     - input and output, 0 min, 0.8 ns max
     - mean ``cfg_clk`` arrival
   * - ``scan_in[c]``, ``scan_out[c]``
     - func
     - input and output, 0 min, 0.8 ns max
     - mean arrival of chain c's clock (``rx_clk_c`` for chains 0 to 7,
       ``cfg_clk`` for 8, ``core_clk`` for 9 to 31)
   * - every port
     - shift
     - input and output, 0 min, 0.8 ns max
     - mean ``scan_clk`` arrival

Every input is assumed to be driven by a ``BUFx4_ASAP7_75t_R`` and every
output to see 10 fF, about a DDC flop and 50 µm of wire. A stronger load or a
weaker driver must be checked at the chip.

Power
=====

The block has one supply, ``VDD``, and one ground, ``VSS``. Their pins are the
M9 straps of the block's grid: 13 straps of each net, 1.6 µm wide at a pitch
of 21.6 µm, running north to south over the whole core, and the chip connects
to them from above (``pin_order.rst`` gives each strap's position). Signals
use M1 to M7, and M8 and M9 carry power only, so the chip may route nothing
but power over the block on those layers.

The block's static IR drop is held to 3% of the supply on each rail (21 mV at
0.7 V), measured from its own M9 pins, with 2 mW for each of its eight
register files and 5 mW for each of its two waveform banks. In the chip the
drop from the bumps to these pins adds to the block's own, so the chip's
total budget must be shared out between the levels, with 3% of it kept for
each copy of the block. Sign-off measured 2.06% (14.4 mV) on ``VDD`` and
1.93% (13.5 mV) on ``VSS`` in run r11, with ideal supplies at the pins. The
block drew 107.2 mW at TT in the testbench's workload, so four copies draw
about 430 mW. Both figures rest on the SRAMs' stated powers, and the power
on activity from a simulation without cell delays, which leaves out glitches.

Scan
====

The block has full scan on 32 chains, each in one clock domain. In run r11
the flow stitched 11,137 flops, and ``scan_chains.tsv`` beside the routed
database gives every chain's flops in order.

.. list-table::
   :header-rows: 1

   * - chains
     - domain
     - flops per chain (r11)
   * - 0 to 7
     - lane 0 to lane 7, ``rx_clk_0`` to ``rx_clk_7``
     - 238
   * - 8
     - register block, ``cfg_clk``
     - 137
   * - 9 to 31
     - core, ``core_clk``
     - 393 to 405

For shift, ``scan_mode`` and ``scan_en`` are both 1. ``scan_mode`` is static
for the whole test, selects ``scan_clk`` at the root of every clock tree, and
holds the resets inactive. ``scan_en`` shifts the chains and opens the clock
gates. Scan data enters each chain through an ``AND2`` gate that ``scan_en``
opens, so ``scan_in`` reaches no register in functional operation. The tester
drives and strobes every pin against ``scan_clk``, and the functional clock
and reset pins are then plain inputs. Shift is timed at 100 MHz, so the
longest chain loads in 4.05 µs. In run r11 the ``scan_clk`` trees spread
65.0 ps at SS, within the 80 ps target, and shift hold is met on the
``scan_in`` paths with 0.9 ps to spare at SS. Capture is not a timed mode
of this block. The chains are stitched in the layout, so the RTL's
``scan_out`` is 0. The scan flops have only an inverting output, so each
chain inverts at every flop, and the pattern tool takes the chains' order and
lengths from the final netlist. In functional operation both
``scan_mode`` and ``scan_en`` must be 0.

Corners and checks
==================

Sign-off times both modes at three corners with 5% OCV on cells and wires and
10% on the SRAM arcs, on one extraction of the routed database, whose RC
serves every corner.

.. list-table::
   :header-rows: 1

   * - corner
     - library
     - used for
   * - SS
     - 0.63 V, 100 C
     - setup and hold, slew, clock trees, Gray pointer buses, Liberty view
   * - TT
     - 0.7 V, 25 C
     - setup and hold, power, clock slew
   * - FF
     - 0.77 V, 0 C
     - setup and hold, clock trees, Gray pointer buses, Liberty view

Run r11's sign-off met setup and hold at every corner in both modes, passed
static IR drop, DRC, the LVS trace, the gate-level runs of the routed netlist,
the clock checks and the electrical checks, and left nothing open (see
Status). The project's own scripts reported the clock trees, the Gray pointer
buses (``gray_report.rst``), the release latency (``latency.rst``), the
starting utilization and the shift of every chain.

These were not checked, and the chip team should know it:

* Capture timing in scan, dynamic IR drop, electromigration and crosstalk.
* Antenna rules, because the kit has none.
* Devices in LVS. The kit has no LVS deck, so sign-off traced the GDS's metal
  and vias to the cells' pins and extracted no device.
* DRC on the whole die. The deck ran on 68 of the die's 336 windows, and
  48,227 markers in 18 rules that stock blocks also break were not judged.
* The SRAMs' own timing and layout. They have only typical views, derated by
  10%, and are empty cells in the GDS, so every figure that rests on them is
  an estimate.

Hand-off views
==============

``make handoff`` writes the views of the routed block to ``build/handoff``.
It reads the database of ``HANDOFF_VARIANT``, by default release 1.3's
(``v1_3``), and sign-off's parasitics of that database from
``HANDOFF_PARASITICS`` (``build/signoff/v1_3/parasitics`` by default). The
views were last built from run r20 (variant ``v1_3b``) with the parasitics of
its sign-off. The
tables and figures below that name r11 are release 1.0's; release 1.3's
least margins are given under Release 1.3.

.. list-table::
   :header-rows: 1
   :widths: 22 78

   * - file
     - contents
   * - ``scc.gds``
     - the routed layout. The SRAMs are the kit's abstract ``fakeregfile``
       and ``fakeram`` macros, which have no layout of their own, so they are
       empty cells in it.
   * - ``scc.lef``
     - outline, signal pins where the GDS has them (850 on M5 at the north
       and south edges in r11), ``VDD`` and ``VSS`` as the M9 straps, and
       obstructions on M1 to M8 over all of the outline but 2.1 µm at its
       west and east ends. M9 is left free for the chip's connection to the
       supply pins.
   * - ``scc_slow.lib``, ``scc_fast.lib``
     - timing views of the ``func`` mode at SS and FF, libraries
       ``scc_slow`` and ``scc_fast``
   * - ``scc.v``
     - the final netlist with the scan chains stitched
   * - ``scc_slow.spef``, ``scc_fast.spef``
     - sign-off's extraction of the routed block. One set of RC rules serves
       both corners, so the two files are the same.
   * - ``func.sdc``, ``shift.sdc``
     - the block's constraints for each mode, as signed off

The Liberty views come from the flow's abstract step (``write_timing_model``)
with the sign-off parasitics. Each is written in a session with only its own
corner loaded, because with both loaded the FF view gets the SS
clock-to-output. They are written from ``func.sdc`` without its
``set_driving_cell`` line. The timing model counts the driver of the clock
pin into every arc, and at the chip that pin is driven by the chip's own
tree. On r08 at SS that driver moved the arcs that we compared by 5 to
10 ps and put the latest ``core_clk`` insertion at 354.8 ps instead of
349.2 ps. Each library is named after its corner, so that a timer that loads
both can tell them apart.

Note that the views are nominal. ``write_timing_model`` leaves the SDC's
derates out, the 5% OCV and the SRAMs' 10% alike, so the chip's own derate
must cover the block's arcs. Each output has one clock-to-output arc, that of
its longest path, which the chip's hold analysis uses too. The views cover
``func`` only, and ``scan_in`` has no arc in them, because ``scan_en`` holds
the scan-in gates shut in that mode. Shift timing at the boundary is given
only by ``shift.sdc``. Both SDC files source the sign-off tool's ``sdc.tcl``
for ``at_mean_arrival``, so a chip flow without that tool must set those
budgets against the mean clock arrival itself.

The clock report under Clocks times the trees with ``func.sdc``, its derates
and the driver that it puts on each clock pin. The views leave both out, so
their clock tree paths differ from the report's figures.

.. list-table::
   :header-rows: 1

   * - clock
     - SS, earliest to latest
     - FF, earliest to latest
   * - ``core_clk``
     - 282.5 to 346.0 ps
     - 161.4 to 206.3 ps
   * - ``cfg_clk``
     - 304.6 to 331.2 ps
     - 174.9 to 194.4 ps
   * - ``rx_clk_i``, over all eight
     - 121.9 to 146.4 ps
     - 69.5 to 85.9 ps

The SRAM models (``fakeregfile_64x64``, ``fakeram_256x128``) have a typical
corner only. Every arc of the SS and FF views that passes an SRAM rests on
that model and is an estimate.

Reading the views back
----------------------

``make handoff-check`` reads the views as the chip would and fails on any
miss. In OpenROAD it reads the kit's technology, cell and macro LEFs with the
block's LEF and links a top (``tests/cases/handoff_top.v``) that holds ``scc``
as a black box. Every port of ``scc.v`` must then be a pin of the LEF and the
reverse, every master of the netlist must have a LEF, signal pins must lie on
M1 to M7 at the outline's edge, ``VDD`` and ``VSS`` must be on M9 alone, and
M1 to M7 must carry obstructions. Both Liberty files are loaded into the
timer, then read line by line, and a group or attribute that the check does
not know fails it. Each view must hold every port, and each budgeted port's
arcs against its clock are compared with its budget from
``signoff/scc.limits.toml``, with its clock and reference from ``func.sdc``,
whose delays must equal the budgets. A
budget counted from the mean clock arrival takes the midpoint of the view's
clock tree paths as that arrival, and an arc may miss by 5 ps at most, the
room for that estimate. Ports without an arc must be unread inputs or
constant outputs in ``signoff/scc.toml``, or ``scan_in``. The SPEF headers
must name ``scc`` and every port. A KLayout script then compares every LEF
pin with the GDS pin shape and label at the same place, and the outline with
the GDS's.

On the r11 views the check passes, with these least margins.

.. list-table::
   :header-rows: 1

   * - arcs
     - SS
     - FF
   * - lane input setup, against ``rx_clk_i`` at the pin
     - 1965.2 ps
     - 2015.7 ps
   * - lane input hold
     - 216.4 ps
     - 211.6 ps
   * - AXI4-Lite input setup, against the mean ``cfg_clk`` arrival
     - 517.4 ps
     - 771.4 ps
   * - AXI4-Lite input hold
     - 120.8 ps
     - 52.2 ps
   * - ``core_clk`` outputs (``ddc_*``, ``scan_out[31:9]``), max
     - 21.2 ps (``scan_out[13]``)
     - 90.0 ps
   * - ``core_clk`` outputs, min
     - 106.8 ps
     - 45.6 ps
   * - ``cfg_clk`` outputs, max
     - 834.1 ps
     - 988.9 ps
   * - ``cfg_clk`` outputs, min
     - 119.3 ps
     - 54.5 ps
   * - lane clock outputs (``scan_out[7:0]``), max
     - 2792.4 ps
     - 2917.6 ps
   * - lane clock outputs, min
     - 171.2 ps
     - 80.8 ps

These margins are the views' own and are not sign-off's slack. r11's
sign-off gave ``scan_out[13]`` 19.6 ps of setup slack at SS and
``s_axi_wstrb[0]`` 27.3 ps of hold slack at FF, where the views leave
52.2 ps. ``make handoff-check-bad`` runs the check on copies with one fault
each (a LEF pin removed, a Liberty group that the check does not read, a
Liberty port removed, a missing SPEF, and budgets with 270 ps more
``core_clk`` uncertainty), and each must fail with its reason.

Status
======

Release 1.3 is routed to GDS at ``DIFF_TAPS`` = 7 (run r20,
``runs/r20_release_1_3_signed_off.rst``): 89,684 cells, 9.50% of them
SLVT, and 32 scan chains of 137 to 466 flops. Setup and hold are met at every
corner in both modes (+25.0 ps of setup at ``scan_out[28]``, +5.8 ps of hold
at FF), the static drop is 2.04%, DRC and the LVS trace are clean, and every
gate-level run passes. The Gray pointer buses, the release latency, the
starting utilization (52.82%) and the clock trees (``core_clk`` latest
328.4 ps at SS) meet their targets. The sign-off passed all 29 of its
checks, and ``signoff run --release`` all 30.
