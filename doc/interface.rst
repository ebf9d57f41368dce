=======================
Evaporite-SCC interface
=======================

This document gives everything that can be seen at the ports and registers of
``scc``. It is the reference for the testbench and for chip integration. The
internal design is in ``specification.rst``.

Ports
=====

.. list-table::
   :header-rows: 1
   :widths: 22 8 12 58

   * - port
     - dir
     - clock
     - function
   * - ``core_clk``
     - in
     -
     - core clock, 1.0 GHz
   * - ``core_rst_n``
     - in
     - async
     - core reset, active low
   * - ``cfg_clk``
     - in
     -
     - register clock, 500 MHz, edge-aligned to ``core_clk``
   * - ``cfg_rst_n``
     - in
     - async
     - register reset, active low
   * - ``rx_clk_i``
     - in
     -
     - recovered clock of lane i (i = 0 to 7), 250 MHz
   * - ``rx_rst_n_i``
     - in
     - async
     - reset of lane i, active low
   * - ``rx_data_i[65:0]``
     - in
     - ``rx_clk_i``
     - one 64b/66b block, header in bits 65:64
   * - ``rx_valid_i``
     - in
     - ``rx_clk_i``
     - ``rx_data_i`` holds a block in this cycle
   * - ``ddc_data[127:0]``
     - out
     - ``core_clk``
     - eight corrected samples, phase p in bits 16p+15 to 16p
   * - ``ddc_valid``
     - out
     - ``core_clk``
     - ``ddc_data`` holds eight corrected samples
   * - ``s_axi_*``
     - in/out
     - ``cfg_clk``
     - AXI4-Lite slave, 8-bit address, 32-bit data
   * - ``scan_clk``
     - in
     -
     - tester clock, 100 MHz, used in shift mode only
   * - ``scan_mode``
     - in
     - static
     - 1 selects ``scan_clk`` for every register and holds every reset inactive
   * - ``scan_en``
     - in
     - ``scan_clk``
     - 1 shifts the scan chains
   * - ``scan_in[31:0]``
     - in
     - ``scan_clk``
     - scan chain inputs
   * - ``scan_out[31:0]``
     - out
     - ``scan_clk``
     - scan chain outputs

In functional operation ``scan_mode`` and ``scan_en`` are 0 and ``scan_clk``
may be stopped. The scan chains are stitched in the layout, so ``scan_out`` is
0 in the RTL and ``scan_in`` is not read there. Chains 0 to 7 hold lane 0 to 7,
chain 8 the register block, and chains 9 to 31 the core.

The AXI4-Lite port has the signals ``s_axi_awaddr[7:0]``, ``s_axi_awvalid``,
``s_axi_awready``, ``s_axi_wdata[31:0]``, ``s_axi_wstrb[3:0]``,
``s_axi_wvalid``, ``s_axi_wready``, ``s_axi_bresp[1:0]``, ``s_axi_bvalid``,
``s_axi_bready``, ``s_axi_araddr[7:0]``, ``s_axi_arvalid``, ``s_axi_arready``,
``s_axi_rdata[31:0]``, ``s_axi_rresp[1:0]``, ``s_axi_rvalid`` and
``s_axi_rready``. There are no protection signals.

Clocks
======

``core_clk`` and ``cfg_clk`` come from one generator, and every rising edge of
``cfg_clk`` coincides with a rising edge of ``core_clk``. The lane clocks share
the ADC's reference, so they have exactly the 250 MHz rate on average, but
their phases wander and are unrelated to ``core_clk`` and to each other. A
release survives wander that leaves a lane up to about one block (4 ns) later
than it was at the release. A lane clock may stop, and this is detected (see
`Lane loss`_). Its duty cycle may lie anywhere from 40% to 60%.

Lane data
=========

Block format
------------

Each lane delivers one 66-bit block per ``rx_clk_i`` cycle in which
``rx_valid_i`` is 1. The PHY delivers 250 million blocks per second on
average, so gaps in ``rx_valid_i`` must be short. A gap is at most one
cycle, because a longer one can be taken for a stopped lane. A gap that is not
made up leaves the lane a block later, which a release survives while the lane
keeps 2 unread blocks.

The PHY launches ``rx_data_i`` and ``rx_valid_i`` on the rising edge of
``rx_clk_i``. They may take any value from 0.25 ns to 1.8 ns after that edge,
and the block samples them on the rising edge only.

