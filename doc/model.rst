Reference model and tracking study
==================================

The reference model computes, bit for bit, what the lanes must produce for every sample.
That is the written-back state rows and covariance terms, the result fields and flags, and
the 64-bit word of the result stream. It follows the update sequence of "Number formats
and update arithmetic", including the noise floor of step 7. It exists twice, in Python for
studies and in a SystemVerilog package for the testbench, and the two are cross-checked
against each other. A double-precision copy of the same filter, with the same floor,
serves as the yardstick for tracking accuracy.

Structure
---------

.. list-table::
   :header-rows: 1

   * - file
     - content
   * - ``model/ptk_ref.py``
     - f24 ``unpack``, ``pack``, ``fma``, ``tof``, ``tox``, the CORDIC in both modes, the
       reciprocal seed and Newton steps, settings decoding, ``update_bin`` (steps 1 to 14),
       ``init_bin``, the bounds of step 14, the result word and ``Block``, which keeps state
       and covariance per channel and bin and returns the result word of each accepted sample
   * - ``model/ptk_model_pkg.sv``
     - the same model as functions only, for Verilator and the simulator
   * - ``model/ptk_model_harness.sv``, ``model/crosscheck.py``
     - vector-file harness around the package and the script that compares it with Python
   * - ``model/ekf_double.py``
     - the same filter in double precision, with exact sine, cosine and arctangent
   * - ``model/check_tracking.py``
     - the tracking cases below, with their bounds

The Python functions follow the code blocks of the arithmetic specification literally,
and every step of the update sequence is a separate line with the arguments in the order
written there. The covariance is a list of ten f24 words in storage order (P00, P01, P02,
P03, P11, P12, P13, P22, P23, P33), so P00 sits in the lowest bits and the list splits into
the two 120-bit macro words without reordering.

``update_bin`` and ``process_sample`` take a ``floor`` argument. Its default of -8 is the
specified arithmetic, and ``None`` leaves the floor out for studies. ``ekf_double.Bin``
has the same argument, but there the default is ``None``, so a study that compares the
two filters passes the floor to both.

Package
~~~~~~~

.. list-table::
   :header-rows: 1

   * - type or function
     - use
   * - ``ptk_cov_t``
     - ``logic [9:0][23:0]``, term k in bits [24k+23:24k]. Bits [119:0] are the covariance 0
       word and [239:120] the covariance 1 word
   * - ``ptk_cfg_t``
     - the six static ``cfg_*`` values
   * - ``ptk_step_t``
     - new state rows, new covariance, result phase and rate, flags ``init``, ``gated``,
       ``fault``, ``capped`` and ``emptied``
   * - ``ptk_sample(row0, row1, cov, i, q, settings, cfg)``
     - update of a valid bin or initialization of an empty one, as ``row0[0]`` says
   * - ``ptk_update``, ``ptk_init``
     - the two cases separately
   * - ``ptk_result_word(channel, bin, chirp, bank, step, disp_scale, vel_scale)``
     - the 64-bit word of the result stream
   * - ``f24_fma``, ``f24_mul``, ``f24_pack``, ``f24_unpack``, ``f24_tof``, ``f24_tox``,
       ``cordic_rotate``, ``cordic_vector``, ``recip_seed``, ``recip``, ``bound``,
       ``decode_settings``
     - the individual operations

``ptk_update`` always applies the floor, with the constant ``FLOOR`` = 0x380000. The
package has no way to leave it out, so studies without the floor run in Python only.

An ``EMPTY_BIN`` command needs no function. The testbench writes zero into state row 0 of
its copy, and the next sample of the bin then initializes it through ``ptk_sample``.

Cross-check
~~~~~~~~~~~

``python3 model/crosscheck.py`` writes 74,702 vectors to ``build/model/``, builds the
harness with Verilator (``--binary --timing``), runs it and compares every output field
with the Python model, floor included. The vectors cover special and random f24 words,
near-cancelling multiply-adds, conversions, the CORDIC at quadrant and octant boundaries,
every reciprocal exponent, the bounds, random settings words, 3,200 updates recorded from
synthetic tone bins and 4,000 updates on random state and covariance words. With the floor,
the recorded updates include 1,150 gated ones, 400 caps and 406 initializations but no
fault. The 1,638 faults all come from the random updates.

.. list-table:: Cross-check at commit 1dee24b
   :header-rows: 1

   * - command
     - result
   * - ``python3 model/crosscheck.py`` (Verilator 5.046)
     - 74,702 passed, 0 failed
   * - ``python3 model/crosscheck.py --expected`` on a copy of the expected file with one
       bit flipped in vector 50,000
     - 74,701 passed, 1 failed, the vector reported, exit code 1
   * - ``python3 model/crosscheck.py --command`` with a second simulator
     - not run. Icarus Verilog 13.0 does not compile the package, because it does not
       support unpacked array parameters.

