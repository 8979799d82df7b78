Run 18: the LMS rounding in the model and the bench
===================================================

Release 1.0 moved each estimate by ``R >> mu``, which rounds toward minus
infinity. An estimate then stops only where its running sum lies between zero
and one step, so OFFSET and DELAY rest below their true values and GAIN
above, and an offset can rest up to half an input LSB low at the reset
exponent. Release 1.1 rounds each update with ``rnd(R, mu)`` (interface, LMS
update). The RTL change is ``eco/lms_rounding.patch``, and this run brings the
model, the cases and the bench to it, on the RTL of commit 9f70c6c.

Model
-----

``tsc_model.Model`` updates with ``rnd(R, mu)``, and ``FloorStepModel`` keeps
release 1.0's rule. ``model/rounding_sweep.py`` runs the closed loop of
``model/convergence.py`` from the reset values on six runs of eight channels,
whose true skews, offsets and gains are drawn so that each channel of a run
takes its own fraction of a code. It runs 900 visits of each channel at the
reset exponents (19, 16, 12) and at the two ends of the range that the plan's
table gives as converging within tolerance in 900 visits, 18, 14 and 11
together and 20, 17 and 13 together. Below these the loops do not converge
within tolerance, and above them they settle too slowly for the run. The
design review's R2 calls the same range the stable one. A channel's error is
its mean over the last quarter of its visits. DELAY is taken as the entry in
use, ``D[15:8]``, in delay codes. The script fails unless every estimate's
errors under ``rnd(R, mu)`` are symmetric about zero (mean within an eighth of
their spread, the extremes within a third of it of each other) and release
1.0's errors at the reset exponents are not. On commit ccf4b5f::

   cd model && python3 rounding_sweep.py --processes 4      (make model-checks runs the same)

   exponents reset: mu_skew 19, mu_gain 16, mu_off 12
   1.0   DELAY   codes         0.574   -0.287   -0.574   -0.008    0.988
   1.0   GAIN    2**-16      113.000   61.688   11.000  113.000  113.000
   1.0   OFFSET  2**-7 LSB    70.000  -33.708  -70.000   13.000   70.000   LSB: 0.547, -0.263
   1.1   DELAY   codes         0.281   -0.022   -0.281    0.266    0.699
   1.1   GAIN    2**-16       60.000   -1.917  -60.000   60.000   60.000
   1.1   OFFSET  2**-7 LSB    45.000   -0.562  -45.000   40.000   45.000   LSB: 0.352, -0.004
   ...
   172 s
   PASS

The columns are worst, mean, lowest and highest over the 48 channels, and the
largest error at any visit of the last quarter. It took 172 s on four
processes beside the sign-off run below. With ``--symmetric 1.0`` the same
sweep judges release 1.0's rule and fails on every estimate at every
exponent set and on DELAY at half rate::

   fail: OFFSET at the reset exponents under 1.0 is not symmetric about zero
   ...
   fail: DELAY at half rate under 1.0 is not symmetric about zero
   FAIL

.. list-table:: Settled error, worst and mean over 48 channels
   :header-rows: 1

   * - Exponents
     - Estimate
     - 1.0 worst
     - 1.0 mean
     - 1.1 worst
     - 1.1 mean
   * - 19, 16, 12
     - DELAY (codes)
     - 0.574
     - -0.287
     - 0.281
     - -0.022
   * -
     - GAIN (``2**-16``)
     - 113
     - +61.7
     - 60
     - -1.9
   * -
     - OFFSET (``2**-7`` LSB)
     - 70 (0.547 LSB)
     - -33.7 (-0.263 LSB)
     - 45 (0.352 LSB)
     - -0.6 (-0.004 LSB)
   * - 18, 14, 11
     - DELAY (codes)
     - 0.281
     - -0.164
     - 0.148
     - -0.002
   * -
     - GAIN (``2**-16``)
     - 36.3
     - +15.9
     - 18.8
     - +1.4
   * -
     - OFFSET (``2**-7`` LSB)
     - 34 (0.266 LSB)
     - -15.0 (-0.117 LSB)
     - 15.1 (0.118 LSB)
     - -0.2 (-0.002 LSB)
   * - 20, 17, 13
     - DELAY (codes)
     - 1.156
     - -0.638
     - 0.574
     - -0.058
   * -
     - GAIN (``2**-16``)
     - 219
     - +103.7
     - 121.6
     - -8.5
   * -
     - OFFSET (``2**-7`` LSB)
     - 121 (0.945 LSB)
     - -60.4 (-0.472 LSB)
     - 58 (0.453 LSB)
     - -2.1 (-0.016 LSB)

At the smallest exponents the gain and offset loops still ring at the end of
the run: under ``rnd(R, mu)`` single visits of the last quarter reach 264
GAIN units and 128 OFFSET units (1 LSB), though the means stay small. Read as
an 8.8 time, the DELAY register lies -0.20 to +0.77 codes from the true
delay at the reset exponents (mean +0.48), because the table index truncates
and the loop stops anywhere inside a code.

Half-rate entry index
---------------------

