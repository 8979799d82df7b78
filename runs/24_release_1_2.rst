Runs 22 to 24: release 1.2 signed off
=====================================

Run 22 is the first whole sign-off of release 1.2's layout, in the main
checkout; run 23 records its figures on a clean clone, and run 24 is the
release run. All three built the same layout from synthesis: final DEF MD5
906c0c98, with release 1.1's layout rebuilt beside it in
``build/flow/release-1.1`` (MD5 c203cdd5, the released one) and release
1.0's (7b3126a2). They ran on this 15-core machine beside other work.

Run 22: the main checkout
-------------------------

``make finish`` at commit 1139f36 (the layout scripts and RTL of commit
40f5fce), then ``make gds`` and ``signoff run signoff/viana_tsc.toml``
beside ``make views`` and ``make power``. The verdict, with the checks that
took longest::

   PASS  slack        36 of 36 items passed, 350 s
   PASS  frozen       4 of 4 items passed, 374 s
   PASS  mutants      2 of 2 items passed, 440 s
           note: survivor 102 (control): rtl/viana_tsc.sv:305: 'estimator_hold != '0' stuck at 1, in the logic of u_estimator_gate.enable
   PASS  rtl          7 of 7 items passed, 1172 s
   PASS  drc          3 of 3 items passed, 1178 s
   PASS  power        4 of 4 items passed, 1342 s
   PASS  gatesim      24 of 24 items passed, 1446 s
   PASS  ir           2 of 2 items passed, 1488 s
   PASS  record       21 of 21 items passed, 0 s
   SIGNOFF PASS viana_tsc: 30 passed; not applicable: antenna, rebuilt, levels, faults

Its record check compared against release 1.1's ``runs/signoff.csv`` and
found every figure within its bar. The own checks, run one by one on the
same layout, all passed (``make power``, ``power-breakdown``, ``vtmix``,
``clockgating``, ``utilization``, ``isolation``, ``reset-assertion``,
``reset-x``, ``lef-check``).

.. list-table::
   :header-rows: 1

   * - Figure
     - Release 1.1 (run 20)
     - Release 1.2 (run 22)
   * - setup at SS, ps
     - +21.9
     - +29.6
   * - hold at FF, ps
     - +7.7
     - +9.6
   * - sign-off power at full load, mW
     - 35.21
     - 35.15
   * - IR drop
     - 0.89%
     - 0.78%
   * - ``make power``: full, partial, idle, mW
     - 27.55, 15.45, 3.67
     - 27.49, 14.86, 3.45
   * - partial load and idle against full load
     - 56.1%, 13.3%
     - 54.1%, 12.5%
   * - placed cells
     - 58,147
     - 58,835 (864 spare)
   * - cell area, um2
     - 9,308.4
     - 9,440.2
   * - SLVT share
     - 13.81%
     - 9.80%
   * - clock gating
     - 99.63% of 10,031 own flops
     - 98.69% of 10,127 (96 spare flops ungated)
   * - coverage, lines and branches
     - 99.64%, 97.98%
     - 99.64%, 97.98%
   * - mutants, all and control
     - 96.7%, 95%
     - 100%, 95%

Sign-off's frozen check held ports, pins, pin order and outline (4 of 4)
against release 1.1's rebuilt layout, and counted 4,496 cells added, 3,808
removed, 54,331 moved and 40,981 resized against it, as a new layout does.
The routing check notes that nets with a non-default rule (the through
bus's) were held to the LEF's spacing, not the rule's.

Run 23: the record
------------------

A clean clone of commit 40f5fce, with ``build/`` empty, ran ``make signoff
SIGNOFF_FLAGS=--record``. It rebuilt releases 1.0 and 1.1 (both DEFs
matched) and release 1.2 to the same final DEF as run 22, and its own
checks gave run 22's power to the last printed digit::

   full_load         18379-35019       27.4863     4.9207     0.6742     100.0%
   partial_load      18467-35107       14.8600     2.4753     0.6485     100.0%
   idle                523-16907        3.4477     0.6346     0.6445     100.0%
   PASS idle/full_load: 12.5% of full-load standard-cell power, at most 15%
   PASS partial_load/full_load: 54.1% of full-load standard-cell power, at most 55%
   PASS operand isolation: no toggles at the multiplier inputs of the disabled lanes
   OWN CHECKS PASSED

It took 62 minutes 2 seconds, beside the release clone's build and a CI
run. Sign-off passed with the same figures as run 22 (setup +29.6 ps at SS,
hold +9.6 ps at FF, 35.15 mW, IR 0.78%, 58,835 cells, mutants 100% and
95%), and wrote the record::

   PASS  frozen       4 of 4 items passed, 376 s
   PASS  mutants      2 of 2 items passed, 1184 s
   PASS  rtl          7 of 7 items passed, 1327 s
   PASS  gatesim      24 of 24 items passed, 1514 s
   N/A   record       19 figures were written to runs/signoff.csv, not compared
   SIGNOFF PASS viana_tsc: 29 passed; not applicable: antenna, rebuilt, levels, faults, record

Its ``runs/signoff.csv`` is commit e457092.

Run 24: the release run
-----------------------

A clean clone, with ``build/`` empty, was made at commit b5a0be6 and built
through ``make views``, the final picture, ``make scan`` and release 1.1's
rebuilt layout while run 23 signed off. It was then fast-forwarded to
commit e457092, which adds run 23's record and changes no input of a layout
stage (the floorplan check, the placement report and the LMS unit bench,
which the review's R35 to R37 mended, are not among them), and ran ``make
signoff SIGNOFF_FLAGS=--release``: the own checks, then sign-off, in 42
minutes 4 seconds. No layout stage was rebuilt, and the final DEF is run 22
and 23's (MD5 906c0c98), with release 1.1's and 1.0's rebuilt DEFs equal to
the released ones. Every own check passed::

   full_load         18379-35019       27.4863     4.9207     0.6742     100.0%
   partial_load      18467-35107       14.8600     2.4753     0.6485     100.0%
   idle                523-16907        3.4477     0.6346     0.6445     100.0%
   PASS idle/full_load: 12.5% of full-load standard-cell power, at most 15%
   PASS partial_load/full_load: 54.1% of full-load standard-cell power, at most 55%
   PASS operand isolation: no toggles at the multiplier inputs of the disabled lanes
   OWN CHECKS PASSED

``make lef-check`` found release 1.2's LEF equal to release 1.1's (``cmp``
printed nothing). Sign-off passed with the release bars, and the record
compared equal::

   PASS  lock         3 of 3 items passed, 0 s
   PASS  frozen       4 of 4 items passed, 302 s
   PASS  mutants      2 of 2 items passed, 548 s
   PASS  power        4 of 4 items passed, 770 s
   PASS  ir           2 of 2 items passed, 897 s
   PASS  rtl          7 of 7 items passed, 943 s
   PASS  gatesim      24 of 24 items passed, 1099 s
   PASS  record       21 of 21 items passed, 0 s
   SIGNOFF PASS viana_tsc: 30 passed; not applicable: antenna, rebuilt, levels, faults

Its figures equal run 22's in every entry of the report. The breakdown of
its layout (``build/power/taps5/breakdown.rst``) gives, for partial load,
the estimator's clock at 0.17 mW (0.55 on layout e0), the through bus at
2.54 mW in every workload, and the spare cells below 1 uW.

Not run for this release: the bench at 3 and 7 taps, ``make view-timing``,
``make correlation`` and ``make release-1.1`` (the sign-off of release 1.1
from its own commit; ``make release-1.1-layout``, in CI, rebuilds its
layout and checks its DEF).