Readings of the specification
-----------------------------

Where the text leaves a choice, we followed its Python literally or took the reading below.

- When an update is gated, step 14 is applied to the predicted covariance that is written
  back, so a gated update can also be capped and empty the bin.
- When an update is a fault and not gated, the covariance of step 12 is written back after
  step 14 and the state is the predicted one with row 0 bit 0 cleared. The next sample
  reinitializes the bin, so the covariance is never used.
- A gated update that is also a fault sets both flags.
- An emptied bin (fault or capped) keeps its clutter states in row 0 and its phase and rate
  in row 1, with only bit 0 cleared.
- Step 14 on an initialization applies both rules (zero or negative becomes zero, at or
  above the cap becomes the cap) and never sets *capped*.
- A word with a zero exponent and a non-zero fraction counts as zero wherever a value is
  compared, including a configuration value or cap.
- ``r_m`` = 0 gives r = 0. The floor does not keep ``det`` away from zero then, because
  ``rf`` is zero whenever ``tr`` is. The reciprocal seed of a zero word uses exponent 127
  as the text gives. A seed for ``det.e`` = 127 has exponent 0 and reads as zero.
- The chirp count and the bank bit of each result are inputs of the block model because
  the testbench knows them.

Tracking study
--------------

Settings
~~~~~~~~

The signals are a tone of amplitude A with a phase of 0.2 + 0.05 sin(2 pi k / 200) turn at
chirp k (a 0.05-turn vibration with a period of 200 chirps), a constant clutter phasor and
complex Gaussian noise of variance r per component, rounded and clipped to 16 bits.

.. list-table::
   :header-rows: 1

   * - setting
     - value
     - reason
   * - ``qc``
     - 2^-6 LSB^2 per chirp (``qc_e`` = 2)
     - slow clutter drift
   * - ``qp``
     - 2^-32 turn^2 per chirp (``qp_e`` = 16)
     - phase jitter well under the noise
   * - ``qr``
     - 2^-28 turn^2 per chirp^3 (``qr_e`` = 12)
     - peak acceleration of the vibration is 4.9e-5 turn per chirp^2
   * - gate
     - 25 (0x1900)
     - false rejection rate 4e-6 with two degrees of freedom
   * - ``r``
     - the true noise variance of each case
     -
   * - noise floor
     - 2^-8, in both filters
     - the specified step 7 (``--no-floor`` leaves it out of both, ``--floor N`` sets 2^N)
   * - ``INIT_CLUTTER_VAR``
     - 2^18 LSB^2
     - covers clutter phasors of several hundred LSB
   * - ``INIT_PHASE_VAR``
     - 2^-6 turn^2
     - the reset value of 2^-2 let a weak bin lock to a wrong rate in double precision
   * - ``INIT_RATE_VAR``
     - 2^-14 turn^2 per chirp^2
     - about five times the peak vibration rate
   * - caps
     - 2^32, 1 and 2^-4 (the reset values)
     -

Errors are counted from chirp 100 after the first initialization (after the tone starts in
the recovery case). The error against the double-precision filter is the phase difference
modulo 256 turns, so a whole-turn slip counts as a failure of its own. The error against
the true phase is taken modulo one turn, because an initialization fixes the whole turn
arbitrarily.

Cases
~~~~~

- Strong: A = 4000, r = 256, clutter (500, -300), 400 chirps, seeds 11 to 13.
- Weak: A = 100, r = 256, clutter (40, -25), 400 chirps, seeds 21 to 23.
- Full scale: A = 32000, r = 1, clutter (300, -200), 400 chirps, seeds 31 to 33.
- Recovery: 2,000 chirps of clutter and noise with A = 0 in the settings, then a clean tone
  of A = 4000. The phase variance must reach its cap during the silent part.
- Zeroing: states ordered phase, clutter Q, clutter I with P = [1 0 2; 0 1 2; 2 2 8.1], the
  clutter cap at 4 and the phase cap at 4. One update with r = 2047 x 2^20 keeps P00 above
  its cap, so step 14 caps it, and 300 chirps of normal tracking follow.
- Sweep: 48 single updates at a phase of 0, 1/8 and 1/4 turn from a diagonal prior with
  P00 = P11 = r = 1, A = 32000 and P22 chosen so that A^2 P22 / r runs from 1 to 2^30 in
  steps of 4. The variance reduction of the update is 4 pi^2 times this ratio.

Bounds
~~~~~~

These are the tracking bounds that ``check_tracking.py`` asserts, in turns, for every
seed. No chirp after settling may be a whole turn off the double-precision filter.

