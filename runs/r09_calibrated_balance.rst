=====================================================
r09: clock balance on calibrated wires, scan-in fixes
=====================================================

r09 is the flow of commit 10aecfa (the variant ``r09``), built by ``make
final FLOW_VARIANT=r09`` from r08's synthesis and floorplan, whose inputs did
not change. It answers each class of r08's misses at its cause in the flow.

Causes and fixes
================

Clock balance on the placement estimate
   On r08's routed database the flow's estimate (M5 figures for clock wires)
   put the core tree's mean arrival 12% (func) and 17% (shift) above
   sign-off's extraction at SS, and the other trees 4 to 8% above. cfg_clk and
   the lane trees in shift, balanced against the core on that estimate,
   landed 38 ps and 43 to 66 ps after it. We measured the same database with
   the clock wires at M4, M5, M6 and M7 figures against the extracted SPEF:

   .. list-table::
      :header-rows: 1

      * - estimate, SS
        - core, func
        - cfg, func
        - lanes, func
        - core, shift
        - cfg, shift
        - lanes, shift
      * - clock wires at M5
        - 384.7
        - 398.9
        - 166 to 173
        - 541.2
        - 562.1
        - 550 to 570
      * - clock wires at M7
        - 359.5
        - 389.8
        - 160 to 165
        - 493.9
        - 533.6
        - 519 to 540
      * - extracted (sign-off SPEF)
        - 344.7
        - 384.4
        - 158 to 165
        - 464.4
        - 518.7
        - 507 to 531

   The routed tree runs on M4 to M7 with double spacing, and M7's figures come
   within 4 to 6% on the core tree and 0.5 to 3% on the others. The balance
   step now measures with them, and aims cfg_clk at 0.97 and the lane trees
   in shift at 0.96 of the core mean for the remaining bias.

Lane inputs in shift
   237 of r08's 269 shift hold misses at SS were ``rx_data_*`` inputs into
   the lane receivers, a direct result of the late lane trees. Besides the
   balance, the flow now repairs shift port hold 15 ps beyond the budget
   (``flow/shift_ports.sdc``).

