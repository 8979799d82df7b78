Runs 16 and 17: the final run and the release run
==================================================

Run 16 is the closure's final run. A clean clone of commit a414070, with
``build/`` a link to an empty folder, ran ``make signoff
SIGNOFF_FLAGS="--release --record"`` (synthesis to GDS and views in about
three minutes at 8 threads, the scan shift simulation, the own checks, then
sign-off). Sign-off stopped at once, because it does not record figures in
a release run (``SIGNOFF ERROR: CI and releases compare figures with the
record; write it in a run of your own``). ``make signoff SIGNOFF_FLAGS=--record`` in the same
clone then redid only the phony steps (views' SDC check, own checks) and
ran sign-off, which ended::

   PASS  goals        3 of 3 items passed, 0 s
   PASS  slack        36 of 36 items passed, 325 s
   PASS  electrical   13 of 13 items passed, 316 s
   PASS  lvs          7 of 7 items passed, 407 s
   PASS  routing      6 of 6 items passed, 610 s
   PASS  power        4 of 4 items passed, 976 s
   PASS  drc          3 of 3 items passed, 1005 s
   PASS  mutants      2 of 2 items passed, 1031 s
   PASS  ir           2 of 2 items passed, 1120 s
   PASS  gatesim      24 of 24 items passed, 1200 s
   PASS  exceptions   3 of 3 items passed, 1336 s
   N/A   record       19 figures were written to runs/signoff.csv, not compared
   SIGNOFF PASS viana_tsc: 28 passed; not applicable: frozen, antenna, rebuilt, levels, faults, record

Its ``runs/signoff.csv`` was committed as a31b496. The own checks printed::

   PASS reset assertion: rst_n, cfg_rst_n reach registers only through their synchronizers
   PASS vt mix: 12.72% SLVT, at most 32%
   PASS clock gating: 99.63% of own flops behind a clock gate, at least 90%
   PASS utilization: 52.73%, target 53% within 1 points
   PASS idle/full_load: 12.8% of full-load standard-cell power, at most 15%
   PASS partial_load/full_load: 54.1% of full-load standard-cell power, at most 55%
   INFO idle_adc_stop/full_load: 12.0% (idle with MODE.adc_stop also written; not a limit)
   PASS operand isolation: no toggles at the multiplier inputs of the disabled lanes
   SCAN PASS

Run 17 is the release run: ``make signoff SIGNOFF_FLAGS=--release`` on a
clean clone whose ``build/`` started empty. The clone was made at 400c59b
and built through the views, the scan check and the own checks while run
16's sign-off ran; before its ``make signoff`` it was fast-forwarded to
a31b496, which adds only the record, and its stage stamps matched, so
nothing was rebuilt. It ended::

   PASS  slack        36 of 36 items passed, 285 s
   PASS  lvs          7 of 7 items passed, 346 s
   PASS  routing      6 of 6 items passed, 686 s
   PASS  drc          3 of 3 items passed, 804 s
   PASS  power        4 of 4 items passed, 884 s
   PASS  ir           2 of 2 items passed, 1007 s
   PASS  gatesim      24 of 24 items passed, 1077 s
   PASS  goals        3 of 3 items passed, 0 s
   PASS  record       21 of 21 items passed, 0 s
   SIGNOFF PASS viana_tsc: 29 passed; not applicable: frozen, antenna, rebuilt, levels, faults

Its report holds the same 106 figures as run 16's, equal to the last digit
except the bench's simulation time (17.4 s against 18.3 s), and its own
checks printed the same lines.

The layout is the same in all three builds of these scripts (the two clones
and the main checkout): ``final.def`` had the same MD5, 7b3126a2, and the
route stage's DEF is byte for byte run 13's, so the placement and the clock
tree are run 13's. The ECO stage ran one round: 895 port pins cut back to
the die, three delay cells on inputs short of 11 ps of hold, six nets
routed afresh, no router violation.

.. list-table::
   :header-rows: 1

   * - Figure
     - Run 13
     - Runs 16 and 17
   * - setup at SS, TT, FF (ps)
     - +27.8, +245.6, +297.4
     - +27.8, +245.6, +297.4
   * - hold at FF, SS, TT (ps)
     - +3.0, +21.0, +11.9
     - +7.7, +21.0, +14.6
   * - placed cells
     - 57,240
     - 57,243
   * - sign-off power (mW)
     - 21.59, whole first run
     - 36.23, full-load window
   * - static IR drop
     - 0.84%
     - 0.89%, full-load window
   * - idle, partial load (``make power``)
     - 12.1%, 54.0% (placement parasitics, idle with adc_stop)
     - 12.8%, 54.1% (extracted parasitics, idle as specified)
   * - coverage, mutants
     - 99.64% / 98.0%, 96.7% / 95%
     - 99.64% / 97.98%, 96.7% / 95%

Not run on these builds: ``make correlation``, ``make view-timing`` and
``make exception-endpoints`` (their records were made on run 13's layout,
whose placement these runs keep); the integration tables and the pictures
were drawn from run 17's build.