.. list-table::
   :header-rows: 1

   * - case
     - max vs double
     - RMS vs double
     - max vs true
     - RMS vs true
   * - strong
     - 1e-4
     - 3e-5
     - 1.5e-2
     - 4e-3
   * - weak
     - 2e-3
     - 1e-3
     - 0.3
     - 0.2
   * - full scale
     - 3e-5
     - 1e-5
     - 6e-5
     - 2e-5
   * - recovery
     - 1e-4
     - 3e-5
     - 1e-2
     - 3e-3
   * - zeroing
     - 2e-3
     - 1e-3
     - 3e-2
     - 1.5e-2

The zeroing case must also keep every written covariance positive semidefinite (normalized
smallest eigenvalue at or above -1e-3). Every update of the sweep must meet that as well,
set no flag, keep its phase within 0.25 posterior sigma plus 1e-5 turn of the
double-precision filter and keep P22 within a factor of two of it.

Results
~~~~~~~

``python3 model/check_tracking.py`` at commit 1dee24b gives 6 passed and 0 failed in
1.1 s. Errors are in turns, one figure per seed.

.. list-table:: Specified arithmetic, ``python3 model/check_tracking.py`` at commit 1dee24b
   :header-rows: 1

   * - case
     - max vs double
     - RMS vs double
     - max vs true
     - RMS vs true
     - flags of the bit-exact run
   * - strong 11, 12, 13
     - 8.99e-6, 4.83e-6, 6.32e-6
     - 2.62e-6, 1.94e-6, 2.15e-6
     - 6.07e-3, 1.61e-3, 2.71e-3
     - 1.43e-3, 5.85e-4, 6.74e-4
     - the initialization only
   * - weak 21, 22, 23
     - 3.47e-4, 6.18e-5, 5.58e-4
     - 1.38e-4, 2.85e-5, 3.49e-4
     - 3.06e-2, 5.58e-2, 0.208
     - 1.60e-2, 3.32e-2, 0.152
     - the initialization only
   * - full scale 31, 32, 33
     - 1.01e-5, 9.16e-6, 7.84e-6
     - 4.26e-6, 3.55e-6, 3.34e-6
     - 2.06e-5, 1.63e-5, 1.85e-5
     - 6.88e-6, 6.47e-6, 6.29e-6
     - the initialization only
   * - recovery
     - 5.84e-6
     - 1.75e-6
     - 4.78e-4
     - 3.04e-4
     - 15 caps, all while silent, and 46 gated updates
   * - zeroing
     - 7.19e-6
     - 3.60e-6
     - 1.17e-2
     - 5.76e-3
     - none

In the strong, weak and full-scale runs the smallest normalized eigenvalue of the written
covariance is positive, except for -5.2e-7 in full-scale seed 33. The recovery case does
not report it. In the zeroing case, capping P00 at 4 without clearing its row and column
would leave a smallest eigenvalue of -0.70. With the zeroing it is 0, the covariance written
by the update has a smallest eigenvalue of 9.6e-7 with P00 = 4, and the normalized
covariance never drops below 0.20 in the 300 chirps that follow.

All 48 updates of the sweep pass without a flag. They stay within 8.8e-4 of the
double-precision determinant, 2.1e-5 turn of its phase (at most 0.34 posterior sigma) and
between 0.92 and 1.13 times its P22, with a smallest normalized eigenvalue of 0.35.

The weak bin is limited by the filter, not by the arithmetic. With a vibration of 0.05 turn,
the clutter and a phase offset are hard to tell apart, and in seed 23 both filters settle
about 0.2 turn off the true phase.

Why the update has a noise floor
--------------------------------

Without the floor, the arithmetic is unsound when one update shrinks a variance by a large
factor. The update forms P - K U' with K = U adj(S) / det. When the information of a sample
is far larger than the prior's, the result is a small difference of large terms. Where the
phase has both I and Q components, the adjugate product is a second such difference, and its
rounding error is multiplied again by the first. A 17-bit significand cannot carry either.
The floor adds 2^-8 of the predicted innovation variance to r and so limits the variance
reduction of one update to a factor of about 257, which the significand carries.

Tracking without the floor
~~~~~~~~~~~~~~~~~~~~~~~~~~

``python3 model/check_tracking.py --no-floor`` at commit 1dee24b leaves the floor out of
both filters. It gives 3 passed and 3 failed (strong, full scale, sweep) and exits with 1.