.. list-table::
   :header-rows: 1

   * - bits
     - content
   * - 65:64
     - sync header: ``01`` carries a stream bit of 0, ``10`` a stream bit of 1,
       ``00`` and ``11`` are header errors
   * - 63:0
     - scrambled payload

The payload is scrambled by the self-synchronous polynomial 1 + x^39 + x^58.
Bit 63 is the first bit of a block in time, and the scrambler runs
continuously across blocks, headers excluded. With ``s`` the scrambled bit
sequence and ``d`` the plain one, ``d[t] = s[t] xor s[t-39] xor s[t-58]``,
where position ``t = 64 B + (63 - k)`` holds bit k of block B. The
descrambler starts from a state of zeros after a lane reset, so the first
58 bits after it may be wrong. It runs on every valid block, including
blocks with a header error.

The plain payload holds four 16-bit words, the oldest in bits 63:48. Each word
carries a 12-bit two's complement sample in bits 15:4. Bits 3:0 are ignored.

Samples and phases
------------------

The ADC produces samples ``x[n]`` at 8 GS/s. Lane i carries the samples
``n = 8 t + i``, so lane i is polyphase phase i. Block B of lane i holds the
samples of word times ``t = 4 B`` to ``4 B + 3``, the oldest in bits 63:48.

Multiblocks
-----------

32 blocks form a multiblock, numbered 0 to 31 within it. Multiblock M has the
parity ``M mod 2``. The stream bit of block 31 is 1, the stream bit of block
30 is the multiblock's parity, and every other stream bit is 0. Block B of the
stream is therefore block ``B mod 32`` of a multiblock of parity
``(B / 32) mod 2``, and a multiblock pair is 64 blocks, or 2,048 samples.
The ADC die starts the multiblocks of all lanes on the same sample.

Lock
----

Each lane is in one of three states.

.. list-table::
   :header-rows: 1
   :widths: 15 85

   * - state
     - behaviour
   * - hunt
     - The lane searches for four consecutive valid blocks, each with a valid
       header, whose stream bits are 0, p, 1, 0. The last of them is block 0
       of a multiblock of parity ``q = 1 - p``, and the lane moves to confirm.
   * - confirm
     - The lane counts blocks and writes them to its buffer. At block 30 the
       stream bit must equal q, and at block 31 it must be 1, both with valid
       headers. If so, the lane moves to locked after block 31. Otherwise it
       returns to hunt.
   * - locked
     - The lane writes every block to its buffer. A stream bit at block 30
       that differs from the multiblock's parity, a stream bit of 0 at block
       31, a header error at block 30 or 31, or a fourth header error within
       one multiblock returns it to hunt.

In confirm and locked, a lane also returns to hunt on a relock request from the
core, and on a buffer overflow. Header errors are counted from block 0 of each
multiblock. Blocks 0 to 29 carry a stream bit of 0, which the lane does not
check.

A header with both bits flipped is a valid header with the wrong stream bit.
Two such errors at block 30 of consecutive multiblocks while a lane hunts lock
it one multiblock off until its next block 30, and a release in that time
delivers its samples 1,024 samples off.

A lane reports itself locked to the core only from the block after its
confirmation, block 0 of the next multiblock, so a locked lane has written
every block of the multiblock that it is writing.

Alignment and release
=====================

Lane i writes block b of a multiblock of parity p to buffer address
``32 p + b``, so each buffer holds one multiblock pair, and every lane holds
the same block of the same pair at the same address. The buffers are released
together. In the release cycle every reader starts at address 0, and from then
on the block reads one word of every lane every four core cycles and delivers
eight samples in every core cycle. The first word after a release is therefore
samples ``2048 K`` to ``2048 K + 7`` for some K.

The core releases the buffers when every lane is locked and every lane has
written between 4 and 31 blocks of the same multiblock pair. Lane skew of up
to 64 ns (16 blocks) always leaves such a window in every pair. Lane skew must
stay below 28 blocks (112 ns). From 28 to 36 blocks there is no window, the
release waits, and the status bit ``SKEW_ERROR`` is set after 1,024 core
cycles with every lane locked and no release. From 37 blocks on, the skew
looks like 64 blocks minus the skew the other way, and the lanes are released
from different pairs.

Latency
-------

The first corrected word appears at ``ddc_data`` with ``ddc_valid`` high
exactly 11 core cycles after the release cycle, at any lane skew. The
register ``RELEASE_CYCLE`` gives the value of the core cycle counter in the
release cycle, so a testbench measures the latency at the pins as the
counter value of the first ``ddc_valid`` cycle minus ``RELEASE_CYCLE``.

