=============
Design review
=============

The architecture was reviewed against the requirements before design work.
The review worked concrete cases through it and recomputed its budgets, and
each fault that it could show is a row below, R1 to R15. A second review of
the plan found S1 to S4. The fixes are in ``specification.rst`` and
``interface.rst``. The functional ECO of release 1.1 had a review of its
own, whose findings are E1 to E5, and the power and area recovery of
release 1.2 another, whose findings are P1 to P7. Four faults of release
1.1's function, F1 to F4, are mended in release 1.3, and the review of that
change found C1 to C4, which close this document.

Tests are runs of the top-level testbench, named by their ``+test=``
argument, as listed in ``tb/runs.list``. All twelve runs (``all_resets`` with
seeds 1 and 2) pass on the current RTL, so every finding that a run covers
has been checked. Layout findings are covered by records under ``runs/`` and
by sign-off checks. The first routed run with a full sign-off is r05
(``runs/r05_first_signoff.rst``).

.. list-table::
   :header-rows: 1
   :widths: 5 31 8 26 20 10

   * - id
     - failing case
     - severity
     - fix, or reason for none
     - covered by
     - status
   * - R1
     - A lane that leaves reset on block 31 never sees block 30, guesses the
       multiblock parity wrong and writes 32 entries off. With enough skew the
       release still fires, and that phase comes out 1,024 samples early with
       ``ddc_valid`` high.
     - serious
     - Acquire only on a complete 0, p, 1, 0 stream pattern with valid
       headers, confirm on the next multiblock's opposite parity, and drop
       lock when block 30 or 31 disagrees.
     - ``lock``, with each lane starting at each block of a multiblock,
       block 31 and a header error on block 30 included
     - passes
   * - R2
     - A lane clock stops, and the lane's lock and overflow logic stop with
       it. The core keeps a locked lane with a frozen pointer and replays
       stale blocks with ``ddc_valid`` high.
     - serious
     - The core drops a lane whose occupancy falls below 2 blocks or whose
       synchronized pointer stands still for 12 core cycles.
     - ``lane_fault``, lane clocks stopped for 400 ns and 24 ns, and the
       underflow of a lane running 5% slow
     - passes
   * - R3
     - After a core reset alone the pilot constants are cleared while
       ``PILOT`` keeps its value, so the estimator sees no pilot until the
       register is written again.
     - serious
     - ``PILOT`` is on a 125 MHz grid, and the NCO and constants come from a
       table indexed by it in every cycle.
     - ``loop_restart``, which checks that the loop learns again after a
       core reset alone
     - passes
   * - R4
     - A core reset alone ends while the lanes are locked. The release fires
       within cycles and the corrector applies an old, half-written or
       unknown bank.
     - serious
     - Each bank has a valid bit, cleared by a core reset and set when a fill
       completes. The corrector uses an error of zero while the active bank
       is not valid.
     - ``core_reset``, output checked against the model from the first
       valid sample
     - passes
   * - R5
     - With the pilot near 180 degrees against the NCO, a 1 ps spur makes the
       measured phase jump by a full turn, and the loop learns a false error
       of about 1 ns.
     - serious
     - Each window's phasor is rotated by the conjugate of its slow average
       before the CORDIC.
     - ``loop_restart``, pilot 179.8 degrees from the mixer's reference
     - passes
   * - R6
     - A pilot off the 125 MHz grid (1,007.8125 MHz) puts its mixing image
       beside a null of the 32-sample sum, and the loop learns 1.36 ps of
       false error at harmonic 4.
     - serious
     - ``PILOT`` is a multiple of 125 MHz, so the image falls on a null. The
       reference model gives 2.23 ps for the off-grid case at ``LOOP_SHIFT``
       12 and 1.59 ps at 13, the reset value from release 1.1.
     - ``no_spur``, two grid pilots with no spur and no harmonic learned,
       and ``workload`` with a second tone
     - passes
   * - R7
     - With lane trees at the 350 ps limit, all 536 lane input registers
       miss hold by about 109 ps at SS.
     - serious
     - Each lane tree is held to 200 ps of insertion at SS, mux included.
     - r04 and r05 clock trees (lane trees 138 to 152 ps mean at
       SS in r05), and sign-off ``timing`` hold on ``rx_data_*`` and
       ``rx_valid_*``
     - passes: no lane input misses hold at any corner in r05
   * - R8
     - With the pilot estimator in the east half, the cells there need about
       5,730 µm² beside the banks, 62% local utilization against 22% in the
       west.
     - serious
     - The estimator moves to the north band of the west half, fed by a
       pipelined copy of the corrected stream.
     - r05: cell density 45.1% in the west half and 41.3% in the
       east half after placement, no global-route overflow (16.3%
       of capacity), and sign-off ``placement``
     - passes
   * - R9
     - A bank flush with the north edge, fed only by M5 from the channel
       below, carries 7.1 mA per rail up to 84 µm and drops far more than
       21 mV.
     - serious
     - The M5 to M9 mesh continues over the macros.
     - sign-off ``ir`` with 2 mW per register file and 5 mW per
       bank, fed at the M9 pins
     - passes: 14.4 mV, 2.05% in r05. The voltage map near the
       banks was not drawn
   * - R10
     - A lane locks at pointer 1 and raises its flag at 4. The release then
       reads address 0, which that lane never wrote.
     - serious
     - The lock flag rises only when the pointer reaches address 0 or 32
       after confirmation.
     - ``lock``, a lane locking just after a multiblock start while the
       others are locked
     - passes
   * - R11
     - At re-release a reader jumps from, say, address 45 to 0, flipping
       several Gray bits at once, and a lane can sample a false overflow.
     - minor
     - Readers are parked while the release is down, and lanes ignore the
       read pointer until the synchronized release flag rises. S4 makes the
       order exact.
     - ``lane_reset``, eight re-releases in random lane order
     - passes
   * - R12
     - Beyond about 27 blocks of skew no window exists, and the release waits
       with nothing reported.
     - minor
     - ``SKEW_ERROR`` is set after 1,024 cycles with every lane locked and
       no release.
     - ``lane_fault``, skew beyond the window and a read of ``SKEW_ERROR``,
       and the overflow of a lane running 5% fast
     - passes
   * - R13
     - Each error sample is indexed at the start of its 32-sample window,
       which misplaces harmonic 8 by 22 degrees.
     - minor
     - The index is aligned to the window's centre, an offset of 16 samples.
     - ``workload`` and ``loop_restart``, learned harmonics compared with
       the loop model
     - passes
   * - R14
     - After a ``PILOT`` write the NCO step, constants and scale change in
       different cycles, and windows measured with a mix of them reach the
       accumulator.
     - minor
     - All three switch in the same cycle, and the loop holds for one spur
       period. S3 makes the hold exact.
     - ``loop_restart``, ``PILOT`` written while the loop runs
     - passes
   * - R15
     - The case took a 0 ns minimum delay on the north edge against the pin
       and a 350 ps tree, so AXI and scan inputs would miss hold by 0.35 ns.
     - rejected
     - Those budgets count from the mean clock arrival at the registers, so
       hold needs only about 35 ps of path delay, which hold repair adds.
     - sign-off ``timing``, hold in ``func`` and ``shift`` and the port
       budgets on ``s_axi_*`` and ``scan_*``
     - closed (r11). The case showed up as misses on ``scan_in`` and the reset pins
       (r05, r06: -24.3 ps func FF, -96.3 ps shift SS). With the derates on
       both clock paths the func ``scan_in`` window did not fit a delay cell
       (r07), so scan data now enters through a gate that ``scan_en`` opens,
       and the reset pins pass. r08 left -72.1 ps in shift on ``scan_in``
       and lane inputs, because the flow still timed the functional budget
       through the gates and the lane trees landed late in shift. r09 cuts
       the functional clocks through the gates in the flow only and
       balances the trees on calibrated wire figures: every port path
       passes hold in both modes at SS and FF (r09). Closed in r11: sign-off
       passes hold in both modes at every corner, with +0.9 ps on
       ``scan_in[6]`` in shift at SS, after the ECO stage's one delay cell at
       lane chain 5's first flop
   * - S1
     - With a high pilot value (28 at 7 taps) the differentiator's gain at
       the pilot is 0.30, so the loop settles on a waveform 3.4 times too
       large and overcorrects every other tone.
     - serious
     - ``PILOT`` accepts only values at which the differentiator's gain is
       within 1%, 1 to 11 at 7 taps, and sets ``PILOT_REJECTED`` for others.
     - ``no_spur`` for the refused values, ``workload`` for the correction of
       a second tone
     - passes
   * - S2
     - After a lane clock stops and returns, the buffers could release with
       that lane's stale samples.
     - serious
     - A stopped lane gets a relock request held until its lock flag falls,
       and is out until it locks afresh.
     - ``lane_fault``, a stopped lane that returns
     - passes
   * - S3
     - After a ``PILOT`` change the loop resumes while the slow average still
       holds the old pilot's phase, so its first updates are large and wrong.
     - minor
     - The average restarts on the first complete window with the new pilot,
       and the loop holds for one spur period after it.
     - ``loop_restart``
     - passes
   * - S4
     - After a drop or a core reset a lane can sample the read pointer's jump
       to 0 before it sees the release flag fall, and report a false
       overflow.
     - serious
     - The release flag falls first. The read pointer is held for 32 core
       cycles, then cleared, and 32 more cycles pass before a release. The
       lanes qualify the flag for four lane cycles.
     - ``lane_reset``, ``core_reset`` and ``all_resets``
     - passes