.. list-table:: Without the floor, ``python3 model/check_tracking.py --no-floor`` at commit 1dee24b
   :header-rows: 1

   * - case
     - max vs double
     - RMS vs double
     - max vs true
     - RMS vs true
     - flags of the bit-exact run
   * - strong 11, 12, 13
     - 3.06e-4, 6.47e-3, 3.93e-5
     - 7.91e-5, 1.50e-3, 9.65e-6
     - 7.87e-3, 8.84e-3, 3.90e-3
     - 1.92e-3, 2.17e-3, 8.93e-4
     - one gated update in seed 12
   * - weak 21, 22, 23
     - 2.17e-4, 3.24e-4, 6.42e-4
     - 1.16e-4, 1.13e-4, 3.41e-4
     - 3.56e-2, 3.74e-2, 0.202
     - 1.92e-2, 1.73e-2, 0.148
     - none
   * - full scale 31, 32, 33
     - 0.171, 2.93e-5, 0.500
     - 0.106, 8.15e-6, 0.353
     - 0.171, 1.82e-5, 0.500
     - 0.106, 6.38e-6, 0.353
     - 392, 27 and 393 gated updates, a fault in 31 and 33, 3 caps in 32, 78 chirps a
       whole turn off in 33
   * - recovery
     - 6.26e-5
     - 1.48e-5
     - 5.30e-3
     - 1.01e-3
     - 16 caps, 15 of them while silent, and 48 gated updates
   * - zeroing
     - 6.85e-4
     - 3.49e-4
     - 1.20e-2
     - 5.83e-3
     - none

The same run shows how the covariance is lost.

- Sweep at a phase of 0 or 1/4 turn. The posterior P22 is 3.1 times the double-precision
  value at A^2 P22 / r = 2^12. It becomes negative and is zeroed from 2^16 to 2^22, and it
  is 2,800 to 440,000 times too large from 2^24. The phase is then 12 to 790 posterior
  sigmas off.
- Sweep at 1/8 turn. P22 is zeroed at ratios of 64 and 256 (a variance reduction of 2,500
  and 10,000) and is 520 times too large at 1,024. The determinant is 1.1e-3 off at 64, 27%
  off at 2^12 and 50% off from 2^16. From 2^16 the written covariance is indefinite
  (smallest normalized eigenvalue -0.03), and from 2^24 every update caps and empties the
  bin. In all, 31 of the 48 updates fail.
- Full scale from initialization. After the first update the double-precision covariance
  has eigenvalues from 2.5e-11 to 2.6e5. In seeds 31 and 33 the bit-exact update of the
  next chirp is a fault, and after the reinitialization step 14 zeroes every diagonal
  term by chirp 7. The clutter variance then grows only by ``qc`` while the clutter
  estimate is hundreds of LSB off, and the gate rejects 392 and 393 of the 400 samples.
  The phase is up to 0.17 and 0.5 turn off.
- Strong bin from initialization. Seed 12 is up to 6.5e-3 turn off the double-precision
  filter, ten times the phase noise of a single sample, and its covariance is indefinite at
  least once (smallest normalized eigenvalue -9.8e-4).

The full-scale trace above comes from stepping seeds 31 and 33 through ``update_bin`` with
``floor=None`` at commit 1dee24b and printing the flags and diagonal terms of the first
twelve chirps.

Significand width
~~~~~~~~~~~~~~~~~

A wider significand alone does not repair the update. When the floor was chosen, the same
sequence run on floats of 17 to 25 significant bits without the floor still lost lock in the
full-scale case at 23 and 25 bits, because the two cancellations of the covariance update
compound. That study script is not kept in the repository.

Choice of 2^-8
~~~~~~~~~~~~~~

.. list-table:: ``python3 model/check_tracking.py --floor N`` at commit 1dee24b
   :header-rows: 1

   * - floor
     - result
     - failures
   * - 2^-6
     - 4 passed, 2 failed
     - weak seed 21 at 2.38e-3 turn against double precision (bound 2e-3), sweep at 2^30 at
       all three phases
   * - 2^-8
     - 6 passed, 0 failed
     - none
   * - 2^-10
     - 4 passed, 2 failed
     - weak seed 22 at an RMS of 1.01e-3 turn against double precision (bound 1e-3), sweep
       at 1/8 turn at 2^10, 2^12 and from 2^16

The floor costs little in the strong and weak cases. There it adds more than a tenth of r
only in the first three updates after an initialization, and at most 0.3% of r from chirp
100. At full scale (r = 1) it adds more than a tenth of r in every update and 69% of r
from chirp 100, because the trace of H P H' stays near 177 r there. The full-scale bounds against the true phase hold with it. These shares
come from the ``tr`` trace of ``update_bin`` over the nine tracking seeds at commit
1dee24b.

The gate has no way out
-----------------------

A gated update keeps the predicted state and covariance, so a bin whose state is wrong and
whose covariance is small stays gated until ``qp`` and ``qr`` have grown the covariance
enough. Strong seed 104 is such a bin. The double-precision filter
alone gates 381 of its 400 chirps, with or without the floor (a run of ``ekf_double.Bin``
at commit 1dee24b). This is a property of the filter, not of the arithmetic, and the bounds
above assume it does not occur in the seeds used.
