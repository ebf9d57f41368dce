===========================
Evaporite-SCC specification
===========================

Evaporite-SCC removes the timing error that a periodic sampling-clock spur
puts on the samples of a direct-RF-sampling receiver. A companion ADC die sends
8 GS/s of 12-bit samples over eight 64b/66b lanes. The block aligns the lanes
into one stream of eight samples per core cycle, estimates the spur's timing
error from an injected pilot tone, learns that error as eight complex harmonics
in a slow loop, and subtracts the error times the signal's derivative from each
sample. It is built in ASAP7 at a 1.0 GHz core clock as one flat level,
``scc``, of about 78,000 placed cells and ten SRAMs. The receiver has four of
these blocks, one per ADC.

What can be seen at the ports and registers is specified in
``interface.rst``, and the testbench is written from it. This document says how
the block is built and derives its sizes and margins. Where a number is
already in ``interface.rst`` we refer to it rather than repeat it.

Operation
=========

Take one sample through the block. Lane 3 receives a block, checks its sync
header, descrambles it and writes its 64-bit payload to the address in its
elastic buffer that belongs to that block's place in the multiblock pair. All
lanes use the same addresses, so once every lane is locked the eight buffers
line up. The aligner then releases all eight buffers in one cycle. From that
cycle each reader takes one word every four core cycles and hands on one
sample per cycle, so the eight readers together give the corrector eight
consecutive samples, phases 0 to 7, in each cycle.

The corrector estimates each sample's derivative from its neighbours,
multiplies it by the spur's error at that sample's place in the 2,048-sample
spur period, and subtracts the product. After the pipeline's fixed latency
the first corrected word leaves on ``ddc_data``, and the stream then runs
without a stall.

A copy of the corrected stream goes to the pilot estimator, which measures the
pilot's phase every 32 samples, over a 63-sample triangle window, and converts
it to a residual timing error. The sideband accumulator integrates that residual into eight
harmonics, and the synthesizer turns them into a 2,048-point waveform in the
idle one of two waveform banks. The banks swap at the start of a spur period.
One pass round the loop takes a waveform computation of 16,408 cycles, so with
the loop enabled the applied waveform is refreshed every 65 spur periods
(16.6 µs). The sample stream is never held up by it.

``DIFF_TAPS`` sets the differentiator's length, odd from 5 to 11, and the
block is built at 7. Throughput is eight samples per cycle at any length. The
length sets the corrector's size and the highest pilot frequency that the
block accepts.

Units
=====

.. list-table::
   :header-rows: 1
   :widths: 22 11 41 13 13

   * - unit
     - clock
     - function
     - cells, plan
     - cells, mapped
   * - ``scc_lane_rx`` (x8)
     - ``rx_clk_i``
     - input registers, header check, descrambler, lock, buffer writer,
       overflow check
     - 700 each
     - see below
   * - ``scc_elastic_buffer`` (x8)
     - both
     - ``fakeregfile_64x64`` wrapper, Gray pointers and synchronizers in both
       directions
     - 150 each
     - see below
   * - ``scc_aligner``
     - ``core_clk``
     - release state machine, lane watch, eight readers, sample index, cycle
       counter
     - 2,000
     - 3,291
   * - ``scc_corrector``
     - ``core_clk``
     - eight phase slices: differentiator, error product, subtraction,
       output register
     - 21,000 at 7 taps
     - 19,969 at 7 taps
   * - ``scc_pilot_estimator``
     - ``core_clk``
     - triangle window sums, phase rotation, slow average, CORDIC, phase to
       time
     - 12,000
     - 30,047
   * - ``scc_sideband_accumulator``
     - ``core_clk``
     - eight complex harmonics, loop gain
     - 4,000
     - 10,597
   * - ``scc_synthesizer``
     - ``core_clk``
     - computes the waveform into the idle bank
     - 4,000
     - 5,637
   * - ``scc_waveform_banks``
     - ``core_clk``
     - two ``fakeram_256x128`` wrappers, bank select, valid bits, swap
     - 300
     - 965
   * - ``scc_registers``, ``scc_register_bridge``
     - ``cfg_clk``, ``core_clk``
     - AXI4-Lite slave and register map, commands and status to the core
     - 1,500
     - see below
   * - clock muxes, clock gates, reset synchronizers
     - all
     - ``scc_clock_mux``, ``scc_clock_gate``, ``scc_reset_sync``,
       ``scc_sync``
     - 500
     - see below
   * - total
     -
     -
     - about 52,000
     - 86,238

The mapped figures are ASAP7 cell counts from unit synthesis at
``DIFF_TAPS`` = 7, macros excluded, and the total is the flow's synthesis of
the whole block (run r19). The lanes, buffers, register block and clock and
reset cells and the top level were not counted one by one and together take
the remaining 15,700 or so. Placement gave 82,655 cells, taps, end caps and
macros aside (run r19). The loop
(estimator, accumulator and synthesizer) is about twice its planned size and
accounts for most of the growth. SRAMs, clock gates and synchronizers sit
behind the wrappers named above, so that no kit cell or macro is instantiated
elsewhere in the RTL.

The corrector was mapped at every length:

.. list-table::
   :header-rows: 1

   * - DIFF_TAPS
     - 5
     - 7
     - 9
     - 11
   * - corrector cells
     - 20,488
     - 19,969
     - 24,181
     - 26,598

Five taps is larger than seven, because the 5-tap coefficients need 14
signed-digit rows in their shift-and-add trees against 11 for the 7-tap ones.
We build at 7 taps, because it gives the smallest corrector and so the block
nearest 50,000 cells, though no length comes close to that figure.

Latency
-------

The main path has one register per stage and no stall. The cycle of the
release is R, and each row gives the cycle in which the stage's register
holds the first word.

.. list-table::
   :header-rows: 1
   :widths: 12 20 68

   * - cycle
     - unit
     - stage
   * - R
     - aligner
     - release register set, every reader issues its read of address 0
   * - R+1
     - buffer
     - register-file output
   * - R+2
     - aligner
     - word register, in the lane strip
   * - R+3
     - aligner
     - sample register at the corrector slice, one 16-bit sample per phase
   * - R+4
     - corrector
     - next-word register, waveform read issued
   * - R+5
     - corrector
     - window complete: previous, current and next word
   * - R+6
     - corrector
     - pair differences, x[n+k] - x[n-k]
   * - R+7
     - corrector
     - constant products in carry-save form
   * - R+8
     - corrector
     - derivative d[n] (upper 18 bits in carry-select), error word recoded
       into radix-4 Booth digits
   * - R+9
     - corrector
     - product tree of error times derivative, with the sample added at
       2^22 and the rounding and sign corrections, in carry-save form
   * - R+10
     - corrector
     - sum of the upper 17 bits, carry out of the lower 18 bits
   * - R+11
     - corrector
     - carry added, saturation, gating by valid: ``ddc_data`` and
       ``ddc_valid`` at the pins and the estimator's copy

