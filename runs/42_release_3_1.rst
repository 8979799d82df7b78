Runs 42 to 46: release 3.1
==========================

Release 3.1 changes release 3.0's RTL for three faults of configuration
requests (design review R81 to R83) and lays out both layouts again from
the new RTL, with release 3.0's plans, scripts and settings unchanged.

Run 42: the new layouts in the main checkout
--------------------------------------------

The full-size layout and the compact layout were built side by side in the
main checkout from commit cec999b's files (the RTL change and the crossing
constraints' new comment), eight threads each, in about three minutes. The
flow's own final report on extracted parasitics:

.. list-table::
   :header-rows: 1

   * - Layout
     - Setup at SS
     - Hold at FF
     - Router violations
   * - full-size, at 909 ps
     - +23.3 ps
     - +10.1 ps
     - 0
   * - compact, at 1,000 ps
     - +19.3 ps
     - +10.0 ps
     - 0

``signoff run --only slack`` on each, before any whole sign-off, gave the
compact layout +24.8 ps of setup at SS and +9.95 ps of hold at FF at
1.0 GHz, and the full-size layout +29.2 ps and +9.9 ps at 1,100 MHz. The
new path from the visit sequence's valid word through ``visit_end`` into the
register file's ready term, which was a register's output before, is not
among the worst paths in either. ``make release-1.3-layout`` rebuilt
release 1.3's layout through the new patch chain (``releases/rtl-3.1.patch``
and then ``rtl-2.0.patch`` taken back) with its released final DEF,
20763679, and ``make ci-releases`` rebuilt releases 1.0 and 1.1 with their
released final DEFs and passed its ECO checks. Release 3.0's compact
layout, rebuilt from commit e1f5e28's files, gave its released final DEF
(MD5 87fe780ef436c2619994e4c76ccc9fde) and a LEF equal byte for byte to
release 3.1's compact LEF.

Run 43: the record of all three configurations
----------------------------------------------

``make signoff SIGNOFF_FLAGS=--record`` on a clean clone of commit 8e07e9d
with an empty build folder, started at 02:40, alone apart from two helpers'
simulations. The three layouts were built by 02:48, with the final DEFs of
run 42 (full-size MD5 e028cb02, compact 1f1e229e) and release 1.3's
20763679. The sign-offs then ran one after another, with the own checks of
both layouts beside them, and wrote ``runs/signoff.csv`` for all three::

   SIGNOFF PASS viana_tsc_compact: 29 passed; not applicable: antenna, rebuilt, levels, faults, record
   SIGNOFF PASS viana_tsc: 29 passed; not applicable: antenna, rebuilt, levels, faults, record
   SIGNOFF PASS viana_tsc_1100: 29 passed; not applicable: antenna, rebuilt, levels, faults, record
   OWN CHECKS PASSED
   OWN CHECKS PASSED

Every figure met its limit, and the record was committed as 4f079f1; run
45's replaced it after run 44. The table gives run 43's figures beside
release 3.0's (runs 40 and 41):

.. list-table::
   :header-rows: 1

   * - Figure
     - Compact, 3.0 / 3.1
     - Full-size 1.0 GHz, 3.0 / 3.1
     - Full-size 1.1 GHz, 3.0 / 3.1
   * - setup at SS, ps
     - +29.0 / +24.8
     - +112.6 / +120.2
     - +21.6 / +29.2
   * - hold at FF, ps
     - +10.0 / +9.95
     - +9.5 / +9.9
     - +9.5 / +9.9
   * - synthesized, placed cells
     - 50,584, 59,224 / 50,391, 58,895
     - 52,074, 61,101 / 52,265, 61,245
     - the same layout
   * - IR drop at full load, VDD and VSS
     - 0.91%, 0.70% / 0.97%, 0.76%
     - 0.84%, 0.69% / 0.83%, 0.70%
     - 0.93%, 0.76% / 0.91%, 0.77%
   * - sign-off power at TT, mW (SRAMs an estimate)
     - 34.88 / 34.90
     - 35.82 / 36.08
     - 38.55 / 38.83
   * - partial load, idle (own checks)
     - 54.1%, 12.9% / 54.5%, 13.2%
     - 54.1%, 13.1% / 54.0%, 12.8%
     - 54.1%, 13.0% / 53.9%, 12.8%
   * - mutants, all / control
     - 29 of 30 / 19 of 20, then 30 of 30 / 18 of 20
     - the same
     - the same