The core cycle counter is 0 in the first core cycle out of reset and counts
every ``core_clk`` rising edge after it. The core reset synchronizer has two
stages. If ``core_rst_n`` rises between two rising edges of ``core_clk``, the
first rising edge after it is edge 1, and the first cycle out of reset starts
at edge 2.

Output
------

While released, ``ddc_valid`` is 1 in every core cycle and ``ddc_data`` holds
eight consecutive samples, phase p in bits 16p+15 to 16p. Whenever
``ddc_valid`` is 0, ``ddc_data`` is 0.

Each output sample is a 16-bit two's complement value. Without correction it
equals the input word with bits 3:0 cleared, that is 16 times the 12-bit
sample. The corrected value is given in `Correction`_.

Lane loss
---------

The core watches every lane while released, while waiting for a release and
through a core reset.

.. list-table::
   :header-rows: 1
   :widths: 35 65

   * - event
     - action
   * - a lane reports unlocked
     - the lane is out, and the release drops
   * - a lane's buffer holds less than 2 unread blocks while released
     - the release drops
   * - a locked lane's write pointer does not move for 12 core cycles
     - the lane is out, the release drops, ``LANE_STOPPED`` is set, and the
       core sends the lane a relock request, held until the lane reports
       unlocked. The watch and the request run through a core reset, and
       a stop declared while the core is in reset sets no status bit
   * - a lane's writer comes within 4 blocks of its reader while released
     - the lane reports an overflow, returns to hunt and reports unlocked

When the release drops, ``ddc_valid`` falls within two core cycles, and no
stale sample is ever delivered with ``ddc_valid`` high. ``RELEASE_DROPPED`` is
set. The core then waits at least 64 core cycles before it can release again,
and a lane that was stopped must first lock afresh. A lane reset may also set
``LANE_STOPPED``. The core does not see a stop shorter than 12 core cycles, so
the PHY must keep every block across such a stop.

Correction
==========

