Runs 27 to 29: release 1.2 rebuilt, release 1.3 recorded and released
=======================================================================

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