The mutant draw follows the RTL, so it changed with it: every mutant of the
whole draw was caught (mutant 11 is set aside by sign-off's rule), and of
the control draw 102 and a new 111 survive. Mutant 111 holds
``check_status == OK`` at 1 in the history read request, which changes no
port. It is the planted fault ``history_request_invalid`` that ``make
assertion-faults`` runs, where the RTL's memory-request assertion stops the
locked bench's configuration run, and sign-off's mutant runs leave
assertions out, as for 102. The locked bench is not changed.

The worst paths are where release 3.0 had them: setup in the lanes'
multiplier rows and row sums, and hold on the through bus's scan hops.

.. list-table::
   :header-rows: 1

   * - Configuration, check
     - Slack, ps
     - Start
     - End
   * - compact, setup at SS
     - +24.8
     - ``g_lane[3].u_lane.low_row[4][1]``
     - ``g_lane[3].u_lane.low_sum[0][24]``
   * - compact, hold at FF
     - +9.95
     - ``u_through.out_data[205]``
     - ``u_through.out_data[204]`` (scan input)
   * - full-size 1.0 GHz, setup at SS
     - +120.2
     - ``g_lane[1].u_lane.operand[1][0]``
     - ``g_lane[1].u_lane.low_row[1][22]``
   * - full-size, hold at FF
     - +9.9
     - ``u_through.out_data[164]``
     - ``u_through.out_data[174]`` (scan input)

Run 44: CI on the record
------------------------

A clean clone of 4f079f1 ran ``.ci/run`` with an empty HOME and failed
after 479 s: the floorplan check of the full-size layout found 47 spare
groups of 846 cells, under release 1.2's plan of 48 groups of 864 (every
other part that ran passed, the compact layout's and the function checks
among them)::

   FAIL spares: 47 groups of 846 cells, under 48 groups of 864

Spare groups follow the placement: a tile of 24 um with at least 150 logic
cells gets one group, and the new placement left 47 such tiles where
release 2.0's had 50. Run 43's sign-off does not judge spares, so it had
passed. The full-size layout was placed again at 21, 22 and 23 um tiles,
which gave 59, 53 and 51 groups, and 23 um (``FULL_SPARE_TILE``, commit
3966ef3) was taken as the nearest to release 2.0's 50 groups at 24 um. The
routed layout at 909 ps kept +20.5 ps of setup at SS and +10.3 ps of hold
at FF in the flow's report, and ``signoff run --only slack`` gave +25.3 ps
and +10.0 ps at 1,100 MHz. Its final DEF is MD5 3100e52d. The compact
layout, with 51 groups at 21 um, did not change.

A clean clone of 3966ef3 then passed ``.ci/run`` with an empty HOME, exit
0, in 419 s, alone on the machine.

Run 45: the record of release 3.1
---------------------------------

``make signoff SIGNOFF_FLAGS=--record`` on a clean clone of commit 3966ef3
with an empty build folder, started at 04:15, alone on the machine. The
builds ended at about 04:24 with the final DEFs 3100e52d (full-size),
1f1e229e (compact, as in run 43) and 20763679 (release 1.3). The
sign-offs ended at 04:54 (compact), 05:04 (1.0 GHz) and 05:18 (1.1 GHz),
and the file it wrote replaced run 43's in commit c949a49::

   OWN CHECKS PASSED
   OWN CHECKS PASSED
   SIGNOFF PASS viana_tsc_compact: 29 passed; not applicable: antenna, rebuilt, levels, faults, record
   SIGNOFF PASS viana_tsc: 29 passed; not applicable: antenna, rebuilt, levels, faults, record
   SIGNOFF PASS viana_tsc_1100: 29 passed; not applicable: antenna, rebuilt, levels, faults, record