Functional ECO (release 1.1)
============================

The plan of release 1.1, in which ``LOOP_SHIFT`` resets to 13 by a
functional ECO on the release 1.0 layout, was reviewed once against the
sign-off command's documentation and the project as released. Its findings
are E1 to E5.

.. list-table::
   :header-rows: 1
   :widths: 5 31 8 26 20 10

   * - id
     - failing case
     - severity
     - fix, or reason for none
     - covered by
     - status
   * - E1
     - Judged from inside a patched copy under ``build/``, ``lock`` finds no
       lock to compare, ``record`` writes a file that is never committed,
       and the hand-off reads release 1.0's parasitics. Judged from the
       root with the 1.0 design file, ``rtl`` and the bench judge the 1.0
       RTL.
     - serious
     - ``signoff/scc_v1_1.toml``, run from the root under the name
       ``scc_v1_1``, whose design file ``eco/design.json`` lists the patched
       copy's RTL and bench. Its rows in ``runs/signoff.csv`` are committed,
       and ``make handoff`` reads its parasitics.
     - Run r12: ``make judge-v1_1 FLOW_VARIANT=r11`` from the root gave
       SIGNOFF PASS with ``lock`` compared (1 of 1) and wrote 16 rows named
       ``scc_v1_1``; ``make release-v1_1`` then compared them in ``record``.
       ``make handoff`` read ``build/signoff/v1_1/parasitics``
     - passes
   * - E2
     - ``make signoff`` judged with ``--record``, which leaves the record
       check out and overwrites r11's rows, so a drifting rebuild went
       unseen, and nothing compared the netlist.
     - serious
     - The 1.0 judge runs without ``--record``, and ``make netlist-check``
       compares the synthesized 1.0 netlist with ``runs/r11_netlist.sha256``.
     - The 1.0 judge of this session's rebuild of r11 (``make judge-1_0
       FLOW_VARIANT=r11``): SIGNOFF PASS with ``record`` comparing 18
       figures with r11's rows; ``make netlist-check`` and its failing twin
       ``netlist-check-bad``
     - passes
   * - E3
     - The bench already has 12 runs, the most that ``design`` accepts, so a
       thirteenth run for the new reset value fails CI.
     - serious
     - The workload relies on the reset value, reads 13 back and checks the
       learned harmonics against the bench's loop model at 13. The reset
       readback of every run expects 13.
     - ``make bench-v1_1-bad``: the 1.1 bench on the 1.0 RTL fails all 12
       runs at the readback, and the workload also at harmonic 1
     - passes
   * - E4
     - Bit 0's reset value goes from 0 to 1. Swapping its reset gate removes
       a start cell, which ``placement`` counts; a ``nets_rerouted`` ceiling
       taken from the change list alone fails because the router moves
       neighbours; a whole-block reroute as a fallback moves the +0.9 ps
       shift hold with no hold fix after it.
     - serious
     - The change only adds one AO21, so nothing is listed under
       ``except``. The touched nets are routed alone with every other net
       held, and the ceiling on rerouted nets (5) comes from the stage's
       route, which also moved one neighbour. No whole-block reroute was
       needed, so shift hold is not moved.
     - Run r12's judge: ``frozen`` 6 of 6, ``goals`` 9 of 9 with
       ``cells_added`` 1, ``cells_moved``, ``cells_removed`` and
       ``cells_resized`` 0, ``nets_rerouted`` 5; worst hold +0.9 ps (shift
       SS) and +1.8 ps (FF), as in 1.0
     - passes
   * - E5
     - CI kept 1.0's mutants and coverage and added only the patched copy's
       bench, so the 1.1 RTL's mutants and coverage were seen only in the
       hours-long ``make signoff``.
     - minor
     - CI runs the patched copy's function checks in full and 1.0's bench;
       1.0's mutants and coverage run in ``make signoff``.
     - ``make ci`` in a clean clone: ``scc_v1_1`` lock, design, bench,
       coverage and mutants, then ``scc`` lock, design and bench, beside the
       flow through placement: 1,479 s with a detailed route running on the
       same machine, and 1,259 s at commit d498f1a with nothing beside it
     - passes
   * - P1
     - Power ends above its goal (for example 103 mW against 101.8). The
       ``power_mw`` row gives SIGNOFF OPEN and ``--release`` fails, where
       the plan expected release 1.2 to pass.
     - serious
     - A goal still missed after three different, well-founded attempts
       stays in ``tb/pending`` with its best figure and cause, release
       1.2 is then not signed off, release 1.1 stays the released design,
       and the README says both.
     - Release 1.2's judges: r15 and r16 miss power (103.98 and 105.08
       mW), cell area and hold, which stand in ``tb/pending`` with
       their figures; the release run has not been made
     - open, as designed
   * - P2
     - One exception added to ``constraints/func.sdc`` or ``shift.sdc`` for
       1.2 changes release 1.0's ``exceptions`` figure (16 against the
       recorded 15) and fails its ``record``; one that names a cell only
       1.2 has stops the read.
     - serious
     - ``constraints/`` stays as released. Release 1.2 has its own pair,
       ``release_1_2/func.sdc`` and ``shift.sdc``, which source the released
       files, and its flow's additions are in ``release_1_2/flow.sdc``.
     - ``make signoff-1_1``'s judges, compared with r11's and r12's rows
     - open, not run in this release (the target takes about 5 h 40 min)
   * - P3
     - ``judge-v1_1`` ran with ``--record``, which writes rows and compares
       nothing, so a drifted rebuild of 1.1 would replace r12's rows
       without a failure.
     - serious
     - Both old judges run without ``--record`` (``SIGNOFF_RECORD`` is
       empty by default); the record is written only on request.
     - ``make signoff-1_1``, its ``record`` items compared
     - fixed, not run in this release
   * - P4
     - The hold goal's reason is a 4 to 6 ps loss inside the top, so a
       block signed off at +5.0 ps reads -1.0 ps in the receiver.
     - serious
     - The goal is ``hold_slack_ns`` at least 0.006. The flow keeps its
       10 ps margin and adds 10 ps on SRAM clock pins, 5 ps from core_clk
       to cfg_clk and 30 ps at the scan and reset ports, where release 1.1
       read less than the estimate.
     - Release 1.2's judge, ``goals``: +4.1 ps (r15) and +3.9 ps (r16) on
       core to cfg_clk paths in shift at FF, which the margin of commit
       c25199b covers in both modes
     - open, fix not yet built
   * - P5
     - ``make ci`` runs the function and flow branches side by side, and
       each function target of 1.1 starts with ``make v1_1-copy``, which
       empties ``build/v1_1``. A 1.2 flow that synthesizes from there loses
       its files.
     - serious
     - Release 1.2's sources are made by ``make v1_2-copy`` in
       ``build/v1_2``, which no other target empties or patches. The copy is
       patched in a folder of its own and synchronized by content, so two
       1.2 targets at once do not meet a half-patched file and an unchanged
       source keeps its date.
     - ``make ci`` in clean clones of 4613c99 (901 s) and 130562c
       (1,020 s), each with a detailed route of release 1.2 beside it
     - passes
   * - P6
     - Comparing Liberty with 1.1 on a fresh machine needs a 1.1 rebuild,
       about 4.5 hours beside 1.2's own build.
     - minor
     - The comparison uses 1.1's views where r12's build is at hand, else
       the port tables of ``integration.rst``.
     - The comparison in ``integration.rst``, against 1.1's views from
       r12's build, on r16's database
     - see ``integration.rst``
   * - P7
     - ``scripts/hold_buffers.tcl`` counted only ``hold*`` buffers, so port
       hold cells, ECO delay cells and HB delay cells went uncounted.
     - serious
     - The count takes every cell named ``hold*``, ``port_hold_*`` or
       ``eco_hold_*``, of any master, and checks each origin against the
       repair logs' insertion lines.
     - Run r13: 6,502 cells on r12's database, equal to the logs' 6,090,
       390, 21 and 1; ``make hold-cells-bad``
     - passes
   * - F1
     - A lane clock stops after a release and a core reset comes before it
       returns, or the stop lies inside a long core reset. The reset cleared
       the relock request or held the stop watch, so the lane rejoined the
       next release on its old count, one block late with ``ddc_valid``
       high.
     - serious
     - The stop watch and the relock request have no reset and run through
       a core reset.
     - ``lane_fault``: lane 2 stopped 240 ns before a 16-cycle core reset,
       lane 5 inside a 270-cycle one, each for 65 lost blocks; fails on
       release 1.1's RTL (run r17)
     - passes
   * - F2
     - At ``PILOT`` 1 with a waveform applied, the estimator measured
       -0.13 to -0.36 of the spur where the output held almost none, so the
       loop settled at about 88% of the spur. The odd words' 181/256 was
       five truncating shifts, and the correction's sign set the low bits.
     - serious
     - The scale is rounded once, as (181 x + 128) >>> 8, on the true value
       of each odd part.
     - ``no_spur``: the measured residual at ``PILOT`` 1 with the cancelling
       waveform applied, against the true one; fails on release 1.1's RTL
       (run r17)
     - passes
   * - F3
     - A tone on a null of the 32-sample sum, and the pilot's own image,
       carry the spur's sidebands beside a single null. With a -6 dBFS tone
       at 875 MHz and ``PILOT`` 1 the loop learned harmonic 7 with the
       wrong sign, and at 1.25 GHz the update of harmonic 6 was 54% in
       quadrature.
     - serious
     - The window is a 63-sample triangle, two 32-sample sums in cascade,
       whose nulls are double.
     - ``no_spur``: the update's part in quadrature at harmonic 6 with the
       1.25 GHz tone; the model's ``sidebands`` case; fails on release
       1.1's RTL (run r17)
     - passes
   * - F4
     - A lane reset cleared the lock flag and the Gray write pointer on one
       edge, so the core could take a mix of old and new pointer bits
       inside the release window while its lock flag synchronizer still
       read 1, and release and drop at once.
     - minor
     - The Gray register clears one lane cycle after the flag.
     - ``make lane-pointer``, the lane receiver alone in Icarus, and
       ``make lane-pointer-bad`` on a copy with the old clear, which fails
     - passes
   * - C1
     - The triangle window adds about 1,400 µm² of cells to the estimator,
       so the outline frozen at RTL freeze starts at 58.2% utilization,
       against 53% ± 0.5. Restoring 53% needs a die of about 34,000 µm² and
       a new footprint.
     - serious
     - The die limit is 34,400 µm². The core is 284.85 by 113.94 µm (die
       289.17 by 118.26 µm, 34,197 µm²), and the ports and each edge's pin
       order stay.
     - ``make physical``, utilization report, and sign-off ``goals`` and
       ``frozen`` on run r20
     - fixed
   * - C2
     - Crossing reasons claimed more than holds: the lock flag can be high
       for one lane cycle when a lane reset follows the lock, the underflow
       check reads the write pointer whatever the flag, a lane that drops
       lock can be in confirm when a one-cycle relock request comes, and
       release levels of 2 to 12 cycles occur too.
     - minor
     - Each reason in ``signoff/scc.toml`` names the short levels and jumps
       and why each is harmless.
     - sign-off ``crossings`` on run r18
     - fixed
   * - C3
     - A stop declared while the core is in reset sets no ``LANE_STOPPED``,
       because the status register is held in reset, while the interface
       said that every stop sets it.
     - minor
     - The interface says that such a stop sets no status bit.
     - ``lane_fault``, which checks that no sticky bit is set after the
       270-cycle reset
     - fixed
   * - C4
     - A stop shorter than 12 core cycles inside a core reset is not seen,
       and the lane is released without a fresh lock, while the reset's
       row promised a fresh lock after any stop.
     - minor
     - The row names stops of 12 core cycles or more, as Lane loss does.
     - none needed: Lane loss asks the PHY to keep every block across a
       shorter stop
     - fixed