The same script runs 24 channels at half rate for 1,200 visits at the reset
exponents, with the specified index ``(D + 32768) >> 9`` and with an index
rounded to the nearest entry, ``(D + 33024) >> 9``::

   rule  index                 worst     mean   lowest  highest    visit  register
   1.1   floor (specified)     0.508   -0.018   -0.508    0.488    1.500  -0.160 to +1.508, mean +0.865
   1.1   nearest               0.508   -0.013   -0.508    0.488    1.500  -0.719 to +0.508, mean -0.094
   1.0   floor (specified)     0.809   -0.454   -0.809   -0.082    1.984  -0.160 to +1.418, mean +0.518
   1.0   nearest               0.809   -0.435   -0.809   -0.082    1.984  -1.078 to +0.188, mean -0.457
   under 1.1 the floor's settled error exceeds the nearest index's by +0.000 codes worst, +0.005 mean

The loop settles on the same entries with either index: the entry in use is
at most 0.51 codes from the true delay, a quarter of an entry, and the worst
at any visit is 1.5 codes, under the two codes of one entry. The floor only
moves where the register rests, 0.87 codes above the entry in use on
average. It costs no accuracy beyond the table's resolution, so the index
stays as specified.

Model checks and cases
----------------------

``model/offset_settling.py`` only noted an offset that rested outside the
band in which the update is zero. It now fails on one that rests more than
``2**(mu_off - 12)`` output LSBs (a quarter input LSB) from its true offset,
the band of ``rnd(R_off, mu_off)``. With ``--floor-update`` it runs release
1.0's update and fails::

   fail: channel 5 (-0.500 LSB) rests 2.00 output LSBs from its true offset, outside the band of 1 in which rnd(R_off, mu_off) is zero
   FAIL

``model/half_rate_delay.py`` writes DELAY and runs no update, so it is
unchanged. ``model/gen_cases.py --taps 5`` rewrote the expected words and
final registers of ``full_load``, ``partial_load``, ``trim_step`` and ``gaps``
and the final registers of ``convergence``. ``extremes`` runs no update and is
unchanged. ``model/gen_cases.py --check`` passes on all seven cases.

Bench
-----

The bench's own update model (``override_sweep``) now uses ``rnd``. The new
case ``rounding`` starts from the reset values with offsets of 0.35 to 0.47
LSB and small gain errors and skews, and runs 440,000 cycles (about 200
visits of each channel). Its final registers must equal the model's, and its
``near`` items hold OFFSET within 48 (3/8 LSB) and GAIN within 60 of the true
values, the worst settled errors of the sweep at the reset exponents. The
bench checks the ``near`` items before the exact reads, so that a failing case
names its estimates before the bench stops at 12 errors.

Sign-off takes twelve bench runs at most, and design.json already had
twelve. A run may now name several tests, separated by commas, and the gaps
run became ``+test=gaps,rounding``. With a thirteenth run, ``signoff run
--only design`` failed with ``bench/runs: 13 runs (at most 12)``.

``make lms-rounding`` (in ``make test``) runs the case on ``rtl/`` and then on
a copy in ``build/tests/rounding`` with the ECO patch reversed. On commit
c8fad94 it took 41 s in the simulator, and release 1.0's RTL failed as
required::

   ERROR at 458759.4 ns, clk edge 458759: case rounding: register 016 is 0, true value 58 within 48
   ...
   BENCH FAIL (12 errors, test rounding)

On release 1.0's RTL five OFFSET and six GAIN registers lie outside their
bands. On ``rtl/`` channel 1's OFFSET ends at 81 against 58.

Sign-off's function checks on commit c8fad94::

   signoff run signoff/viana_tsc.toml --only lock,design,bench,coverage,mutants --out build/signoff_function

   PASS  lock         2 of 2 items passed, 0 s
   PASS  design       14 of 14 items passed, 6 s
   PASS  bench        16 of 16 items passed, 39 s
   PASS  coverage     3 of 3 items passed, 44 s
   PASS  mutants      2 of 2 items passed, 241 s
           note: survivor 7 (all): rtl/viana_tsc.sv:287: 'est_run | sequence_restart' stuck at 1, in the logic of estimator_request
           note: survivor 102 (control): rtl/viana_tsc.sv:302: 'estimator_hold != '0' stuck at 1, in the logic of u_estimator_gate.enable

.. list-table::
   :header-rows: 1

   * - Figure
     - Release 1.0 (run 17)
     - Run 18
   * - bench runs passed
     - 12 of 12
     - 12 of 12
   * - lines covered
     - 99.641% (1111 of 1115)
     - 99.643% (1115 of 1119)
   * - branches covered
     - 97.985% (389 of 397)
     - 97.990% (390 of 398)
   * - mutants caught, all
     - 29 of 30, 96.7%
     - 29 of 30, 96.7%
   * - mutants caught, control logic
     - 19 of 20, 95%
     - 19 of 20, 95%
   * - survivors
     - 7, 102
     - 7, 102
   * - bench simulation, sign-off's figure
     - 17.4 s
     - 21.0 s

The draw is the same, and the new rounding function's ``shift - 5'd1`` carries
mutant 19, which the bench catches. The uncovered lines and branches are
release 1.0's, all in the configuration crossing and stream.

``make bench-taps`` on commit ccf4b5f passed all twelve runs at three and
seven taps, the rounding case's ``near`` items included, and the planted
seven-tap fault failed as required. The ``gaps,rounding`` run took 29.1 s and
26.6 s of CPU time at three and seven taps.

Not run
-------

Gate-level simulation and the rest of sign-off were not run here. The
rounding case adds 440,000 cycles to the gaps run, which gate-level
simulation repeats on two netlists from four starts each; the convergence
run, at 800,000 cycles, stays the longest.
