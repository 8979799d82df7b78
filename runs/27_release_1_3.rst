Runs 27 to 30: releases 1.2 and 1.1 rebuilt, release 1.3 recorded and released
==============================================================================

Run 27 rebuilds release 1.2 from its own commit and signs it off again. Run
28 records release 1.3's figures on a clean clone, and run 29 is release
1.3's release run. They ran on this 15-core machine beside other work.

Run 27: ``make release-1.2``
----------------------------

``make release-1.2`` at commit 3cc5b94 extracts release 1.2's commit
e457092 into ``build/release-1.2``, builds it from an empty build folder and
runs its ``make signoff`` there: the whole flow, release 1.1's and 1.0's
layouts beside it, the views, the scan shift and the own checks, then
sign-off. 67 minutes 49 seconds::

   PASS idle/full_load: 12.5% of full-load standard-cell power, at most 15%
   PASS partial_load/full_load: 54.1% of full-load standard-cell power, at most 55%
   OWN CHECKS PASSED
   N/A   lock         there is no ../shared/lock, so nothing was compared
   PASS  gatesim      24 of 24 items passed, 1953 s
   PASS  record       21 of 21 items passed, 0 s
   SIGNOFF PASS viana_tsc: 29 passed; not applicable: lock, antenna, rebuilt, levels, faults
   build/release-1.2/build/flow/taps5/final.def: OK

The record check compared every figure with release 1.2's own
``runs/signoff.csv`` and found all 21 within their bars (setup +29.6 ps at
SS, hold +9.6 ps at FF, sign-off power 35.153 mW), and the final DEF is the
released one (MD5 906c0c98). The lock check has no specification lock
beside the extracted folder; ``make test`` runs it in the checkout.

Run 28: the record
------------------

``make signoff SIGNOFF_FLAGS=--record`` on a clean clone of commit 8f91aca
whose ``build/`` started empty: the whole flow from synthesis, release 1.0,
1.1 and 1.2 rebuilt beside it, the ECO on release 1.2's spares, the views,
the scan shift and the own checks, then sign-off and the paths through the
spares. 59 minutes 57 seconds, beside the first CI run and the end of run
27::

   PASS idle/full_load: 12.5% of full-load standard-cell power, at most 15%
   PASS partial_load/full_load: 54.1% of full-load standard-cell power, at most 55%
   PASS gds layers: 12 metal and via layers differ (M2 drawing, V1 drawing, ..., M7 drawing), no base layer
   OWN CHECKS PASSED
   PASS  lock         3 of 3 items passed, 0 s
   PASS  frozen       7 of 7 items passed, 386 s
   PASS  mutants      2 of 2 items passed, 464 s
           note: survivor 11 (all): rtl/viana_tsc.sv:222: 'word_valid | next_valid | (|flight)' stuck at 1 ...
           note: survivor 102 (control): rtl/viana_tsc.sv:305: 'estimator_hold != '0' stuck at 1 ...
   PASS  rtl          7 of 7 items passed, 1321 s
   PASS  gatesim      24 of 24 items passed, 1488 s
   N/A   record       19 figures were written to runs/signoff.csv, not compared
   SIGNOFF PASS viana_tsc: 29 passed; not applicable: antenna, rebuilt, levels, faults, record

Its ``runs/signoff.csv`` is commit df96700, release 1.3. Against release
1.2's record three figures moved: synthesized cells 50,479 to 50,619,
sign-off power 35.1529 to 35.1538 mW and wire length 392,308 to 392,836 um;
setup, hold, area and the rest are release 1.2's. The final DEF's MD5 is
20763679, the same as the main checkout's layout of runs 25 and 26.
Mutant 11 is new in this draw: ``runs/10_mutant_survivors.rst`` gives the
test that answers it.

Run 29: the release run
-----------------------

