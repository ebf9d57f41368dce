=============================================
r11: scan_out paths repaired with margin, PASS
=============================================

r11 is the flow of commit 8d034fb (the variant ``r11``), built by ``make
signoff FLOW_VARIANT=r11`` from synthesis, at 8 threads. Its ECO stage (the
variant ``r11_eco``) and judge ran with the scripts of commit a8e7a9c, which
differ from 8d034fb only in the ECO's log (each endpoint under the hold
trigger is named) and in the files that ``make eco`` copies; the placed
database, which the judge's ``physical-bad`` reads, was copied into the ECO
variant by hand before the judge, as that commit's recipe does.

Cause and fix
=============

r10_eco missed setup by 2.0 ps at SS on ``scan_out[12]``. The ECO session's
extraction of r10 put the fifteen worst func setup endpoints at SS all on
``scan_out`` pins (from +1.6 ps), each a chain's last flop whose QN also
drives functional loads, then the port buffer, against the 0.8 ns output
delay. The flow had repaired them to 0 ps by its estimate, and a full reroute
moves them by a few ps. ``flow/flow.sdc`` now sets 825 ps on these ports, so
the flow repairs them 25 ps beyond the budget; sign-off's constraints keep
800 ps.

Stages
======

The clock tree step's repair found 19 ``scan_out`` endpoints short of the
825 ps budget (-110.9 ps at ``scan_out[27]`` by the estimate) and met them
with 20 buffers and 21 resized cells; it added 6,090 hold cells and the port
hold step 21. Global route had no overflow; its repair met 5 more
``scan_out`` endpoints by resizing, buffered 125 slew nets and added 390 hold
cells. Detailed routing converged to 0 violations in 61 minutes beside other
runs.

The ECO's func session found setup at +24.9 ps and hold at +2.6 ps and
changed nothing. The shift session found the same miss as on r10, -4.4 ps
at FF at the first flop of lane chain 5 (``g_lane[5].u_lane_rx.
write_pointer_gray[4]`` SI, behind ``scan_in_gate5``), and put one delay cell
there. The route session gave every net a guide and routed the whole block
to 0 violations in 53 minutes.

Sign-off
========

``make signoff``'s judge ran ``signoff run signoff/scc.toml -D
variant=r11_eco --out build/signoff/full --record``: **SIGNOFF PASS**, 28
checks passed, none failed; not applicable: frozen, antenna, rebuilt, levels,
faults, record.

.. list-table::
   :header-rows: 1

   * - figure
     - r10_eco
     - r11_eco
   * - setup, func SS / TT / FF (ps)
     - -2.0 / +49.0 / +77.5
     - +19.6 / +62.6 / +87.0 (``scan_out[13]``)
   * - setup between registers, func SS (ps)
     - not read
     - +68.6 (core reset synchronizer to a clock gate enable)
   * - hold, func SS / TT / FF (ps)
     - +26.4 / +12.3 / +2.2
     - +26.3 / +13.0 / +1.8 (lane 4 SRAM ``raddr_in[5]``)
   * - hold, shift SS / TT / FF (ps)
     - +3.1 / +4.5 / +2.2
     - +0.9 / +2.3 / +1.8 (``scan_in[6]`` at SS)
   * - setup, shift SS (ns)
     - +8.38
     - +8.39
   * - slew over 320 ps at SS
     - none
     - none
   * - placed cells, cell area
     - 82,261, 11,670 um2
     - 82,267, 11,670 um2
   * - power in the workload, IR drop
     - 107.2 mW, 2.06%
     - 107.2 mW, 2.06% (14.4 mV)

DRC had no marker beyond the stock block's (48,227 markers in 18 rules that
stock blocks break too), LVS and parasitics passed, bench 12 runs, gate-level
simulation 24 of 24, mutants 90% (27 of 30, 18 of 20 in control logic),
coverage 100% of lines and 99.6% of branches.

Release run and hand-off
========================

``signoff run signoff/scc.toml -D variant=r11_eco --release --out
build/signoff/release -j 7`` ran beside the judge and gave SIGNOFF PASS with
29 checks (the ``record`` check compared this run with ``runs/signoff.csv``).
``make handoff HANDOFF_VARIANT=r11_eco`` wrote GDS, LEF, Liberty at SS and FF,
netlist, SPEF and SDC in ``build/handoff``, and ``make handoff-check``
passed. Its least Liberty margins are 21.2 ps at SS and 90.0 ps at FF on
``scan_out[13]`` (output max against core_clk). ``make handoff-check-bad``
first failed on its tight-budget case: with 20 ps more core_clk uncertainty
r11's views still met their budget by 1.2 ps, so the case now adds 270 ps and
fails as it should. Every other bad copy failed for its own reason.

The project's scripts on r11_eco's parasitics (``make -k xcheck xcheck-bad
scan-shift scan-shift-bad physical physical-bad``) passed: four-state check,
scan shift through 32 chains (11,137 flops, lengths 137 to 405), Gray report
(worst spread 98.7 ps and delay 160.9 ps at SS, 50.3 and 83.2 ps at FF),
clock report (core_clk skew 46.2 ps and latest insertion 342.0 ps at SS,
``scan_clk`` over all trees 65.0 ps, cfg_clk 14.4 ps from the core mean),
utilization (53.13% at the floorplan, SLVT 7.74% of 82,267 cells) and
release latency (11 cycles in 700 releases at 0 and 64 ns on the RTL and the
routed netlist), and each bad twin failed.

Weak points
===========

Hold passes with little to spare: +0.9 ps in shift at SS on ``scan_in[6]``
into lane 6's read pointer synchronizer SI, and +1.8 ps at FF on an SRAM
address pin. The flow's estimate reads the long ``scan_in`` wires of the
lane chains slower than extraction does, so lane chain 5's first flop misses
shift hold after the flow in every build and the ECO stage, with its full
reroute of about an hour, is always needed. The flow's port hold step
measures these paths at the gate's input, not at the flop; measuring them at
the flop with a margin for that error is the next fix.