That is 11 cycles against the limit of 12, one cycle in hand. The count does
not depend on lane skew, because skew only decides when R happens. It does
not depend on ``DIFF_TAPS`` either. The look-ahead is at most five samples
(11 taps), which always lies in the next word, so one cycle of look-ahead
serves every length. At 11 taps the carry-save sum of stage R+7 has five
products instead of three. The waveform banks take 3 cycles from request to
data (see `Synthesizer and waveform banks`_), so the read issued at R+4 gives
the error word in R+7, in time for its Booth recoding. The testbench measured
a latency of 11 in every release of every run.

Lanes
=====

Each receiver registers ``rx_data_i`` and ``rx_valid_i`` at the pins, checks
the sync header, descrambles the payload and runs the lock state machine of
``interface.rst`` (Lock). The input registers are placed beside the pins,
because lane input hold depends on a short path there (see `Clock trees`_).
A block takes three lane edges to reach the buffer. The first loads the input
register at the pin, the second loads the write registers, the write pointer
and the lock state, and the third writes the macro.

The write pointer is the next address to write. In hunt the lane keeps a
history of the last four stream bits, and this history runs in every state.
When it finds the acquiring pattern, the lane writes that block 0 at address
32q and jumps the pointer to 32q + 1. From then on it writes block b of a
multiblock of parity p at 32p + b and advances by one per block. A block that
fails a marker check, and any block that arrives under a relock request, is
not written. The pointer leaves the lane as a Gray code from a register whose
output goes straight to the synchronizer. In a lane reset that register
clears one lane cycle after the lock flag, so the core sees the lane unlocked
before the pointer's jump to 0 reaches it. The lock flag rises only when the
pointer reaches address 0 or 32 after confirmation, so a lane that reports
locked has written every block of its current multiblock.

A gap in ``rx_valid_i`` holds the whole lane except the relock request, which
acts in every lane cycle, gaps included. The interface allows gaps of one
cycle only, which holds the pointer for two lane cycles (8 ns), well inside
the core's stop threshold of 12 core cycles. The testbench's ``lock`` run
checks that such gaps leave the release up.

The lane checks for overflow in confirm and locked only, against the
synchronized read pointer, and only once the synchronized release flag has
been 1 for four consecutive lane cycles. The flag and the pointer cross
through separate synchronizers and can resolve a cycle apart, and the read
pointer is cleared while the release is down (see `Drop and re-release`_). A
relock request from the core forces the lane to hunt and keeps it there while
the request stays high.

Elastic buffers
===============

Each buffer is a ``fakeregfile_64x64``, written on ``rx_clk_i`` and read on
``core_clk``, with one 64-bit payload per entry, so it holds one multiblock
pair. Read data is registered in the macro and appears in the cycle after the
read. The kit's model of this macro has the wrong ports, so the project keeps
its own in ``models/``. The lane drives the macro's ``wmask_in`` active high.
Our models hold their read output while the macro is not enabled. Both macro
types have only a typical timing view, which the flow and sign-off derate by
10%, and every figure that rests on their timing is an estimate.

Five signals cross each buffer, each through a two-stage synchronizer in the
receiving domain.

.. list-table::
   :header-rows: 1
   :widths: 26 20 54

   * - signal
     - direction
     - use
   * - write pointer, 6-bit Gray
     - lane to core
     - release window, occupancy, stop detection
   * - lock flag
     - lane to core
     - lane is in the release
   * - read pointer, 6-bit Gray
     - core to lane
     - overflow check
   * - release flag
     - core to lane
     - qualifies the overflow check
   * - relock request
     - core to lane
     - forces hunt after a stop

Gray pointer budgets
--------------------

A Gray pointer is safe to sample only while at most one of its bits is in
motion at the sampling edge. Both pointers move at most once in 4 ns. The
write pointer moves by one block per lane cycle and the read pointer by one
word per four core cycles. The larger jumps happen while the other side
ignores the pointer. The read pointer returns to 0 while the release is down.
The write pointer jumps at acquisition and clears in a lane reset, both while
its lane reports unlocked, and the reset clears it one lane cycle after the
lock flag falls. The core's lock flag synchronizer shows the fall about 3 ns
after it, before a jump launched 4 ns after it can leave the pointer's
synchronizer. We hold each Gray bus, in both directions, to two budgets.

* Bit arrivals at the synchronizer lie within 250 ps of each other, so a
  sampling edge sees one change at most, with 3.75 ns to spare against the
  4 ns between changes.
* Each bit takes under 1.0 ns from the launching register to the
  synchronizer, which bounds the age of the synchronized pointer.

With these, the core's copy of a write pointer is at most about 5 ns old
(1.0 ns of path, up to a cycle of phase, two synchronizer stages and the Gray
to binary register), a little over one block. The lane's copy of the read
pointer is at most about 13 ns old, a little over three blocks, because its
synchronizer runs on the 4 ns lane clock. Both ends of every bus sit in the
same lane strip, so the wires are short and the budgets are met by placement.
The 1.0 ns bound is a ``set_max_delay`` on each crossing, and the bit spread is
reported per bus at SS and FF by the project's own script.

Alignment and release
=====================

The aligner decides the release from a flag registered in each lane strip.
The flag is 1 while the lane is locked without a relock request and its
synchronized write pointer lies in the release window of ``interface.rst``
(Alignment and release). The AND of the eight flags is registered in the centre of the lane
row and loads eight replicated release registers, one per strip, so the
release reaches all eight readers in the same cycle over at most about 60 µm.
The replicated registers carry ``(* keep *)`` so that synthesis does not merge
them.

.. list-table::
   :header-rows: 1
   :widths: 16 84

   * - state
     - behaviour
   * - PARK_HOLD
     - Release flag 0, read pointer registers held. Entered after a core reset
       and after each drop, for 32 core cycles.
   * - PARK_CLEAR
     - Read pointer registers set to Gray 0, for 32 core cycles.
   * - ARMED
     - Waits for every lane to be in the window. ``SKEW_ERROR`` is set on the
       1,024th cycle of waiting with every lane locked and no release, and
       again every 1,024 cycles while that lasts.
   * - RELEASED
     - Readers run, ``ddc_valid`` follows after the pipeline. A drop returns
       to PARK_HOLD.

Release window
--------------

