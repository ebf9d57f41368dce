=======================================================
r13: where release 1.1's power, area and hold cells go
=======================================================

r13 builds nothing. It reads release 1.1 as signed off in r12 (the
database ``r11_eco_v1_1/6_final.odb`` and its judge's output in
``build/signoff/v1_1``) and r11's clock tree step before repair
(``r11/4_1_cts_balanced.odb``), to set each fix of release 1.2 against the
share that it can move. The breakdown targets are ``make physical-breakdown
FLOW_VARIANT=r11_eco_v1_1 SIGNOFF_OUT=build/signoff/v1_1``; each report
checks its sums against sign-off's figures, and each has a twin on a bad
input that must fail (``make physical-breakdown-bad``).

Power
=====

Sign-off's 107.24 mW is the workload's power at TT. Of it, 26.0 mW are the
configuration's figures for the ten SRAMs (``[power.macro_mw]``), which it
adds to their typical-only models' 33.7 mW, so 47.6 mW are in the cells that
layout can change. The 5% goal (101.8 mW) asks 5.4 mW of those, or 11%.

.. list-table::
   :header-rows: 1

   * - group
     - cells
     - internal (mW)
     - switching (mW)
     - total (mW)
   * - clock network
     - 2,679
     - 6.53
     - 4.58
     - 11.11
   * - of which dummy loads
     - 1,109
     -
     -
     - 1.76
   * - registers
     - 11,137
     - 14.56
     - 3.03
     - 17.62
   * - combinational
     - 68,452
     - 9.67
     - 9.10
     - 18.84
   * - of which hold-fix cells
     - 6,502
     - 0.45
     - 0.29
     - 0.74
   * - of which repair buffers
     - 2,948
     - 0.43
     - 2.26
     - 2.70
   * - SRAMs, models and configuration
     - 10
     - 32.33
     - 0.04
     - 59.67
   * - in all
     -
     -
     -
     - 107.24

The clock network is the part that layout moves most. The tree builder
chose BUFx8 for every leaf cluster (about 1,240 leaves of nine or ten
registers, 5.2 mW of internal power in BUFx8 alone) and balanced its
branches with 1,109 dummy loads (1.76 mW, 130.5 um2). The registers' power
is almost all their clock pins, and the hold cells' 0.74 mW is small.

Cells and area
==============

.. list-table::
   :header-rows: 1

   * - kind
     - cells
     - area (um2)
   * - register
     - 11,137
     - 4,059.4
   * - clock buffer or inverter
     - 1,549
     - 274.9
   * - clock dummy load
     - 1,109
     - 130.5
   * - clock gate and mux
     - 21
     - 4.4
   * - hold-fix cell
     - 6,502
     - 474.0
   * - tie
     - 525
     - 23.0
   * - repair buffer
     - 2,948
     - 292.3
   * - logic
     - 58,477
     - 6,412.0
   * - placed cells
     - 82,268
     - 11,670.4

The area goal (11,087 um2) asks 583 um2. The hold cells, dummy loads and
clock leaves together hold about 880 um2; the rest must come from the logic
and repair buffers.

Hold cells
==========

``scripts/hold_buffers.tcl`` now counts every cell that a hold fix added,
whatever its name or master: 6,480 ``hold*`` cells of the tree step (6,090)
and global route (390), 21 ``port_hold_*`` and one ``eco_hold_*``, 6,502 in
all, equal to the repair logs' totals. All are BUFx2_ASAP7_75t_R.

.. list-table::
   :header-rows: 1

   * - class of the chain (source to first load)
     - cells
   * - register to logic
     - 1,973
   * - input port to logic
     - 1,441
   * - register to scan input
     - 1,432
   * - logic to SRAM input
     - 779
   * - logic to register data
     - 581
   * - ``scan_in`` port to its gate
     - 90
   * - reset port to register data
     - 34
   * - other
     - 172

The chain classes name the first cells only. The endpoints tell more.
``scripts/hold_endpoints.tcl`` lists the endpoints that the tree step's
repair finds under its 10 ps margin, on ``4_1_cts_balanced.odb`` with the
flow's constraints and placement estimate (``make hold-endpoints
FLOW_VARIANT=r11 HOLD_ENDPOINTS_CONFIG=flow/config.mk
HOLD_ENDPOINTS_ODB=build/flow/results/asap7/scc/r11/4_1_cts_balanced.odb``):
2,748 of them, each at its worst clock and corner.

.. list-table::
   :header-rows: 1

   * - endpoints under the margin (ps of slack)
     - below -10
     - -10 to 0
     - 0 to 10
     - in all
   * - register to SRAM input
     - 672
     - 58
     - 109
     - 839
   * - register to scan input (SI)
     - 68
     - 154
     - 1,007
     - 1,229
   * - lane data pin to D, under scan_clk only
     - 532
     - 4
     - 0
     - 536
   * - register to D
     - 0
     - 1
     - 56
     - 57
   * - other ports (AXI, scan_in, resets)
     - 76
     - 6
     - 5
     - 87

Three causes follow.

* The SRAM inputs hold for 50 ps after their clock at every corner, and the
  balance step hung each SRAM clock pin at its tree's mean (it landed 5 to
  21 ps after it at FF). Their write and address setup had over 600 ps to
  spare at SS. These endpoints took about 2,700 cells, three or more each
  (most of the ``register to logic`` chains end at an SRAM behind the
  inverter that every QN needs). Clocking the SRAMs ahead of their tree
  moves them.
* The 536 lane data pins reach only D pins of the lane receive registers.
  In shift, ``scan_en`` holds every scan flop on SI, so these hold checks
  stand for nothing, while in func the same paths keep 0.2 ns of hold.
  They took 1,441 cells.
* The scan hops QN to SI are short, and 1,007 of their 1,229 endpoints lie
  under the margin only. They took about 1,570 cells. The margin of 10 ps
  stands (release 1.1 read 1.8 ps at FF on SRAM pins that the flow had
  repaired to it), so only the chain order against the tree can move them.

Release 1.1's lowest hold figures at sign-off were scan_in[6] (+0.9 ps,
shift SS, repaired to 15 ps by the port step), rx_rst_n_3 (+4.6 ps), SRAM
address and data pins (+1.8 to +5.5 ps at FF) and one core to cfg_clk path
(+3.1 ps). These set where release 1.2 needs more margin than the flow's.

Plan
====

.. list-table::
   :header-rows: 1

   * - fix
     - what it can move
   * - SRAM clock pins 40 ps (core tree) and 55 ps (lane trees) ahead of the mean at SS, within the 80 ps skew limit
     - most of about 2,700 hold cells
   * - lane data pins' hold in shift excepted, with a proof (``release_1_2/shift_data_pins.tcl``)
     - about 1,400 hold cells
   * - BUFx4 leaf buffers and no dummy loads
     - about 4 mW and 220 um2
   * - port hold step to 30 ps, SRAM clock pins and core to cfg_clk paths repaired with 10 and 5 ps more uncertainty, in the flow only
     - hold at sign-off, at the cost of some cells
   * - power recovery on the repaired netlist
     - area and power of the logic, within setup slack
