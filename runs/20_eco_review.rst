Review of the release 1.1 ECO
=============================

The ECO (``eco/lms_rounding.patch``) replaces the floor shift of the three
LMS steps in ``tsc_lms`` with ``round_shift``, the floor shift plus a
round-up bit, ahead of the 18-bit clamp. It was reviewed at commit 5752828
against the LMS update, Trim sequencer, Update cycle and Conventions
sections of the viana_tsc interface. The findings are R26 to R33 in the
design review. None of them asks for a change to the ECO. R31 (setup margin
at SS) and R32 (a trim case that release 1.0 already missed) are open.

Unit testbench
--------------

``tests/lms_step_tb.sv`` drives ``tsc_lms`` alone. It writes DELAY, GAIN,
OFFSET and TRIM of one channel, gives one update, and reads all four back
with trim_limit. The expected values come from the interface's rules,
computed in 64 bits with ``rnd`` as the Conventions write it. It covers every
step exponent against 24 shapes of R (18 fixed, 6 random), with each field
on another exponent and the registers at their limits. Then come the trim
decisions where the two rules differ, ties at the register limits, 2,000
random updates with random trim ranges and freeze bits, and a STEP change
between a visit end and its update::

   make lms-step lms-step-fault
   make lms-step LMS_STEP_ARGS=+back_above_hi

.. list-table::
   :header-rows: 1

   * - ``tsc_lms``
     - Result
   * - release 1.1 (``rtl/``)
     - ``LMS-STEP PASS (2776 updates)``
   * - release 1.0 (patch taken back), ``make lms-step-fault``
     - ``LMS-STEP FAIL (2928 mismatches in 2776 updates)``
   * - release 1.1, ``+back_above_hi``
     - ``LMS-STEP FAIL (101 mismatches in 2777 updates)``, first
       ``back 200 above hi 100: channel 2 field 0 reads 77, expected 0``
       (R32)

Copies of ``tsc_lms`` with one planted change each, run in the build folder
and not committed:

.. list-table::
   :header-rows: 1

   * - Change
     - Result
   * - ties rounded up (``shifted + half``)
     - fail, 187 mismatches
   * - ``rest`` taken over all bits shifted out
     - fail, 187 mismatches (the same function as the line above)
   * - half bit read one place too high
     - fail, 2,928 mismatches
   * - skew step on the STEP input instead of its context copy
     - fail, 2 mismatches (the STEP case)
   * - freeze ignored
     - fail, 601 mismatches
   * - ``value > 0`` for ``value >= 0``
     - pass. It is the same function, because nothing is shifted out of a zero.

Other checks
------------

These were run in the build folder and are not in the repository.

- The function alone, called in ``tsc_lms`` by a small testbench through
  ``$(SIM)``: 65,422 values (every exponent, the limits, ties and
  neighbours, the clamp edges, 2,000 random values per exponent), no
  mismatch. The ties-up copy gave 1,079 mismatches.
- ``round_shift`` and ``clamp18``, copied from ``rtl/tsc_lms.sv`` into a
  wrapper, synthesized to the library's SS cells and compared by
  equivalence with a word-level reference of the Conventions' formula in
  64 bits. The result was equivalent over all 2**37 inputs, with
  ``result`` and the clamped step both compared. The wrapper with the floor
  shift was not equivalent, with its first difference on ``result[0]``.
- The simulator's lints, widths included, on ``tsc_lms`` before and after
  the patch: the same single message (no time unit) both times.
- ``git diff a31b496 5752828 -- rtl/`` changes only ``rtl/tsc_lms.sv``:
  the function and the three step lines. Taking the patch back gives
  release 1.0's file byte for byte.

Read, not run
-------------

The integration build's ECO stage for this ``rtl/tsc_lms.sv`` (same
SHA-256) gave the timing and cell figures of R31. These lines come from its
stage reports and log:

::

   before   SS  setup wns    20.9 tns       0.0  hold wns    21.0 tns       0.0
   after    SS  setup wns     9.0 tns       0.0  hold wns    21.0 tns       0.0
   patch: timing is still short of the stage's margins after three rounds
   patch: 1045 cells added, 141 removed, 54 resized, 0 moved

.. list-table::
   :header-rows: 1

   * - Synthesis estimate
     - Release 1.0
     - Release 1.1
   * - cells
     - 50,642
     - 51,000
   * - area (um2)
     - 11,976.8
     - 12,017.4
   * - worst slack, ideal clocks (ps)
     - -197.0
     - -229.2
   * - worst path of the estimate ends at
     - a lane's low row
     - ``u_lms.gain_step[14]``

Not checked
-----------

Several things were not run in this review. The full bench is not run,
because its expected words are being regenerated from the updated model.
Coverage and mutants of the bench are not run either. The model's settled
error over true values is not run, so R28's statement on settling rests on
the rule and not on a closed loop here. Neither sign-off nor a timing run of
its own is made. The gate-level netlist of the ECO is not simulated. Its
equivalence with the RTL is the ECO stage's. The STEP case covers one
timing of the write (the cycle after the visit's last word). Writes in the
cycle that captures that word are left to the full bench's config and
sequence runs.