Lane skew of 64 ns is 16 blocks. With the lagging lane at pointer a and skew
s in blocks, every pointer is in the window while 4 <= a and a + s <= 31. That
holds for 28 - s consecutive block times in each 64-block pair, so the aligner
finds a window at any skew up to 27 blocks (108 ns). At 16 blocks the window
is 12 blocks, 48 ns, in every 256 ns pair. The decision itself takes about
seven core cycles (pointer age, strip flag, AND register), well inside it.

At the release the readers start at address 0, so each lane's occupancy is its
pointer. The lagging lane holds at least 4 blocks against the underflow limit
of 2, which covers the write pointer's age of about one block. The leading
lane holds at most about 33 blocks (31 plus about two blocks of pointer age
and decision time). The lane sees up to three blocks more, because its copy of
the read pointer is older, which still leaves about 24 blocks before the
overflow check at 60. Both occupancies then stay constant, because writer and
reader move at the same average rate. A block's entry is read
within 33 blocks of being written and overwritten 64 blocks after, so no
entry is read after it has been replaced.

Lane skew must stay below 28 blocks (112 ns). From 28 to 36 blocks there is
no window, the release waits, and ``SKEW_ERROR`` is set after 1,024 core
cycles, which are four multiblock pairs, each of which would have given a
window if the skew were in range. The lanes carry only the multiblock parity,
so the core knows each pointer modulo the 64-block pair. From 37 blocks on,
the skew looks like 64 blocks minus the skew the other way, and the lanes are
released from different pairs.

Readers
-------

All eight readers read address 0 in the release cycle and then one word every
four cycles. Each hands out one of the word's four samples per cycle, oldest
first, with bits 3:0 cleared. The sample index counts words since the release,
modulo 256, and travels with the data as the waveform address. The read pointer
sent to the lane is the next address to read. Its Gray register steps to
Gray(address + 1) as each read is issued, holds while the core reset is low
and in PARK_HOLD, and is written to 0 in every PARK_CLEAR cycle.

The index of the corrected word that goes to the estimator comes from its own
counter at the output rather than through the pipeline. ``RELEASE_CYCLE`` is
stamped in the cycle in which the release register is 1 and was 0 before. The
core cycle counter is split into two 16-bit halves with a registered carry,
which keeps its increment inside one cycle.

Drop and re-release
-------------------

The lane watch of ``interface.rst`` (Lane loss) runs on the per-strip
registers. A stopped lane is one whose write pointer stands still while it is
locked, which is the only sign of a stopped ``rx_clk_i`` that the core has.
The stop is declared on the 12th consecutive core cycle in which the
synchronized write pointer has not moved. The watch runs in every aligner
state while the lane is locked with no relock request. The core then holds a relock request to that lane until it sees the lane's lock
flag fall. The lane is out until it locks afresh, so it can never rejoin with
the samples it held when its clock stopped. The watch and the request have no
reset and run through a core reset, so a stop before or during the reset is
still seen and a request still stands after it. They clear once the lane
reports unlocked, as it does in its own reset.

On a drop or a core reset the release flag falls first, while the read
pointer registers stay as they were. The read pointer registers have no
reset, so a core reset does not move them in the cycle in which the flag
falls. The lanes see the flag fall within about 13 ns, well inside the 32
cycles of PARK_HOLD. PARK_CLEAR then sets the pointers to 0, and its 32 cycles
let the new value settle in every lane before a release can follow. After the
release the lanes wait four lane cycles before they use the pointer again.

Corrector
=========

The corrector has eight phase slices, placed in output order. It carries the
exact arithmetic of ``interface.rst`` (Correction). The neighbour window gives
phase p the K samples on either side, wrapping into the next or previous
word, so slice 7 needs phases 0 to K-1 of the next word from the far end of
the corrector. The products by the constant coefficients are shift-and-add
trees of signed digits kept in carry-save form, and the derivative's upper
18 bits use a carry-select adder. The error product uses radix-4 Booth digits
of the error word, and its partial products are reduced together with the
sample (placed at 2^22), the rounding constant and the sign corrections. The
final addition is split over two cycles, the upper 17 bits with the carry
out of the lower 18 bits first and that carry in the output stage, which also
saturates. While the release is down the corrector clears its in-flight valid bits, and the output
register holds 0 whenever ``ddc_valid`` is 0.

Differentiator accuracy
-----------------------

The differentiator's response at a frequency w (radians per sample) is
j g(w) w, with

    g(w) = 2 (C_1 sin w + ... + C_K sin Kw) / (2^14 w).

The pilot lies at w_p = 2 pi m / 64 for ``PILOT`` = m. The loop settles where
the pilot's residual error is zero, so it learns the waveform W = tau /
g(w_p) for a true timing error tau. Any other tone at w then gets the
correction g(w) / g(w_p) of what it needs. We accept a pilot value only where
g(w_p) is within 1% of 1, which keeps the learned waveform within 1% of the
true error. That gives the highest pilot values in ``interface.rst``
(Differentiator).

.. list-table::
   :header-rows: 1

   * - DIFF_TAPS
     - g at the highest value
     - g at the next value (refused)
   * - 5
     - 0.9931 (7)
     - 0.9883 (8)
   * - 7
     - 0.9909 (11)
     - 0.9854 (12)
   * - 9
     - 0.9929 (13)
     - 0.9880 (14)
   * - 11
     - 0.9920 (15)
     - 0.9862 (16)

For example, at 7 taps and a pilot value of 28 (3.5 GHz), g is 0.30, and the
loop would settle on a waveform 3.4 times too large. Nearer the limit the
error is smaller but still over 1%. In the reference model a pilot value of
14 at 7 taps learns harmonics 3.45% too large, which is 1 / g there.
Rounding the coefficients to 14 bits moves the low-frequency gain by at most
0.04%.

The largest derivative that 16-bit inputs can give is about 74,800 (11 taps),
which fits 18 bits, so the saturation of ``interface.rst`` can never act and
none is built. The
error times the derivative is at most about 9,400 output units at full scale,
and the final subtraction saturates to 16 bits.

Pilot estimator
===============

The estimator is placed in the north-west, so it takes the corrected stream
through a few pipeline registers. It mixes each corrected sample n with
exp(-j 2 pi m n / 64) and adds it into window j with the weight
32 - |n - 32j - 16|, a triangle of 63 samples centred on sample 32j + 16.
Windows follow every 32 samples and overlap by half. The triangle is two
32-sample sums in cascade, so each of its nulls is double. It is built from
frames of four words: frame j holds samples 32j + 16 to 32j + 47, and window j
adds the rising half of frame j - 1 (weights 0 to 31) to the falling half of
frame j (weights 32 down to 1).