The spur's timing error repeats every 2,048 samples. The block holds the error
as a waveform ``W[k]``, k = 0 to 2047, in units of 2^-18 sample periods, and
applies ``W[n mod 2048]`` to sample n, where n counts from the first sample
after the release (so ``n mod 2048`` is also the sample's place in the
ADC's multiblock pair).

Differentiator
--------------

The derivative estimate is an antisymmetric FIR of ``DIFF_TAPS`` = 2K+1 taps,

``D[n] = sum over k = 1 to K of C_k (x[n+k] - x[n-k])``

``d[n] = (D[n] + 2^13) >>> 14``, saturated to 18 bits,

where x are the 16-bit input samples (bits 3:0 cleared) and samples before the
first one after the release are 0. The coefficients are the maximally flat
central difference, rounded to 14 fractional bits.

.. list-table::
   :header-rows: 1

   * - DIFF_TAPS
     - C_1 to C_K
     - highest pilot value
   * - 5
     - 10923, -1365
     - 7
   * - 7
     - 12288, -2458, 273
     - 11
   * - 9
     - 13107, -3277, 624, -59
     - 13
   * - 11
     - 13653, -3901, 975, -163, 13
     - 15

Output sample
-------------

``y[n] = sat16(x[n] - ((e[n] * d[n] + 2^17) >>> 18))``

where ``e[n] = W[n mod 2048]`` if the waveform is valid and 0 otherwise, and
sat16 saturates to -32768 and 32767.

Waveform
--------

The waveform is computed from eight complex harmonics ``(I_h, Q_h)``, h = 1
to 8, each part a 16-bit two's complement value in the units of W:

``W[k] = sat16((sum over h of (I_h * COS[q] - Q_h * SIN[q]) + 2^14) >>> 15)``,
with ``q = (h * (k - 16)) mod 2048``,

``SIN[q] = round(32767 * sin(2 pi q / 2048))`` and
``COS[q] = SIN[(q + 512) mod 2048]``. The offset of 16 samples puts each
update at the centre of the pilot estimator's window.

A waveform is computed from a copy of the harmonics taken when its
computation starts, into the bank that is not in use. When it is complete, the
banks swap at the start of the next spur period, so a period never mixes two
waveforms. The waveform is valid once the first computation after a core
reset has completed and its bank has become the active one. A computation
takes at most 20,000 core cycles.

Loop
----

With ``LOOP_EN`` set, the block estimates the residual timing error of its own
output from the pilot tone, integrates it into the harmonics, and computes a
new waveform whenever the previous one is in use. The pilot has the frequency
``PILOT * 125 MHz``. Every 32 output samples the block measures the pilot's
phase in window ``j``, which weights output sample ``n`` by
``32 - |n - 32 j - 16|`` (samples ``32 j - 15`` to ``32 j + 47``), against its
average and converts it to a residual time error ``r_j`` in units of 2^-18
samples. It
then updates every harmonic:

``I_h += (r_j * COS64[(h j) mod 64]) >>> (LOOP_SHIFT - 1)``

``Q_h -= (r_j * SIN64[(h j) mod 64]) >>> (LOOP_SHIFT - 1)``

where ``COS64[q] = COS[32 q]`` and ``SIN64[q] = SIN[32 q]``, and the harmonic
registers hold the top 16 of 32 bits whose lower 16 bits are fraction.
Each accumulator saturates. The measured error is not exactly specified: it
is within 2% of the pilot's mean phase offset divided by its angular
frequency, plus noise.

The loop holds, and the harmonics do not change, from a change of ``PILOT``
(including its return to the reset value at a register reset) and from a core
reset until the average phase has been restarted on the first complete window
with the new pilot and one spur period (64 windows) has passed after it.
``LOOP_SETTLING`` is 1 meanwhile. An update from a window already in the
accumulator can still land, up to 10 core cycles after the write is accepted.
A write of the value that ``PILOT`` already holds is no change.

With ``LOOP_EN`` set, a computation starts whenever none is running or waiting
for its swap, and it takes a pending ``FILL`` with it.

Pilot values above the highest one for the built ``DIFF_TAPS`` are refused,
because the differentiator's gain there is more than 1% from ideal and the
loop would settle on a wrong waveform.

Registers
=========

All registers are 32 bits wide at word addresses. Reads of unmapped addresses
return 0, and writes to them are ignored, both with an OKAY response. Byte
strobes are honoured, and a command bit takes effect only if its byte is
written. A write to ``PILOT`` or ``LOOP_SHIFT`` without the strobe of byte 0
changes nothing and sets no status bit.

.. list-table::
   :header-rows: 1
   :widths: 10 18 12 60

   * - address
     - name
     - reset
     - fields
   * - 0x00
     - ``ID``
     - 0x534301nn
     - read only: 0x5343, version 0x01, and ``DIFF_TAPS`` in bits 7:0
   * - 0x04
     - ``CONTROL``
     - 0
     - bit 0 ``LOOP_EN``; bit 8 ``FILL``, write 1 to compute one waveform
       from the harmonics as they are, reads 0
   * - 0x08
     - ``PILOT``
     - 4
     - bits 4:0, the pilot frequency in units of 125 MHz, 1 to the highest
       value for ``DIFF_TAPS``. A write of another value is ignored and sets
       ``PILOT_REJECTED``
   * - 0x0C
     - ``LOOP_SHIFT``
     - 13
     - bits 4:0, the loop gain 2^-LOOP_SHIFT, 12 to 24. A write of another
       value is ignored. The loop is unstable at 11 and below, because the
       waveform is refreshed only about every 65 spur periods. Release 1.0
       reset this register to 12
   * - 0x10
     - ``STATUS``
     - 0
     - see below
   * - 0x14
     - ``RELEASE_CYCLE``
     - 0
     - read only: the core cycle counter in the last release cycle
   * - 0x18
     - ``CORE_CYCLES``
     - 0
     - read only: the core cycle counter
   * - 0x1C
     - ``PILOT_LEVEL``
     - 0
     - read only, bits 15:0: the magnitude of the average pilot phasor, in
       arbitrary units proportional to the pilot amplitude
   * - 0x20 + 4(h-1)
     - ``HARMONIC1`` to ``HARMONIC8``
     - 0
     - bits 15:0 ``I_h``, bits 31:16 ``Q_h``. Writable only while ``LOOP_EN``
       is 0

``STATUS`` fields:

.. list-table::
   :header-rows: 1
   :widths: 12 22 10 56

   * - bits
     - name
     - access
     - meaning
   * - 7:0
     - ``LANE_LOCKED``
     - read
     - lane i is locked and has no relock request, as the core sees it
   * - 8
     - ``RELEASED``
     - read
     - the buffers are released
   * - 9
     - ``WAVE_VALID``
     - read
     - the active waveform is valid (it is applied while released)
   * - 10
     - ``LOOP_SETTLING``
     - read
     - the loop holds after a pilot change or a core reset
   * - 11
     - ``FILL_BUSY``
     - read
     - a waveform computation is requested, running or waiting for its swap
   * - 16
     - ``SKEW_ERROR``
     - write 1 to clear
     - every lane was locked for 1,024 core cycles with no release window
   * - 17
     - ``RELEASE_DROPPED``
     - write 1 to clear
     - a release has dropped
   * - 18
     - ``LANE_STOPPED``
     - write 1 to clear
     - a lane's write pointer stopped while it was locked, seen out of core
       reset
   * - 19
     - ``PILOT_REJECTED``
     - write 1 to clear
     - a write to ``PILOT`` was refused

While the core is in reset, bits 0 to 18 read 0. ``LOOP_SETTLING`` reads 1
from the first cycle after the reset.

Bus behaviour
-------------

The slave accepts one write and one read at a time. The write address and data
may come in either order or together, and the response follows both. A read
returns the register's value in the cycle of its address handshake (for
``CORE_CYCLES``, the counter of the core cycle that ends at the handshake's
edge). A
``HARMONIC`` write or a ``FILL`` command while the core is in reset has no
effect and is answered with SLVERR. Every other access gets OKAY. A read is
never refused, so ``s_axi_rresp`` and bit 0 of ``s_axi_bresp`` are always 0.
Registers are 32 bits wide at word offsets, and address bits 1:0 are
ignored.

