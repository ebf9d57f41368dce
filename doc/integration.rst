================================
Evaporite-SCC integration notes
================================

``scc`` is one flat hard block in ASAP7 that takes the eight 64b/66b lanes of
one RF ADC and hands eight corrected samples per 1.0 GHz cycle to the DDC.
The receiver places four of them, one per ADC. Its ports and registers are
specified in ``interface.rst`` and its design in ``specification.rst``. These
notes give what the chip needs to place, clock, power and test it.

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
     - same generator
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
synchronizers between them. The block's constraints define both at their pins
with coincident edges, so the chip must deliver them aligned there. Any skew
between the two pins is for the chip's own timing run to cover, with the
block's Liberty view. ``cfg_clk`` comes in on its own pin, and the block
derives no clock.

The lane clocks are crossed by synchronizers inside the block and need no
relation to anything. A lane clock may stop, and the block then takes that
lane out of the stream (``interface.rst``, Lane loss).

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

Resets
======

The resets (``core_rst_n``, ``cfg_rst_n`` and ``rx_rst_n_0`` to
``rx_rst_n_7``) are asynchronous and active low, and each is synchronized
inside the block in its own domain. They may be asserted and released in any
order, alone or together. Their minimum lengths and what each does alone are
in ``interface.rst`` (Resets). A lane reset acts only while its ``rx_clk_i``
runs, so the PHY's clock must be running for the whole minimum length. In
scan, ``scan_mode`` holds every reset inactive inside the block.

After its reset a lane locks within about 66 blocks, and the release follows
within about 36 blocks of the last lock, so the stream starts about 0.4 µs
after the last lane reset ends. Samples pass uncorrected until software has set
``PILOT`` and ``LOOP_SHIFT``, enabled the loop with ``LOOP_EN`` and the first
waveform has been swapped in (``WAVE_VALID``).

Pins
====

.. list-table::
   :header-rows: 1
   :widths: 20 56 24

   * - edge
     - ports and order
     - count
   * - south, west half
     - one group per lane, lane 0 westmost. Each group holds
       ``rx_data_i[65:0]``, ``rx_valid_i``, ``rx_clk_i`` and ``rx_rst_n_i``
       in the PHY row's pin order, with ``rx_clk_i`` in the middle of the
       group.
     - 8 x 69 = 552
   * - south, east part
     - ``ddc_data[127:0]`` and ``ddc_valid`` in the DDC's pin order, phase 7
       (``ddc_data[127:112]``) westmost
     - 129
   * - north
     - ``core_clk``, ``core_rst_n``, ``cfg_clk``, ``cfg_rst_n``,
       ``scan_clk``, ``scan_mode``, ``scan_en``, ``scan_in[31:0]``,
       ``scan_out[31:0]`` and the AXI4-Lite slave ``s_axi_*``
     - 153

The block's outline is a 5:2 rectangle with its long side south. The first
placed run gave a die of 281.07 by 115.02 µm around a core of 276.75 by
110.70 µm, sized for 53% starting utilization (``specification.rst``,
Floorplan). The outline follows the cell count, so it can still change, and
the LEF gives the final figure and each pin's place.

Port timing
===========

Budgets are those of ``signoff/scc.limits.toml``. Lane inputs count from
``rx_clk_i`` at the block's pin, so the PHY's timing at the boundary can be
compared with them directly. All other budgets count from the mean arrival of
their clock at the block's registers, so the chip balances its own registers
against the block's insertion delay, which the Liberty view carries.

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
   * - ``scan_*``
     - func, shift
     - input and output, 0 min, 0.8 ns max
     - mean ``scan_clk`` arrival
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
M9 straps of the block's grid, and the chip connects to them from above.
Signals use M1 to M7, and M8 and M9 carry power only, so the chip may route
nothing but power over the block on those layers.

The block's own static IR drop is held to 3% of the supply on each rail,
measured from its M9 pins, with 2 mW for each of its eight register files and
5 mW for each of its two waveform banks. In the chip the drop from the bumps
to these pins adds to the block's own, so the chip's total budget must be
shared out between the levels, with 3% of it kept for the block. The block's
total power comes from the testbench's sustained workload and has not yet
been measured.

Scan
====

The block has full scan on 32 chains, each in one clock domain.

.. list-table::
   :header-rows: 1

   * - chains
     - domain
   * - 0 to 7
     - lane 0 to lane 7, ``rx_clk_0`` to ``rx_clk_7``
   * - 8
     - register block, ``cfg_clk``
   * - 9 to 31
     - core, ``core_clk``

For shift, ``scan_mode`` and ``scan_en`` are both 1. ``scan_mode`` is static
for the whole test, selects ``scan_clk`` for every clock tree, and holds the
resets inactive. ``scan_en`` shifts the chains and opens the clock gates.
Shift is timed at 100 MHz. Capture is not a timed mode of this block. The
chains are stitched in the layout, so the RTL's ``scan_out`` is 0. The scan
flops have only an inverting output, so each chain inverts at every flop, and
the pattern tool takes the chains' order and lengths from the final netlist.
In functional operation both pins must be 0.

Hand-off views
==============

``make handoff`` collects these views of the routed design in
``build/handoff``. They were last built from run r05.

.. list-table::
   :header-rows: 1
   :widths: 18 82

   * - view
     - contents
   * - GDS
     - the routed layout. The SRAMs are the kit's abstract ``fakeregfile``
       and ``fakeram`` macros, which have no layout of their own, so they are
       empty cells in it.
   * - LEF
     - the abstract: outline, signal pins on the south and north edges, M9
       supply pins, and routing obstructions
   * - Liberty
     - one per corner, SS and FF, each written in a session of its own, so
       that the FF view keeps its own clock-to-output. They are written with
       the block's own SDC, whose driving cell on every input is counted into
       the input arcs
   * - netlist
     - the final Verilog netlist with the scan chains stitched
   * - SPEF
     - the routed block's extracted parasitics, from sign-off's extraction
       (one set of RC rules serves SS and FF)
   * - SDC
     - the block's constraints, one file for each mode (``func`` and
       ``shift``)

Every timing figure that involves the SRAMs rests on their typical-only
models, derated by 10%, and is an estimate.

Status
======

The block is routed to GDS at ``DIFF_TAPS`` = 7 (run r08,
``runs/r08_scan_in_gates.rst``): 80,373 cells on a die of 275.67 by
112.86 um, 7.92% SLVT cells, 32 scan chains of at most 405 flops, each
entered through a gate that ``scan_en`` opens, so ``scan_in`` reaches no
register in ``func``. Setup is met at every corner, the static drop is 2.06%,
DRC and the LVS trace are clean, and every gate-level run passes. The full
sign-off leaves hold open on the ``scan_in`` paths in ``shift`` (-72.1 ps at
SS) and on three register paths in ``func`` (-2.4 ps at FF), slew on one net
(334 ps against 320 ps) and a port buffer on four ``scan_in`` pins. No figure
in these notes is signed off, and ``signoff/pending`` lists what is open.