We work per phase, and phases p and 8-p are taken as a pair, which halves the
real products. The four samples of phase p in a frame are combined with the
word rotations exp(-j 2 pi m 8w / 64), which are eighth roots of unity and need
no multiplier, into their sum A and their moment B, in which word w counts w
times. Sample 8w + p of a frame has the weight 8w + p in the rising half and
32 - 8w - p in the falling half, so the halves are R = p A + 8 B and
F = 32 A - R. For an odd pilot the odd words need a further 45 degrees, and
their 1/sqrt(2) is taken as 181/256. The column C = F + s R' of a phase, with
R' the rising half of the frame before and s = -1 for an odd pilot, whose
frames lie half a turn apart, is rounded to C >>> 4. Each column is then
rotated by exp(-j 2 pi m p / 64) from an 8-bit twiddle table, two phases per
cycle, and the eight results are added into the window's phasor Z. The halves
are combined before the twiddle products, so a window needs no more products
than a single 32-sample sum. The tables are indexed by ``PILOT`` in every
cycle, so they follow the register through a core reset and change together
on a write.

The samples are multiples of 16 until the corrector subtracts its correction,
and from then on their low bits follow the correction's sign. Every rounding
in the window is therefore taken half up on a true value, so that its error
does not depend on the sign of the data: the 181/256 scale as
(181 x + 128) >>> 8 on each odd part x of A and of B, and the column's >>> 4.
R, F and the pair sums are kept exactly.

A window whose eight words do not arrive in consecutive cycles, because of a
gap or a drop, or which sees a change of ``PILOT``, is discarded. The frame
after such a break only lends its rising half to the next window. After
mixing, the pilot's image lies at -2 w_p, which is a multiple of 2 pi / 32 for
every legal ``PILOT``, so it falls on a double null, and neither the image nor
its spur sidebands fold onto the harmonic bins. In the reference model a pilot
alone, with no spur, leaves all eight harmonics at 0.

A slow average A follows Z with a time constant of 1,024 windows, kept with
10 fraction bits and updated over three cycles. Z and A are normalised to 16
bits and go through one vectoring CORDIC of 14 iterations, folded into seven
stages that each vector passes twice, so the CORDIC takes a new vector every
other cycle. It keeps y as a sign and a magnitude, so no adder needs a steered
inversion, and its worst angle error is 2.6 steps of the 16-bit angle. Their
difference is the phase about the mean, so it does not wrap at +-pi even
when the pilot sits near 180 degrees from the mixer's reference. The
difference, 16 bits per turn, is clamped to +-4,095 (22.5 degrees) and
becomes a time error in units of 2^-18 samples by a product with
round(65536 / m) from a 31-entry table, done as a three-cycle shift-add, a
shift by 8 and saturation to 16 bits. The error sample leaves 43 or 44 cycles
after the last word of its window, with its window number j, one less than
that of the sample index that travels with the last word.

Windows still in the pipeline when ``PILOT`` changes are dropped, because
they were measured with the old pilot. A restarts at A = Z on the first complete window after a core reset or a
change of ``PILOT``. That window and the 64 after it are held, and the 65th
is the first that reaches the accumulator (``LOOP_SETTLING`` is 1 until
then). The offset that the restart leaves in A is the spur's phase in that
one window. A constant offset cancels in every harmonic over a whole period,
and its slow decay leaks about 2% of it into harmonic 1, which the loop then
removes.

``PILOT_LEVEL`` is the CORDIC's magnitude of A, shifted down by 3. A takes
Z[30:9], which keeps the scale of a 32-sample sum, so ``PILOT_LEVEL`` is about
1.63 times the pilot's amplitude in 16-bit sample units, and a pilot at
-20 dBFS (amplitude 3,277) reads about 5,350.