``make signoff SIGNOFF_FLAGS=--release`` on a clean clone of the release
commit df96700 itself (run 28's commit with its ``runs/signoff.csv``, and
documents), whose ``build/`` started empty, begun after run 28 had ended.
60 minutes 54 seconds, beside ``make release-1.1`` and a CI run::

   PASS gds layers: 12 metal and via layers differ (M2 drawing, V1 drawing, ..., M7 drawing), no base layer
   OWN CHECKS PASSED
   PASS  lock         3 of 3 items passed, 0 s
   PASS  equiv        6 of 6 items passed, 337 s
   PASS  frozen       7 of 7 items passed, 364 s
   PASS  mutants      2 of 2 items passed, 481 s
   PASS  rtl          7 of 7 items passed, 1074 s
   PASS  drc          3 of 3 items passed, 1184 s
   PASS  power        4 of 4 items passed, 1347 s
   PASS  gatesim      24 of 24 items passed, 1467 s
   PASS  ir           2 of 2 items passed, 1534 s
   PASS  record       21 of 21 items passed, 0 s
   SIGNOFF PASS viana_tsc: 30 passed; not applicable: antenna, rebuilt, levels, faults

``make spare-paths`` on its parasitics, one corner a session::

   u_lms.g_channel[5].delay_value[0]$_SDFF_PP0_/D (SDFHx1_ASAP7_75t_R) 1121.22 1040.32   80.90 (MET)   SS setup
   u_lms.g_channel[4].delay_value[7]$_SDFF_PP0_/D (SDFHx1_ASAP7_75t_R)  139.02  202.84   63.83 (MET)   FF hold

.. list-table::
   :header-rows: 1

   * - Figure
     - Release 1.2 (run 24)
     - Release 1.3 (run 29)
   * - setup at SS, ps
     - +29.6
     - +29.6
   * - hold at FF, ps
     - +9.6
     - +9.6
   * - through the spares: setup at SS, hold at FF, ps
     - none
     - +80.9, +63.8
   * - cells added, removed, moved, resized; nets rerouted
     - new layout
     - 0, 0, 0, 0; 30
   * - sign-off power at full load, mW
     - 35.15
     - 35.15
   * - IR drop
     - 0.78%
     - 0.78%
   * - ``make power``: full, partial, idle, mW
     - 27.49, 14.86, 3.45
     - 27.49, 14.86, 3.45
   * - partial load and idle against full load
     - 54.1%, 12.5%
     - 54.1%, 12.5%
   * - coverage, lines and branches
     - 99.64%, 97.98%
     - 99.64%, 98.24%
   * - mutants caught, all and control
     - 30 of 30, 19 of 20
     - 29 of 30, 19 of 20

The record check found all 21 figures within their bars against run 28's
``runs/signoff.csv``, the lock check found the bench and the limits equal
to the specification's, and the final DEF is run 28's (MD5 20763679). The
integration notes' tables were generated from this run's build
(``make integration``, ``doc/integration_figures.rst``).

Not run for release 1.3: crosstalk, which this project does not analyse,
and antenna checks, for which the kit has no rules.

Run 30: ``make release-1.1``
----------------------------

``make release-1.1`` at commit 7b77fb6 extracts release 1.1's commit
981bc50 into ``build/release-1.1`` and runs its ``make signoff`` from an
empty build folder, beside the release run's end and a CI run. 64 minutes
52 seconds::

   PASS idle/full_load: 13.3% of full-load standard-cell power, at most 15%
   FAIL partial_load/full_load: 56.1% of full-load standard-cell power, at most 55%
   OWN CHECKS FAILED: power
   PASS  record       21 of 21 items passed, 0 s
   SIGNOFF PASS viana_tsc: 29 passed; not applicable: lock, antenna, rebuilt, levels, faults
   sign-off ran, but the own checks failed (above)
   build/release-1.1/build/flow/taps5/final.def: OK

Release 1.1 signs off again as released, with its partial-load ratio of
56.1% failing its own check as it did in run 20 (R34, fixed in release
1.2), and its final DEF is the released one (MD5 c203cdd5). Releases 1.0,
1.1 and 1.2 have each been rebuilt and signed off from their own commits
(runs 21, 30 and 27).
