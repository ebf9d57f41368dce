=========================================================
r17: release 1.3, four faults of release 1.1's function
=========================================================

r17 is the function side of release 1.3: four faults of release 1.1, the
mend of each in ``rtl/`` and ``model/``, and a test for each that fails on
release 1.1's RTL and passes on the mended one. Release 1.1's patch
(``LOOP_SHIFT`` resets to 13) is now part of ``rtl/`` and ``tb/`` (commit
c917f68), so release 1.1's RTL is ``rtl/`` at that commit. The layout of the
mended RTL is run r18.

Faults and mends
================

.. list-table::
   :header-rows: 1
   :widths: 8 46 46

   * - fault
     - cause
     - mend
   * - F1
     - The lane reader's relock request and stop watch were reset by the
       core reset. A reset that came while a stopped lane had not yet seen
       its request cleared it, and a stop that lay inside a reset was never
       counted, so the lane rejoined on its old count, one block late.
     - Both have no reset and run through a core reset
       (``scc_lane_reader.sv``).
   * - F2
     - For an odd pilot the odd words' 181/256 was five truncating shifts
       of a part stored inverted, with the +1 added after the scaling. Once
       a waveform is applied the samples' low bits carry the correction's
       sign, and the truncation errors followed it.
     - (181 x + 128) >>> 8 on the true value of each odd part
       (``scc_pilot_estimator.sv``, ``rotation_sum`` in the model).
   * - F3
     - The 32-sample sum has single nulls, so the spur's sidebands of the
       pilot's image and of a tone on a null passed beside them.
     - A 63-sample triangle, two 32-sample sums in cascade, centred on
       32j + 16, in the RTL and in both of the model's estimators.
   * - F4
     - A lane reset cleared the lock flag and the Gray write pointer on one
       edge, so the core could take a mixed pointer with its lock flag
       still high.
     - The Gray register clears one lane cycle after the flag
       (``scc_lane_rx.sv``).

The RTL of the estimator is bit-exact to the model's ``ExactPilotEstimator``
on 17,390 windows over pilots 1 to 17, 23 and 31, with gaps, dropped words
and ``PILOT`` changes, in a harness outside the repository that drove the
estimator alone. Its synthesis alone grew from 20,288 to 30,047 cells.

Tests, before and after
=======================

The bench of commit 99c5de4 was run on release 1.1's RTL (``rtl/`` of
c917f68) in a copy of the tree, by ``signoff run signoff/scc.toml --only
design,bench``. Three runs fail, each for its fault::

  lane_fault: lane 2 stopped 240 ns before a core reset of 16 cycles: released
    at 24922.000 ns, but lane 2 has not locked afresh since its clock returned
    at 24858.022 ns
  lane_fault: lane 5 stopped inside a core reset of 270 cycles: released at
    25731.000 ns, but lane 5 has not locked afresh since its clock returned at
    25659.905 ns
  no_spur: pilot 1 with the waveform applied: measured residual of harmonic 2
    is I -390.9 Q 185.1, the true one I 0.3 Q -0.3, 432.9 apart against 164.2
    allowed
  no_spur: tone on a null of the window: the update of harmonic 6 has 53.9%
    of the true one in quadrature, 3.0% allowed
  core_reset: bit-true loop: the harmonics equal the model after none of the
    20 windows before LOOP_EN fell

``core_reset`` fails because the bench's port of the bit-true estimator now
follows the mended model. On the mended RTL all twelve runs pass
(``make bench`` at commit 99c5de4; 31.9 s of Verilator time in all, measured
alone).

.. list-table::
   :header-rows: 1

   * - check
     - release 1.1's RTL
     - mended RTL
   * - F2, measured residual against the true one (bound 164.2)
     - 432.9
     - 106.1
   * - F3, part in quadrature of harmonic 6's update (bound 3.0%)
     - 53.9%
     - 0.31%
   * - F4, ``make lane-pointer``: multi-bit Gray moves with the lane locked
       the cycle before
     - fails (``make lane-pointer-bad``, the old clear as a patch)
     - none in 100 locks and 40 resets while locked

F2's bound is the interface's 2% of the true residual plus four standard
deviations of the noise on the vector, one window's update and two register
steps. F3's is the 2% in quadrature plus the same allowances. F2's figure on
the mended RTL, 106.1, is about 2.8 standard deviations of the noise; over
39 seeds of the model's bit-true path the largest was 106.

The model (``python3 model/scc_model.py``) gives, before and after:

.. list-table::
   :header-rows: 1

   * - case
     - before
     - after
   * - F2: ``PILOT`` 1, 2,000 units on harmonic 3, waveform applied, bit-true
       against the algorithm
     - -462 against +62
     - +82 against +68
   * - F3 case A: -6 dBFS tone at 875 MHz, ``PILOT`` 1, four seeds, 16 fills
     - stalled, I7 1,180 to 1,254 of 2,000
     - I7 1,979 to 2,003
   * - F3 case B: -6 dBFS tone at 1.25 GHz, ``PILOT`` 4, part in quadrature
     - 2.5% (h1) to 29.5% (h8)
     - at most 1.3%
   * - F3 case C: ``PILOT`` 1 alone, 8,000 units on I8, Q8's movement
     - -10 to -12% of I8's
     - within 1.1%
   * - sideband suppression at ``LOOP_SHIFT`` 13
     - 46.0 dB
     - 46.5 dB

Not run: the four-seed case A on the RTL (model only), and F3 at harmonic 8
on the bench, where the model's measurement error is 1.93% against 2%.