The compact configuration gave run 43's figures. The full-size layout with
23 um spare tiles, against run 43's at 24 um and release 3.0's:

.. list-table::
   :header-rows: 1

   * - Figure
     - Release 3.0
     - Run 43
     - Run 45
   * - setup at SS, 1.0 GHz / 1,100 MHz, ps
     - +112.6 / +21.6
     - +120.2 / +29.2
     - +116.3 / +25.3
   * - setup at TT and FF, 1,100 MHz, ps
     - +164.5, +212.3
     - +169.0, +215.3
     - +174.9, +223.0
   * - hold at FF / SS / TT, ps
     - +9.5 / +27.5 / +15.8
     - +9.9 / +29.9 / +17.8
     - +10.0 / +30.9 / +17.8
   * - spare groups, cells
     - 50, 900
     - 47, 846
     - 51, 918
   * - placed cells, wire length
     - 61,101, 397,458 um
     - 61,245, 396,271 um
     - 61,240, 398,418 um
   * - IR drop VDD at 1.0 GHz / 1,100 MHz
     - 0.84% / 0.93%
     - 0.83% / 0.91%
     - 0.89% / 0.97%
   * - sign-off power at TT, 1.0 GHz / 1,100 MHz, mW
     - 35.82 / 38.55
     - 36.08 / 38.83
     - 35.86 / 38.59
   * - own checks at 1.0 GHz: full, partial, idle (mW)
     - 28.13, 54.1%, 13.1%
     - 28.39, 54.0%, 12.8%
     - 28.16, 54.1%, 12.8%
   * - own checks at 1,100 MHz: full, partial, idle (mW)
     - 30.90, 54.1%, 13.0%
     - 31.19, 53.9%, 12.8%
     - 30.94, 54.1%, 12.8%
   * - SLVT, clock gating, utilization
     - 12.20%, 98.65%, 53.64%
     - 12.27%, 98.70%, 53.48%
     - 12.26%, 98.63%, 53.48%

The worst setup path at 1.0 GHz runs from ``g_lane[2].u_lane.operand[2][6]``
to ``g_lane[2].u_lane.middle_row[2][22]`` (+116.3 ps), and the worst hold
path at FF is a through-bus scan hop from ``u_through.out_data[239]`` to
``u_through.out_data[224]`` (+10.0 ps). Coverage stayed at 99.64% of lines
and 98.24% of branches, and the mutants as in run 43. ``make
through-spacing`` counts 583 pairs on the full-size final DEF and 703 on
the compact one (R53; release 2.0 502, release 3.0's compact 688).

Run 46: the release run
-----------------------

``make signoff SIGNOFF_FLAGS=--release`` on a clean clone of commit
c949a49, release 3.1, whose ``build/`` started empty, from 05:21 to 06:22,
alone on the machine. The builds gave the final DEFs 3100e52d, 1f1e229e and
20763679, and every figure equalled run 45's::

   PASS  lock         3 of 3 items passed, 0 s
   PASS  frozen       4 of 4 items passed, 257 s
   PASS  record       21 of 21 items passed, 0 s
   SIGNOFF PASS viana_tsc_compact: 30 passed; not applicable: antenna, rebuilt, levels, faults
   SIGNOFF PASS viana_tsc: 30 passed; not applicable: antenna, rebuilt, levels, faults
   SIGNOFF PASS viana_tsc_1100: 30 passed; not applicable: antenna, rebuilt, levels, faults
   OWN CHECKS PASSED
   OWN CHECKS PASSED

The first three lines are the 1.0 GHz configuration's; the compact one had
frozen 2 of 2 and record 21 of 21. The sign-offs ended at about 05:49, 06:08
and 06:22, and make ended with no error (no "did not pass" line).