The reference model carries this arithmetic bit for bit
(``ExactPilotEstimator``, which takes a window's two frames), and the
testbench has a port of it. After a core reset at an odd pilot, the
``core_reset`` run compares the harmonics and ``PILOT_LEVEL`` with it exactly.
The model's ``exact`` case checks that the bit-true path stays within 2% of
the algorithm at every spur harmonic. Its ``rounding`` case applies the
waveform that cancels a spur, with the pilot alone, and finds the bit-true
path and the algorithm within 0.44% of the spur of each other at every legal
pilot.

Input signal
------------

The window passes signals near the pilot, so the block needs the following of
its input:

* The pilot must stand clear of other signals near it in frequency. In the
  reference model a -6 dBFS tone at 703 MHz with a -20 dBFS pilot at 500 MHz
  leaves the sideband suppression at only 5.6 dB after 20 waveform
  computations (0.33 ms).
  Tones on a null of the window, a multiple of 250 MHz away from the pilot,
  are rejected, as is the 1.25 GHz second tone of the testbench's workload,
  because a spur's sidebands on such a tone fall beside a double null. With a
  -6 dBFS tone at 1.25 GHz and a -20 dBFS pilot at 500 MHz the model measures
  each spur harmonic within 1.93% (harmonic 8 is the worst). With a -6 dBFS
  tone at 875 MHz and the pilot at 125 MHz, where the tone's derivative is 35
  times the pilot's, the loop converges from zero in four seeds out of
  four. The margin needed elsewhere has not been derived.
* The input must carry noise. With a noise-free periodic stimulus the ADC's
  quantization error is itself periodic and the loop learns it as spur. The
  model figures below use 0.5 LSB of noise.
* The pilot must lie on its 125 MHz grid. An external pilot at
  1,007.8125 MHz puts its image beside a null of the window, and the model
  learns 0.0078 ps (13 LSB) of false error at harmonic 4.

Sideband accumulator
====================

The accumulator holds I_h and Q_h for h = 1 to 8 in 32-bit saturating
registers and updates them on each error sample as ``interface.rst`` (Loop)
gives, with the harmonics as the upper 16 bits. A window is accepted when its
error sample arrives while ``LOOP_EN`` is 1 and the loop is not settling. Its
16 products are spread over the four cycles before the next window can
arrive, two harmonics per cycle, and the harmonics change about 8 cycles
after the error sample. Updates in flight when ``LOOP_EN`` falls are dropped,
and those in flight at a change of ``PILOT`` are not.

Harmonic index offset
---------------------

Window j weights samples 32j - 15 to 32j + 47 of the period symmetrically
about 32j + 16. The update uses the phase h j / 64 of a turn, and the
synthesizer places it at waveform index k with q = h (k - 16), so an update is
centred on k = 32j + 16, the window's own centre. The window number travels
with the data from the corrector, so the estimator's pipeline delay does not
enter. Indexing at the window's start would misplace harmonic 8 by 43.6
degrees. In the reference model 8,000 units on I8 alone, with the pilot alone,
move Q8 by at most 0.5% of I8's movement at any legal pilot.

The triangle passes harmonic h with the gain
(sin(16 W) / (32 sin(W / 2)))^2, W = 2 pi h / 2048, from 0.9992 (h = 1) to
0.950 (h = 8), which only slows the higher harmonics a little.

Synthesizer and waveform banks
==============================

Each bank is a ``fakeram_256x128``. Word a holds W[8a] to W[8a+7], phase p in
bits 16p+15 to 16p, so the corrector reads one word per cycle at the sample
index. The active bank is read every cycle while released and the idle one is
written by the synthesizer. The bank wrapper registers the macro's input pins
and its read data, so a read returns 3 cycles after its request.

A computation starts from a snapshot of the harmonics when the loop is
enabled or a ``FILL`` is pending, and never while a swap is waiting. It
computes the 2,048 points of ``interface.rst`` (Waveform) into the idle bank,
clears that bank's valid bit at its start and sets it at its end. The swap
then happens when the corrector reads address 0, or at once if the banks are
not being read, so a period never mixes two waveforms. A core reset clears
both valid bits, and the corrector uses an error of zero while the active bank
is not valid.

The points 16 + d and 16 - d share their table values, because the cosine is
even and the sine odd about the window centre. One multiplier and one
quarter-wave table therefore serve both. In each cycle one product, I_h COS or
Q_h SIN, is added to the rising point's sum and to the falling point's sum
with the sign that each needs. The 16 products of a pair take 16 cycles, and
the 1,025 steps from d = 0 to d = 1,024 take 16,400. The words are written as
they complete, 2 to 129 on the rising side interleaved with 1, 0 and 255 down
to 130 on the falling side. ``fill_done`` follows the last write by two
cycles, so that the bank has stored the word before a swap. With the pipeline
a computation takes 16,408 cycles from ``fill_start`` to ``fill_done``,
against the 20,000 of ``interface.rst``.

Loop gain and stability
=======================

Over one spur period (64 windows) the update of harmonic h sums to

    delta c_h = 32 x 2^-LOOP_SHIFT x a_h x g_m x g_p x (E_h - c_h),

where E_h is the spur's harmonic, c_h the applied one, a_h the window's gain
above, g_m the measurement's gain (within 2%) and g_p the differentiator's
gain at the pilot (within 1%). The product of the last three is at most 1.03.

The applied waveform changes only at a swap. A computation of 16,408 cycles
is 64.1 spur periods of 256 cycles, and its swap waits for the start of the
next period, so with ``LOOP_EN`` set the waveform is refreshed every N = 65
spur periods. A computation starts from the harmonics at one swap and is
applied from the next, so between swaps the error x = E - c follows

    x[i+1] = x[i] - K x[i-1],  K = N x 2^(5 - LOOP_SHIFT) x g,

with g the gain product above, about 1. The poles are the roots of
z^2 - z + K. The loop is stable for K < 1, does not overshoot for K <= 1/4,
and settles fastest near K = 1/4, that is at ``LOOP_SHIFT`` near
7 + log2(N) = 13. The table is worked at g = 1.

.. list-table::
   :header-rows: 1

   * - LOOP_SHIFT
     - K at N = 65
     - largest pole, magnitude
     - refreshes to 1%
     - behaviour
   * - 11
     - 1.02
     - 1.01
     -
     - unstable, refused by the register
   * - 12
     - 0.51
     - 0.71
     - 14
     - stable, rings
   * - 13 (reset value)
     - 0.25
     - 0.50
     - 7
     - fastest, close to critical damping
   * - 14
     - 0.13
     - 0.85
     - 29
     - no overshoot

One refresh is 65 x 256 ns, 16.6 µs, so at the reset value the loop settles
to 1% in about 0.12 ms and at 12 in about 0.23 ms. ``LOOP_SHIFT`` accepts 12
to 24 only. At 11 the pole sits on the unit circle within the gain tolerance,
and the reference model diverges there and below.

From release 1.1 the register resets to 13. Release 1.0 reset it to 12, where
the largest pole is 0.71 and the loop rings for 14 refreshes before it is
within 1%. At 13 it takes 7 refreshes, and in the reference model the
sideband suppression rises from 43.8 dB to 46.5 dB (see the figures below).
Release 1.0 quoted the model's other loop figures at 12 as well, where the
off-grid pilot learns 2.23 ps and pilot value 14 learns harmonics 3.1% too
large.

The reference model (``model/scc_model.py``, 7 taps, pilot value 4 at
-20 dBFS, a second tone at -6 dBFS and 0.5 LSB of noise) gives these figures
at ``LOOP_SHIFT`` 13 unless a row names another value:

.. list-table::
   :header-rows: 1
   :widths: 55 45

   * - case
     - result
   * - sideband suppression at ``LOOP_SHIFT`` 12
     - 43.8 dB
   * - sideband suppression at ``LOOP_SHIFT`` 13
     - 46.5 dB
   * - pilot alone, no spur
     - no harmonic learned
   * - pilot at 179.8 degrees from the mixer's reference
     - converges (the absolute phase, without the average, fails)
   * - pilot off the grid, 1,007.8125 MHz
     - 0.0078 ps learned at harmonic 4
   * - pilot alone, 8,000 units on I8, zero waveform, every legal pilot
     - measured within 1.4% (pilot value 1) and 0.5% (the others)
   * - pilot value 1 at -20 dBFS, -6 dBFS tone at 875 MHz, spur I1 3,000,
       Q4 -2,500, I7 2,000, from zero, four seeds
     - converges to the noise, rms harmonic error 15 to 24 after 15 refreshes
   * - pilot value 14 at 7 taps
     - harmonics 3.45% too large

The testbench's ``workload`` run (seed 1), with the spur on harmonics 1, 3
and 6, ends with the sidebands 23.6 dB lower in both releases. It starts from
harmonics preloaded at 87.5% of the spur and runs three computations at
``LOOP_SHIFT`` 13, so its figure does not compare with the model's.

Registers
=========

The register block runs on ``cfg_clk`` and holds the map of ``interface.rst``
(Registers). ``cfg_clk`` and ``core_clk`` come from one generator with
aligned edges, so the two domains are timed together and need no
synchronizers. Every path between them has 1 ns, the smaller period. The core
reads ``LOOP_EN``, ``PILOT`` and ``LOOP_SHIFT`` directly. ``PILOT`` is checked
against the highest value for the built ``DIFF_TAPS`` before it is written,
and ``LOOP_SHIFT`` accepts 12 to 24 only.

Bus timing
----------

The ready signals reset to their idle value of 1, gated by the synchronized
reset, so an access in the first cycle out of reset is accepted in that
cycle. The slave holds one write and one read outstanding. A write takes
effect one cycle after both its address and its data are held, and
``s_axi_bvalid`` rises a cycle later. Address bits 1:0 are ignored.

.. list-table::
   :header-rows: 1
   :widths: 25 75

   * - register
     - write detail
   * - ``PILOT``, ``LOOP_SHIFT``
     - Only bits 4:0 are looked at, and the write needs the strobe of byte 0.
   * - ``HARMONICn``
     - Bytes that are not written keep the current value. Both halves are
       reloaded from the register and lose the 16 fraction bits of their
       accumulators.
   * - any
     - A write answered with SLVERR changes nothing, so a refused ``FILL``
       write does not change ``LOOP_EN`` either.

Commands to the core
--------------------

Commands cross to the core as toggles: ``FILL``, a ``STATUS`` clear with its
mask, and a ``HARMONIC`` write with its index and data held stable. The bridge
in the core domain turns each toggle change into a one-cycle pulse, keeps the
sticky status bits, and assembles ``STATUS``. A reset on either side must not
look like a command, so the toggles on both sides are reset by the core reset.
The cfg-domain toggles take ``core_rst_n``'s synchronized reset over a timed
synchronous path. A register reset alone therefore never changes a toggle,
and a core reset alone never replays a command. A ``FILL`` or ``HARMONIC``
write accepted on the very edge on which the core reset asserts gets OKAY and
is lost with the rest of the core state.

The sticky bits 16 to 18 of ``STATUS`` are core state in the bridge. They are
cleared by a core reset and held clear while the register block is in reset,
for which the bridge takes the synchronized cfg reset directly, which is safe
because the clocks are synchronous. ``PILOT_REJECTED`` (bit 19) lives in the
register block and only the register reset clears it.

A ``STATUS`` clear reaches the sticky bits three core cycles after the write
is accepted. The bridge keeps a three-cycle history of the bits set in that
time, so that the clear removes exactly what a read accepted in the same cycle
as the write returned. A bit set after that read survives the clear.

Clocks and resets
=================

.. list-table::
   :header-rows: 1
   :widths: 16 14 70

   * - clock
     - period
     - relation and tree
   * - ``core_clk``
     - 1.0 ns
     - main clock, trunk from the north centre across the block
   * - ``cfg_clk``
     - 2.0 ns
     - same generator, edge-aligned, tree matched in latency to the core tree
   * - ``rx_clk_i``
     - 4.0 ns
     - asynchronous to every other clock, local tree in lane strip i
   * - ``scan_clk``
     - 10 ns
     - shift only, selected by a mux at the root of each of the ten
       functional trees

Clock uncertainties and port budgets are those of ``signoff/scc.limits.toml``.
Every crossing is a two-stage synchronizer. Crossings and asynchronous reset
inputs have a ``set_max_delay`` of 1.0 ns and no hold check, and each such
exception carries its reason in the SDC.

Each reset pin is synchronized in its own domain by two flops without reset,
whose output is forced inactive by ``scan_mode``. ASAP7 scan flops have no
asynchronous reset, so every register takes a synchronous reset from its
domain's synchronizer, where it has one. What a reset of one domain alone does, and each
minimum length, are in ``interface.rst`` (Resets). The minimum lengths cover
these needs:

.. list-table::
   :header-rows: 1
   :widths: 16 64 20

   * - reset
     - must cover
     - needed
   * - ``rx_rst_n_i``
     - 2 lane cycles through the synchronizer, 1 to clear the lane and drop
       its lock flag, then about 5 ns for the core to see the unlocked lane
       (1.0 ns path, synchronizer, strip register), in which the Gray write
       pointer clears. The lane clock must run, because the reset is
       synchronous.
     - 5 lane cycles
   * - ``core_rst_n``
     - 2 cycles through the synchronizer, then 11 cycles in which the valid
       bits, now cleared, flush the stages that have no reset of their own,
       from the buffer read to the pins
     - 13 core cycles
   * - ``cfg_rst_n``
     - 2 cycles through the synchronizer and 1 to clear the registers and
       drop the handshake in progress
     - 3 cfg cycles

Each minimum in ``interface.rst`` leaves at least three cycles in hand over
this table. After any reset the aligner spends 64 cycles in PARK_HOLD and
PARK_CLEAR before it can release.

Scan
====

Every functional flop is on one of 32 chains, and each chain stays in one
clock domain, so no lockup latches are needed. The chain-to-domain map is in
``interface.rst`` (Ports). Chains are stitched by location after placement
with at most about 600 flops each. ASAP7's scan flop has only QN, so each
chain inverts at every flop. No chain ends on a synchronizer's first stage.
In shift, ``scan_mode`` selects ``scan_clk`` for every tree and holds the
resets inactive, and ``scan_en`` drives the clock gates' test enable, so every
flop shifts. The shift mode is timed at 100 MHz with every port held to the
north edge's budgets against ``scan_clk``.

Scan data enters each chain through an ``AND2`` gate beside the chain's first
flop, opened by ``scan_en``. In ``func`` the ``scan_in`` pins then reach no
register. Without the gate, the 0.8 ns budget in a 1 ns cycle, counted from
the mean clock arrival, leaves only a narrow window on the path to the first
SI. The 5% derates act on both clock paths (about 38 ps at SS and 22 ps at
FF for a 370 ps tree) and get no reconvergence credit, because the launch is
a port. At global route the setup and hold slack of these paths summed to
between -2 and +15 ps, and a delay cell costs about 2.4 times as much at SS
as it gains at FF, so no delay closes both.

Floorplan
=========

Outline
-------

The core is a 5:2 rectangle with its long side south, sized for 53% starting
utilization of the scan netlist's cells and the macros. The flow
configuration gives it as fixed figures: a core of 284.85 by 113.94 µm (5,275
sites by 422 rows) and a margin of 2.16 µm on each side, which gives a die of
289.17 by 118.26 µm (34,197 µm², against the limit of 34,400 µm²). The
utilization report derives the starting utilization again from the floorplan
database and fails if it leaves 53% ± 0.5; run r20's floorplan gives 52.82%.
The next even row count down, 420 rows, would give 53.3%.

.. list-table::
   :header-rows: 1

   * - item
     - count
     - size (µm)
     - area (µm²)
   * - ``fakeregfile_64x64``
     - 8
     - 8.36 x 28.0
     - 1,872.6
   * - ``fakeram_256x128``
     - 2
     - 16.72 x 84.0
     - 2,809.0
   * - macros
     -
     -
     - 4,681.6

The plan estimated 8,000 µm² of standard cells and a core of 245 by 98 µm.
The first placed run gave the figures below. Its cell area is worked back from
the outline and the utilization.

.. list-table::
   :header-rows: 1

   * - figure
     - estimate
     - first placed run
   * - cells after synthesis
     - about 52,000
     - 79,954
   * - cells placed
     -
     - 77,981
   * - cell area of the scan netlist
     - 8,000 µm²
     - about 11,500 µm²
   * - core outline
     - 245 x 98 µm
     - 276.75 x 110.70 µm (410 rows)
   * - die outline
     -
     - 281.07 x 115.02 µm
   * - starting utilization
     - 52.8%
     - 52.9%

For example, the core's 30,636 µm² at 52.9% holds 16,207 µm², of which
4,682 µm² are macros. The waveform banks are 84 µm tall, which leaves a
channel below them for the corrector's output rows.

Regions
-------

Data flows from the lanes in the south-west, up into the corrector and back
down to the DDC pins in the south-east. Lane i and output phase i lie at
mirrored positions about the centre, so phase 7 has the shortest path and
phase 0 the longest, about 200 µm. That one long hop lies between the word
register in the lane strip and the sample register at the corrector slice,
which has a full cycle for wire and buffers.

.. list-table::
   :header-rows: 1
   :widths: 32 68

   * - region
     - contents
   * - south-west half, 8 strips of 16.96 µm
     - lane i's receiver beside its pins, its register file above it with
       pins facing west, its reader, synchronizers and Gray registers beside it
   * - centre of the lane row
     - release AND register and the replicated release registers
   * - south-east, west of the banks
     - corrector slices in output order, output registers at the pins
   * - east end
     - both waveform banks side by side, flush with the north edge, pins
       facing west, a routing channel between them
   * - north band, west half
     - pilot estimator, fed by a pipelined copy of the corrected stream
   * - north band, east half
     - register block and sideband accumulator near the centre, synthesizer
       beside the banks
   * - at their pins
     - reset synchronizers and clock muxes

Both macro types have all signal pins on their west edge on M4 and block
M1 to M4, so M5 to M7 signals may cross them. The macros are placed by query
in the floorplan script, with halos, and with soft blockages over the channels
so that the placer leaves them to routing.

With the plan's cell estimates, about 0.154 µm² per cell, the halves came out
as follows. The register block and accumulator sit across the centre and are
split evenly. These are planning figures. The loop has since grown to about
twice its estimate.

.. list-table::
   :header-rows: 1

   * - half
     - free area (µm²)
     - cells (µm²)
     - local utilization
   * - west, 8 register files
     - 10,132
     - 3,700
     - 37%
   * - east, 2 banks
     - 9,196
     - 4,315
     - 47%

At the plan's sizes the whole core was at 41% of its free area. Moving the
estimator west is what keeps the east half from 62%.

.. figure:: images/scc_units.png
   :width: 100%

   Placement of run r20 by unit, made by ``make unit-picture`` from the routed
   DEF. Registers are coloured by the unit in their name. The flat netlist
   has lost the names of the other cells, so each of them takes the unit of
   the nets and cells that it connects to.

Run r20 follows the plan in the south, with the lanes, their register files
and readers in the south-west and the corrector in the south-east beside the
DDC pins. The pilot estimator fills the north-west as planned. The placer put
the sideband accumulator north of the centre and in a band across the middle
of the block above the lanes' east half, with the synthesizer north of the
corrector beside the banks and the register block at the north edge east of
the centre. In run r08 the standard cells covered 6,278 µm² in the
west half and 5,208 µm² in the east half of the core, against 12,854 and
11,917 µm² left beside the macros, so the halves were at about 49% and 44%.

Pins
----

.. list-table::
   :header-rows: 1
   :widths: 22 50 28

   * - edge
     - ports
     - count
   * - south, west half
     - eight lane groups, lane 0 westmost, each in the PHY's pin order with
       ``rx_clk_i`` in the middle of its group
     - 8 x 69 = 552
   * - south, east part
     - ``ddc_data`` and ``ddc_valid`` in the DDC's pin order, phase 7
       westmost
     - 129
   * - north
     - clocks, resets, AXI4-Lite, scan
     - 169

Clock trees
===========

Skew must stay within 80 ps in every domain, and insertion delay within
350 ps on ``core_clk`` and on each ``rx_clk_i`` (the specification's
targets). ``core_clk`` enters at the north centre and reaches the whole
block. Its mux drives a trunk of three placed ``BUFx12f`` buffers, one at the
core centre and one for each half, on wires of double spacing. The trunk ends
in four taps for the registers and a fifth for the eleven clock gates. The
register sinks are split west to east into four columns of equal count, each
tap sits at the centre of its column, and the stock tree builder grows a tree
under each column tap and under each clock gate. The gates' tap sits at their
centre and drives their clock pins itself: the builder takes a clock gate on
a tap for a macro and puts that tap's registers behind one more buffer.

The builder grows each tap's tree alone, so the trees do not match. In run
r20 the column taps came within 8 ps of each other and the gates' registers
20 ps before them. After the build the balance script
(``release_1_2/clock_balance.tcl``) works in this order:

1. An early tap, the gates' included, gets a trunk buffer in front of it,
   about 17 ps each, until its mean is within 12 ps of the latest column
   tap's.
2. The SRAM clock pins, which were taken off the tree during its build, each
   get a buffer of their own beside the pin, fed from a net of its own tree
   chosen by arrival and by distance (0.4 ps a µm, since the buffer's wire
   slows the registers below that net). Each pin is then measured and its
   buffer moved to another net by the error, twice, so that the SRAMs lead
   their trees' means by 40 ps (core) and 30 ps (lanes).
3. A clock gate whose registers come more than 15 ps after the core mean is
   moved to an earlier net of its tree.
4. A leaf whose registers all come more than 25 ps before the core mean, and
   whose latest register stays within 15 ps after it with a buffer's 30 ps,
   gets a buffer in front of its registers only, never in front of a
   repeater on the same net. Late leaves stay: moving a leaf's driver loads
   the net that it moves to and slows the registers below that net.
5. The ``cfg_clk`` tree is matched in latency to the ``core_clk`` tree,
   because the two are timed together, by buffers at its root until the
   means are within 10 ps.
6. In shift, ``scan_clk`` is one domain over all eleven trees. The lane and
   register trees are about 240 ps shorter than the core tree, so each gets
   ``BUFx2`` delay cells ahead of its mux's ``scan_clk`` input until its mean
   is within 10 ps of the core's. The functional trees are unchanged, and the
   shift port budgets then count from a mean near the core registers.

Clock gates are ``ICGx1`` behind ``scc_clock_gate``. The SDC is then read
again, with the shift port budgets added on ``scan_clk``
(``flow/shift_ports.sdc``), and timing is repaired against the built tree.
Paths from the reset pins and ``scan_in`` get delay cells by script
(``flow/scripts/port_hold.tcl``) where repair leaves them short of hold.

Lane input hold
---------------

Each lane tree is local to its strip and is held to 200 ps of insertion at SS,
mux included, well inside the 350 ps limit. The lane ports are timed against
``rx_clk_i`` at the pin, so the launch latency, clock-to-output and board path
are all inside the 0.25 ns minimum input delay, and the whole tree's insertion
acts as positive skew on the capture side. Following *Setup and hold with
skew and uncertainty* (section "Latency, skew and uncertainty"), hold at the
input register needs

    0.25 ns + 0.95 t_in >= 1.05 L + U_hold + t_hold,

with t_in about 20 ps of input buffer and wire to the register at the pin, L
the tree's insertion at SS, U_hold 10 ps, and 0.95 and 1.05 the early and late
5% derates.

.. list-table::
   :header-rows: 1

   * - term
     - tree at the limit
     - tree as planned
   * - data arrival, 0.25 + 0.95 x 0.02
     - 269 ps
     - 269 ps
   * - capture edge, 1.05 L
     - 368 ps (L = 350)
     - 210 ps (L = 200)
   * - hold uncertainty
     - 10 ps
     - 10 ps
   * - slack before t_hold
     - -109 ps
     - +49 ps

Hold closes without delay cells only while L stays under about 247 ps. Skew
here trades hold for setup one for one, as *Setup and hold with skew and
uncertainty* (section "Skew helps setup and hurts hold") and *Setup and hold
time constraints: Worked examples* (cells D and J) show. Repairing the first
column would need delay cells on all 536 lane inputs (*Worked examples*,
cell G), so we shorten the tree instead. Unlike most hold checks, SS is the
harder corner here, because the tree is slower there while the outside delay
stays at 0.25 ns. Setup at these registers has about 2.2 ns of slack before
the library setup time (4.0 ns period, 1.8 ns maximum input delay, 160 ps
uncertainty).

Power grid
==========

The rails follow the rows on M1. Straps run on M5 and M6 over the cells and
over the SRAMs, where the M5 straps reach the macros' M4 supply pins. Narrow M7
straps at a wide pitch join them to the M8 and M9 mesh, whose M9 straps are
the block's supply pins. Signals use M1 to M7 only.

The static drop target is 3% of the supply on each rail, 21 mV at 0.7 V, fed
at the M9 pins, with 2 mW for each register file (2.9 mA) and 5 mW for each
waveform bank (7.1 mA). A bank flush with the north edge and fed only from
the channel below would carry its 7.1 mA up to 84 µm along M5, so the mesh
continues over the macros and feeds them from above.

RTL freeze
==========

The RTL freeze is at commit 43cf229, with ``DIFF_TAPS`` at 7. A change to
``rtl/`` after it needs a reason from a report, a review or a failing test,
and is recorded in ``runs/`` with that test; ``runs/index.rst`` names the
runs. On the current RTL the bench covers 100% of lines and 99.6% of
branches and catches 27 of 30 drawn mutants and 17 of 20 in control logic
(sign-off of run r20). The outline that 53% starting utilization gives for
the current RTL is the one under `Outline`_.

Known weaknesses
================

These follow from the numbers above and from the reference model, and are
open.

* The block is 89,684 placed cells in release 1.3 (r20) against the estimate
  of 50,000. The loop is about twice its planned size, the triangle window
  added about 9,700 cells, and no ``DIFF_TAPS`` brings the total near the
  estimate.
* With a -6 dBFS tone at 1.25 GHz and the pilot at 500 MHz the model measures
  harmonic 8 within 1.93% of the truth, close to the interface's 2%. The
  bench's case of that tone and pilot (run ``no_spur``) puts the spur on
  harmonic 6 and holds the part of the loop's update in quadrature to the
  true residual to 2% and a noise allowance; no bench case puts the spur on
  harmonic 8.
* The margin that the pilot needs over signals near it (see `Input signal`_)
  has not been derived, so the block gives no figure that a system can check
  its frequency plan against.
* A noise-free periodic input is learned as spur through its quantization
  error.
* A ``FILL`` or ``HARMONIC`` write accepted on the edge on which the core reset
  asserts gets OKAY and is lost, whereas a write during the reset gets
  SLVERR.
* In the first two placed runs the estimator and the accumulator missed setup
  by up to 60 ps at SS. After their second pipelining pass (run r03) only the
  paths from scan chain ends to ``scan_out`` missed, and those ports now have
  buffers of their own.
* Bit 5 of each lane's Gray write pointer drives ten loads from an x1 scan
  flop, so it arrives 60 to 80 ps after the other bits. The spread stays
  within 250 ps, but the pointer register does not feed the synchronizer
  alone.
* Every timing figure that involves the register files or the waveform banks
  rests on their typical-only models and is an estimate.
* Release 1.0's flow left lane chain 5's first flop short of shift hold
  (-4.4 ps at FF by the ECO's extraction on r11), so releases 1.0 and 1.1
  needed the closure ECO stage. Release 1.2's flow, which builds release
  1.3, repairs the scan and reset ports to 30 ps and leaves +5.8 ps of hold
  at FF (r20) with no ECO.
* The router does not hold the 20 nm corner spacing of M3 everywhere. Its
  own rule check finds such corners in release 1.0's wiring (25 among
  untouched nets in the 45 by 35 µm box around the release 1.1 change),
  which sign-off did not fail. The functional ECO stage checks its new
  wires for them. The flow repairs the ``scan_out`` paths 25 ps beyond their budget
  for that reason.
* ``scan_clk`` skew over all trees is 67.6 ps against 80 ps (r20). The shift
  delay cells of the lane trees and the ``cfg_clk`` delay buffers are sized
  on the flow's calibrated placement estimate, not on extraction.
* Release 1.2's flow, which builds release 1.3, clocks each SRAM ahead of the registers of its tree (40 ps on
  the core tree, 30 ps on the lane trees, by the flow's estimate at SS) to
  spare hold cells on the SRAM inputs, and aims the lane trees 20 ps ahead
  of the core tree in shift for the lane data pins. Both spend the 80 ps
  skew limit, which counts the SRAM clock pins, and in shift the two leads
  add up against the core tree. The split rests on the flow's estimate and
  release 1.1's extraction, not on a sweep.
* About 12% of the scan hops (QN to SI) come within the flow's 10 ps hold
  margin, and they take about 1,400 delay cells in every release. The chains
  are stitched by location before the tree exists, so their order ignores
  the leaf clusters' arrivals. Reordering them by arrival lengthens the SI
  wires, which switch with QN in the functional mode.
* Capture under ``scan_clk`` (``scan_en`` low in test) is not a timed mode.
  Within each tree it has the functional mode's skew, but paths between
  trees and from the pins are not checked for it.