Where requests meet, the outcome is fixed:

.. list-table::
   :header-rows: 1
   :widths: 45 55

   * - requests
     - outcome
   * - a read and a write of one register accepted in the same cycle
     - the read returns the value before the write
   * - a ``STATUS`` clear in the cycle in which the core sets the same bit
     - the bit stays set
   * - a ``HARMONIC`` write while ``LOOP_EN`` is 1
     - ignored, OKAY response; while the core is in reset, SLVERR whatever
       ``LOOP_EN`` is
   * - a ``HARMONIC`` write while a waveform is being computed
     - the computation uses the value from its start, the next one the new
       value
   * - ``FILL`` while a computation is running or waiting for its swap
     - one more computation follows; further ``FILL`` writes meanwhile are
       merged into it
   * - a ``PILOT`` or ``LOOP_SHIFT`` write while the loop runs
     - ``LOOP_SHIFT`` applies from the next window; a ``PILOT`` change
       restarts the average and holds the loop (see `Loop`_)
   * - the bank swap and a waveform computation
     - a computation never starts while a swap is waiting, so the swap never
       meets a write to the bank that it makes active

Resets
======

Every reset pin is asynchronous in assertion and release, and is synchronized
in its own domain by two stages. The logic behind a port accepts no transfer
while it is in reset: ``s_axi_awready``, ``s_axi_wready`` and
``s_axi_arready`` are 0 while the register block is in reset, a lane ignores
``rx_valid_i`` while it is in reset, and ``ddc_valid`` is 0 while the core is
in reset.

.. list-table::
   :header-rows: 1
   :widths: 16 18 66

   * - reset
     - minimum length
     - effect of this reset alone
   * - ``rx_rst_n_i``
     - 8 cycles of ``rx_clk_i``, with the clock running
     - the lane returns to hunt with its descrambler cleared, reports unlocked,
       and the release drops. The loop and the other lanes are unaffected.
   * - ``core_rst_n``
     - 16 cycles of ``core_clk``
     - the release drops, and the aligner, corrector, loop, harmonics, cycle
       counter and waveform valid bits are cleared. Lanes stay locked and are
       released again once the core is out of reset. A lane whose clock stops
       for 12 core cycles or more before or during the reset hunts and locks
       afresh before it is released. The sticky ``STATUS``
       bits 16 to 18 are cleared by this reset and by the register reset,
       and ``PILOT_REJECTED`` by the register reset only.
   * - ``cfg_rst_n``
     - 8 cycles of ``cfg_clk``
     - ``CONTROL``, ``PILOT``, ``LOOP_SHIFT`` and ``PILOT_REJECTED``
       return to their reset values, and ``STATUS`` bits 16 to 18 read 0.
       The registers that show core state keep showing it. Any transfer in
       progress is dropped. The core sees a change of ``PILOT`` as a
       register write.

The minimum lengths cover the two-stage synchronizer, the clearing of every
pipeline register, and, for a lane, the time in which the core sees the
lane's unlocked report. After any reset the core needs at least 64 core
cycles before it can release. An access in the first cycle after
``cfg_rst_n`` has been synchronized is accepted.