``scan_in`` through the gates
   The flow times both modes in one session with ``scan_en`` free, so repair
   kept the functional 0.8 ns budget of ``scan_in`` through the scan-in gates.
   It refused the delay cells that shift hold needed there (they would break
   that budget's setup) and removed four port buffers to shorten the paths,
   which failed ``port_buffers``. The flow's SDC now cuts the functional
   clocks' paths through the gates' data pins, with the reason written
   beside it: in ``func`` sign-off holds ``scan_en`` at 0, so the gates pass
   no functional data. The stitch gives every ``scan_in`` pin a BUFx4 of its
   own (``buffer_ports`` skips these unread ports), kept dont_touch until the
   clock tree step frees it for hold repair (RSZ-3009 stopped the first try).

Slew
   The 334 ps net of r08 runs 52 um from an AOI211x1 to its CORDIC flop. At
   global route repair_design estimated it under 288 ps and fixed 12 other
   nets. The flow's slew margin went from 10% to 20%.

ECO route
   On r08 the route of the touched nets alone stood at 1.3 million violations
   in its first pass. The ECO route now destroys every signal wire and routes
   the block again on the incremental global route's guides. On r08's ECO
   database (1,277 changed cells) that route went 24,335, 3,477 and 2,534
   violations in its first three passes, a normal full route. It was stopped
   there, after 2 hours beside r09's flow, to free memory for r09's detailed
   route, so no ECO result of r08 exists.

Stages
======

Placement and the clock tree step ran from r08's floorplan. After the tree
builder the balance step measured the core taps at 321 to 365 ps (M7
figures), put 8 buffers on cfg_clk and 2 to 4 delay cells on each lane's
``scan_clk`` input. Repair then met the flow's hold at both corners with
4,691 cells (r08: 4,658) and 34 port delay cells, and left one setup miss
of -22 ps at ``scan_out[31]``. Global routing had no overflow (M2 34%, M3
29%), and its repair buffered 23 slew nets and added 285 hold cells, with
setup at -1.4 ps on ``scan_out[31]`` by the estimate. Detailed routing took
110 minutes beside a CI run and the ECO experiment above, and converged to
0 violations.

Sign-off
========

The first ``signoff run signoff/scc.toml -D variant=r09 --record -j 8`` was
cut off after 14 checks, because its process group was ended together with a
``make eco`` that had started to rebuild the variant. What it judged:

.. list-table::
   :header-rows: 1

   * - check
     - r08
     - r09
   * - setup, func SS / TT / FF (ps)
     - +4.9 / +51.5 / +71.2
     - +0.5 / +40.4 / +61.9 (``scan_out[31]``)
   * - hold, func SS / TT / FF (ps)
     - +15.8 / +5.2 / -2.4
     - +18.2 / +6.6 / -1.5 (5 SRAM input pins)
   * - hold, shift SS / TT / FF (ps)
     - -72.1 / -43.0 / -29.7
     - +2.1 / +4.2 / -1.5 (the same 5 pins)
   * - slew over 320 ps at SS
     - 2 pins, 334 ps
     - 2 pins, 333 ps (the same net)
   * - ``port_buffers``
     - 4 ``scan_in`` pins without a buffer
     - passes
   * - design, structure, equiv, crossings, lvs, grid, placement, size,
       parasitics, corners, coverage
     - pass
     - pass

The five hold misses sit on SRAM input pins (lane 4 ``raddr_in[1]`` and
``[2]``, bank 1 ``addr_in[1]`` and ``[2]``, lane 2 ``wdata_in[33]``), -3.0
ps in all, where the flow's 5 ps hold margin fell short of extraction. The
slew net is r08's: a 52 um M6 wire from an AOI211x1, which the placement
estimate reads at 229 ps and extraction at 333 ps. Its inputs also arrive
slower under extraction (173 ps against the estimate's), so the 20% margin
did not reach it. Both are left to the ECO stage. Setup at SS has only 0.5 ps
on ``scan_out[31]``, the east end of the last core chain.

A second full run, ``signoff run signoff/scc.toml -D variant=r09 --out
build/signoff/r09 --record -j 6`` beside the ECO route, judged every check and
wrote ``runs/signoff.csv``. Its verdict was SIGNOFF OPEN: 26 checks passed,
and all that failed is on ``signoff/pending`` (the hold and slew items
above, with the same figures). DRC had no marker beyond the stock block's,
LVS, IR drop (2.06%, 14.4 mV), power (107.0 mW in the workload), bench (12
runs), gate-level simulation (24 of 24), mutants, routing and clocks passed.

On that run's database and parasitics the project's own scripts pass:
``make scan-shift`` (32 chains, 11,137 flops, lengths 137 to 405), the Gray
report (worst spread 99.9 ps and delay 162.1 ps at SS, 51.2 and 83.5 ps at
FF), the utilization report (53.13% at the floorplan, SLVT 7.90% of 80,548
cells) and the release latency (11 cycles in 700 releases at 0 and 64 ns of
lane skew, on the RTL and the routed netlist). ``doc/gray_report.rst`` and
``doc/latency.rst`` were made again from these reports.

Hold buffers of the clock tree step, by ``scripts/hold_buffers.tcl`` on
``4_1_cts.odb``:

.. list-table::
   :header-rows: 1

   * - class
     - r08
     - r09
   * - register to logic
     - 1,428
     - 1,392
   * - input port to logic
     - 1,240
     - 1,211
   * - register to scan input
     - 753
     - 681
   * - logic to SRAM input
     - 723
     - 711
   * - logic to register data
     - 424
     - 581
   * - ``scan_in`` port to its gate
     - 28
     - 63
   * - reset port to register data
     - 34
     - 26
   * - other
     - 28
     - 26
   * - in all
     - 4,658
     - 4,691

Clock trees
===========

``scripts/clock_report.tcl`` with the sign-off parasitics of the first run,
every report passing:

.. list-table::
   :header-rows: 1

   * - figure
     - r08
     - r09
   * - core_clk skew, SS / FF
     - 47.7 / 28.0 ps
     - 44.7 / 36.2 ps
   * - core_clk insertion, latest at SS
     - 345.3 ps
     - 339.4 ps (limit 350)
   * - lane trees, latest at SS
     - 159 to 170 ps
     - 159 to 170 ps (limit 200)
   * - cfg_clk mean less core_clk mean, SS / FF
     - 38.2 / 20.3 ps
     - 13.7 / 6.6 ps (limit 30)
   * - scan_clk skew over all trees, SS / FF
     - 98.7 / 43.8 ps
     - 57.4 / 43.8 ps (limit 80)

In shift at SS the core tree's mean is 428.5 ps and the lane trees' 433.7 to
452.0 ps, against 433 and 473 to 495 ps in r08.

ECO
===

``make eco FLOW_VARIANT=r09``, with its own extraction and each mode's
sign-off SDC, found func setup at +0.6 ps and hold at -1.5 ps, and added 559
hold delay cells (every endpoint under 8 ps) and buffers on the slew net; in
shift it added 19 more. The slew fix buffered the same net three times in
each session, because the net keeps its old extracted wire after
``insert_buffer``, so six buffers stand in series at the AOI211x1. The path
has 197 ps of setup, so this costs nothing at sign-off, and ``eco_fix.tcl``
now changes each driver once. The route session legalized the 584 new or
changed cells among locked ones and destroyed every signal wire for a full
detailed route on the kept guides.

The route converged to 0 violations in 8 passes and 115 minutes, with no
antenna violation, and ``make eco`` finished with the report and GDS steps.
``signoff run signoff/scc.toml -D variant=r09_eco --out build/signoff/full
--record -j 12`` was started on the result and read, up to its timing
checks, before this stop:

.. list-table::
   :header-rows: 1

   * - check
     - r09
     - r09_eco
   * - hold, both modes
     - -1.5 ps at FF on 5 SRAM pins
     - passes
   * - slew over 320 ps
     - 2 pins, 333 ps
     - none
   * - setup, func SS
     - +0.5 ps (``scan_out[31]``)
     - -27.3 ps (``scan_out[31]``)
   * - ``lvs`` opens
     - none
     - 143 nets
   * - ``parasitics``
     - passes
     - 143 nets without or with partial parasitics at each corner

The fixes worked, but the route did not. 143 nets that the fix sessions
created are open (for example ``eco_hold_func_net111529``, from
``eco_hold_func_111530/Y`` to ``u_registers.s_axi_rdata[27]`` D). In the DEF
these nets carry no routing at all, and the router reported 0 violations, so
it never saw them: the incremental global route most likely gave them no
guide. Since the session destroys every wire anyway, the next step is a full
``global_route`` after legalization in place of the incremental one, which
has not been tried yet. The full reroute also moved ``scan_out[31]``'s path by 28 ps,
as the 0.5 ps of margin had warned. The timing figures of r09_eco are not
final, because 143 nets had no parasitics. The sign-off run was not waited
for beyond these checks, and the project's own scripts were not run on
r09_eco.
