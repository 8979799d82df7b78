Runs 19 to 21: release 1.1 signed off, and release 1.0 rebuilt
==============================================================

Run 19 records the figures of release 1.1, run 20 is its release run, and
run 21 rebuilds release 1.0 from its own commit with ``make release-1.0``.
Each started from a clean clone whose ``build/`` was empty, on this 15-core
machine, beside other work.

Run 19: the record
------------------

A clean clone of commit 617e53b ran ``make views build/flow/taps5/final.png
scan``, then ``signoff run signoff/viana_tsc.toml --record`` beside ``make
own-checks``. Its final DEF equalled run 18's (MD5 c203cdd5). The verdict::

   PASS  frozen       7 of 7 items passed, 374 s
   PASS  slack        36 of 36 items passed, 392 s
   PASS  lvs          7 of 7 items passed, 526 s
   PASS  routing      6 of 6 items passed, 659 s
   PASS  mutants      2 of 2 items passed, 1645 s
   N/A   record       19 figures were written to runs/signoff.csv, not compared
   SIGNOFF PASS viana_tsc: 29 passed; not applicable: antenna, rebuilt, levels, faults, record

Its ``runs/signoff.csv`` is commit d52b74c. The own checks passed but for
the partial-load ratio (R34)::

   workload               window ns   cells mW   clock mW  macros mW  annotated
   full_load         18379-35019       27.5502     4.9174     0.6742     100.0%
   partial_load      18467-35107       15.4492     2.8773     0.6485     100.0%
   idle                523-16907        3.6721     0.6889     0.6445     100.0%
   idle_adc_stop     17231-33615        3.4513     0.6056     0.6445     100.0%
   PASS idle/full_load: 13.3% of full-load standard-cell power, at most 15%
   FAIL partial_load/full_load: 56.1% of full-load standard-cell power, at most 55%

The power script stopped there, so operand isolation did not run in run
19. Since then the own checks run to the end and name each failure, and
``make signoff`` runs sign-off whatever they give.

Run 20: the release run
-----------------------

A clean clone of commit 981bc50, with ``build/`` empty, ran ``make signoff
SIGNOFF_FLAGS=--release`` in 55 minutes 44 seconds, beside a CI run on
another clone. Its final DEF equalled runs 18 and 19's (MD5 c203cdd5).
Sign-off passed with the release bars, and the record compared equal::

   PASS  frozen       7 of 7 items passed, 316 s
   PASS  mutants      2 of 2 items passed, 413 s
   PASS  lvs          7 of 7 items passed, 451 s
   PASS  routing      6 of 6 items passed, 640 s
   PASS  power        4 of 4 items passed, 1286 s
   PASS  record       21 of 21 items passed, 0 s
   SIGNOFF PASS viana_tsc: 30 passed; not applicable: antenna, rebuilt, levels, faults

The own checks ran before sign-off, with the shorter ``make power`` of
``runs/19_power_time.rst``, and gave the same power figures as run 19 to
the last printed digit. Every own check passed but the partial-load ratio::

   SCAN PASS
   PASS reset assertion: rst_n, cfg_rst_n reach registers only through their synchronizers
   PASS vt mix: 13.81% SLVT, at most 32%
   PASS clock gating: 99.63% of own flops behind a clock gate, at least 90%
   PASS utilization: 52.73%, target 53% within 1 points
   PASS idle/full_load: 13.3% of full-load standard-cell power, at most 15%
   FAIL partial_load/full_load: 56.1% of full-load standard-cell power, at most 55%
   PASS operand isolation: no toggles at the multiplier inputs of the disabled lanes
   OWN CHECKS FAILED: power

so ``make signoff`` ended::

   sign-off ran, but the own checks failed (above)
   make: *** [Makefile:301: signoff] Error 2

The four-state reset simulation passed too (``RESET-X PASS``).

.. list-table::
   :header-rows: 1

   * - Figure
     - Release 1.0 (run 17)
     - Release 1.1 (run 20)
   * - setup slack at SS, TT, FF (ps)
     - +27.8, +245.6, +297.4
     - +21.9, +245.7, +296.4
   * - hold slack at FF, SS, TT (ps)
     - +7.7, +21.0, +14.6
     - +7.7, +21.0, +14.6
   * - synthesized cells, placed cells
     - 50,637 / 57,243
     - 50,995 / 58,147
   * - standard-cell area (um2)
     - 9,214.7
     - 9,308.4
   * - wire length (um)
     - 389,630
     - 396,123
   * - sign-off power at full load (mW)
     - 36.23
     - 35.21
   * - static IR drop
     - 0.89%
     - 0.89%
   * - ``make power``: full, partial, idle (mW)
     - 28.58, 15.45 (54.1%), 3.65 (12.8%)
     - 27.55, 15.45 (56.1%), 3.67 (13.3%)
   * - SLVT share
     - 12.72%
     - 13.81%
   * - coverage, lines and branches
     - 99.64%, 97.98%
     - 99.64%, 97.98%
   * - mutants, all and control
     - 96.7%, 95%
     - 96.7%, 95%

The partial-load miss is R34 of the design review: listed, not mended.

Run 21: release 1.0 rebuilt
---------------------------

``make release-1.0``, as commit 480ee54 holds it (the target is unchanged
since) extracted release 1.0's commit a31b496 into ``build/release-1.0``
and ran its ``make signoff`` there, from an empty build folder. It took 92
minutes, beside runs 18 and 19. The final DEF equalled the released one::

   build/release-1.0/build/flow/taps5/final.def: OK

and sign-off passed with the released figures::

   PASS  record       21 of 21 items passed, 0 s
   SIGNOFF PASS viana_tsc: 28 passed; not applicable: lock, frozen, antenna, rebuilt, levels, faults

Sign-off's lock check had nothing to compare there, because the project's
specification lock does not lie beside that folder; ``make test`` runs it
in the checkout. Release 1.0's own checks passed as released: full load
28.5767 mW, partial load 54.1%, idle 12.8%, operand isolation with no
toggles, 12.72% SLVT.
