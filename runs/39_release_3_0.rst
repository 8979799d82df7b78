Runs 39 to 41: release 3.0
==========================

Run 39: the first compact sign-off
----------------------------------

The first compact layout (39 spare groups, the south pins before commit
b7bd863) was signed off in the main checkout with ``signoff run
signoff/viana_tsc_compact.toml``, beside its own checks. It passed 28 checks
and failed two: frozen, on 13 changes of pin order on the south edge, and
record, which had no compact rows yet. Setup at SS kept +23.6 ps and hold
at FF +9.9 ps, IR drop was 0.89% on VDD and power 34.91 mW. The layout was
rebuilt in the same folder while the run's later checks (DRC, power, IR
drop, gate-level simulation) were reading it, because the own checks' LEF
comparison started its flow again after a script changed, so those figures
are not relied on. Run 38's record gives the two faults and their fixes,
and the layout that followed is run 40's.

Run 40: the record of all three configurations
----------------------------------------------

``make signoff SIGNOFF_FLAGS=--record`` on a clean clone of commit cf87768
with an empty build folder, started at 12:29. It built release 2.0's
layout, release 1.3's (for release 2.0's frozen check) and the compact
layout side by side. The final DEFs were release 2.0's MD5 93887ade and the
compact layout's MD5 87fe780e, the same as the main checkout's. It then ran
the three sign-offs one after another, with the own checks of both layouts
beside them, and wrote ``runs/signoff.csv`` for all three in the one run::

   PASS  frozen       2 of 2 items passed, 763 s
   PASS  slack        36 of 36 items passed, 906 s
   PASS  lvs          7 of 7 items passed, 1064 s
   PASS  power        4 of 4 items passed, 2145 s
   PASS  drc          3 of 3 items passed, 2432 s
   PASS  ir           2 of 2 items passed, 2466 s
   PASS  gatesim      24 of 24 items passed, 2782 s
   PASS  goals        3 of 3 items passed, 0 s
   N/A   record       19 figures were written to runs/signoff.csv, not compared
   SIGNOFF PASS viana_tsc_compact: 29 passed; not applicable: antenna, rebuilt, levels, faults, record
   SIGNOFF PASS viana_tsc: 29 passed; not applicable: antenna, rebuilt, levels, faults, record
   SIGNOFF PASS viana_tsc_1100: 29 passed; not applicable: antenna, rebuilt, levels, faults, record
   OWN CHECKS PASSED
   OWN CHECKS PASSED

The builds ended at about 12:49, and the sign-offs ran until 13:37
(compact), 14:30 (1.0 GHz) and 15:06 (1.1 GHz), beside a CI run and two
helpers' flow runs for most of that time. Each wrote its configuration's
19 rows of ``runs/signoff.csv``. Release 2.0's 38 rows came out as they
were, and the compact layout's 19 were added; the file is commit e1f5e28's.

.. list-table::
   :header-rows: 1

   * - Figure
     - Compact, 1.0 GHz
     - Release 2.0, 1.0 GHz
     - Release 2.0, 1.1 GHz
   * - setup at SS / TT / FF (ps)
     - +29.0 / +240.3 / +296.5
     - +112.6 / +255.5 / +303.3
     - +21.6 / +164.5 / +212.3
   * - hold at FF / SS / TT (ps)
     - +10.0 / +31.9 / +17.8
     - +9.5 / +27.5 / +15.8
     - +9.5 / +27.5 / +15.8
   * - die, um2 (goal)
     - 21,408.8 (at most 21,413.3)
     - 25,192.1
     - 25,192.1
   * - placed cells, synthesized cells
     - 59,224, 50,584
     - 61,101, 52,074
     - 61,101, 52,074
   * - wire length, um
     - 368,559
     - 397,458
     - 397,458
   * - IR drop at full load, VDD / VSS
     - 0.91% / 0.70%
     - 0.84% / 0.69%
     - 0.93% / 0.76%
   * - sign-off power at TT (SRAMs an estimate)
     - 34.88 mW (8.17 SRAMs)
     - 35.82 mW (8.17 SRAMs)
     - 38.55 mW (8.18 SRAMs)
   * - mutants, all / control
     - 29 of 30 / 19 of 20 (survivors 11, 102)
     - 29 of 30 / 19 of 20
     - 29 of 30 / 19 of 20
   * - coverage, lines / branches
     - 99.64% / 98.24%
     - 99.64% / 98.24%
     - 99.64% / 98.24%
   * - frozen, DRC, LVS
     - 2 of 2 (ports, pin order), 0, pass
     - 4 of 4, 0, pass
     - 4 of 4, 0, pass

Every release 2.0 figure equals run 36's. The compact layout's worst setup
paths are in the lanes' multiplier rows and its worst hold paths on the
through bus's scan hops, as in release 2.0 (the flow's own timer gave
+18.1 ps and +10.2 ps on the same layout):

.. list-table::
   :header-rows: 1

   * - Check
     - Slack, ps
     - Start
     - End
   * - setup, SS
     - +29.0
     - ``g_lane[4].u_lane.operand[1][10]``
     - ``g_lane[4].u_lane.high_row[1][21]``
   * - setup, SS
     - +29.4
     - ``g_lane[2].u_lane.low_row[4][0]``
     - ``g_lane[2].u_lane.low_sum[0][21]``
   * - setup, SS
     - +30.6
     - ``g_lane[7].u_lane.middle_row[0][5]``
     - ``g_lane[7].u_lane.middle_sum[0][24]``
   * - hold, FF
     - +10.0
     - ``u_through.out_data[130]``
     - ``u_through.out_data[129]`` (scan input)
   * - hold, FF
     - +10.8
     - ``u_through.out_data[123]``
     - ``u_through.out_data[116]`` (scan input)
   * - hold, FF, config clock
     - +13.8
     - ``cfg_in_data_i[0]``
     - ``u_cfg_stream.send_data[32]``

The worst setup path runs from a lane's operand register through 21 cells
of the multiplier's carry-save rows, with a launch clock of 231 ps and a
capture clock of 188 ps. The worst hold paths are scan hops between the
through bus's stage-two flops, as in release 2.0.

The own checks of the compact layout (``make own-checks`` for layout 3.0)
passed::

   PASS reset assertion: rst_n, cfg_rst_n reach registers only through their synchronizers
   PASS vt mix: 12.23% SLVT, at most 32%
   PASS clock gating: 98.57% of own flops behind a clock gate, at least 90%
   PASS utilization: 62.26%, target 62.5% within 1 points
   PASS idle/full_load: 12.9% of full-load standard-cell power, at most 15%
   PASS partial_load/full_load: 54.1% of full-load standard-cell power, at most 55%
   PASS operand isolation: no toggles at the multiplier inputs of the disabled lanes
   PASS lef compare: 897 pins with the same names, directions, uses, layers, edges and order; footprint differs, 895 pins moved along their edge
   OWN CHECKS PASSED

.. list-table::
   :header-rows: 1

   * - Workload (TT, extracted), mW
     - Release 2.0 at 1.0 GHz
     - Compact at 1.0 GHz
   * - full load, standard cells
     - 28.13
     - 27.25
   * - partial load
     - 15.23 (54.1%)
     - 14.75 (54.1%)
   * - idle
     - 3.68 (13.1%)
     - 3.52 (12.9%)

Full load fell 3.1% with the shorter wires and partial load by the same
share, so the partial-load ratio keeps release 2.0's 0.9 point of margin.
The review's 54.5% (R74) was taken on the earlier layout ff35f28b. Release
2.0's own checks gave run 36's figures in both grades. The scan shift
simulation passed on both final netlists (16 chains, 1,713 cycles), and
its planted broken chain failed as it must.

Run 41: the release run
-----------------------

``make signoff SIGNOFF_FLAGS=--release`` on a clean clone of commit e1f5e28,
release 3.0, whose ``build/`` started empty.

The first start, at 15:08, ran beside a CI run. It rebuilt the three
layouts by 15:42 (final DEFs 93887ade, 87fe780e and 20763679) and signed
off the compact configuration with the release bars (SIGNOFF PASS, 30
passed, record 21 of 21). At about 16:32 the kernel's out-of-memory killer
ended the 1.0 GHz sign-off (its Python process at 8.8 GB resident), while
a second CI run had three early sign-offs of its own in flight. That start
was stopped, since its verdict could no longer be a pass.

The second start, at 16:49 on a new clean clone of e1f5e28 with an empty
build folder, ran alone::

   PASS  lock         3 of 3 items passed, 0 s
   PASS  slack        36 of 36 items passed, 507 s
   PASS  mutants      2 of 2 items passed, 588 s
   PASS  frozen       2 of 2 items passed, 607 s
   PASS  lvs          7 of 7 items passed, 812 s
   PASS  drc          3 of 3 items passed, 1687 s
   PASS  power        4 of 4 items passed, 1815 s
   PASS  gatesim      24 of 24 items passed, 1896 s
   PASS  ir           2 of 2 items passed, 2006 s
   PASS  goals        3 of 3 items passed, 0 s
   PASS  record       21 of 21 items passed, 0 s
   SIGNOFF PASS viana_tsc_compact: 30 passed; not applicable: antenna, rebuilt, levels, faults
   PASS  lock         3 of 3 items passed, 0 s
   PASS  slack        36 of 36 items passed, 504 s
   PASS  frozen       4 of 4 items passed, 560 s
   PASS  mutants      2 of 2 items passed, 605 s
   PASS  lvs          7 of 7 items passed, 819 s
   PASS  drc          3 of 3 items passed, 1766 s
   PASS  gatesim      24 of 24 items passed, 1786 s
   PASS  power        4 of 4 items passed, 1953 s
   PASS  ir           2 of 2 items passed, 2181 s
   PASS  goals        3 of 3 items passed, 0 s
   PASS  record       21 of 21 items passed, 0 s
   SIGNOFF PASS viana_tsc: 30 passed; not applicable: antenna, rebuilt, levels, faults
   PASS  lock         3 of 3 items passed, 0 s
   PASS  slack        36 of 36 items passed, 510 s
   PASS  frozen       4 of 4 items passed, 534 s
   PASS  mutants      2 of 2 items passed, 586 s
   PASS  lvs          7 of 7 items passed, 818 s
   PASS  drc          3 of 3 items passed, 1710 s
   PASS  power        4 of 4 items passed, 1963 s
   PASS  gatesim      24 of 24 items passed, 1982 s
   PASS  ir           2 of 2 items passed, 2193 s
   PASS  goals        3 of 3 items passed, 0 s
   PASS  record       21 of 21 items passed, 0 s
   SIGNOFF PASS viana_tsc_1100: 30 passed; not applicable: antenna, rebuilt, levels, faults
   OWN CHECKS PASSED
   OWN CHECKS PASSED

The builds ended at about 17:10 with the same final DEFs, the sign-offs ran
until about 17:45 (compact), 18:25 (1.0 GHz) and 18:59 (1.1 GHz), and make
ended with exit 0. Every sign-off figure equals run 40's in all three
configurations, and the own checks gave run 40's figures for both layouts
(compact: partial load 54.1%, idle 12.9%, SLVT 12.23%, clock gating 98.57%,
utilization 62.26%, operand isolation 0 toggles, the LEF comparison with
release 2.0's passed; release 2.0: run 36's figures in both grades, LEF
the same file as release 1.3's).

Continuous integration
----------------------

Each run below is ``.ci/run`` with an empty HOME on a clean clone:

.. list-table::
   :header-rows: 1

   * - Commit
     - Beside
     - Result
     - Time
   * - 14dcc3f
     - run 40's builds and sign-off, two helpers' flows
     - failed: the compact layout's floorplan check missed its spare fault
       case (six of 54 groups removed leave the plan's 48), fixed in e367f20
     - 31 min 48 s
   * - 4fb1a5d
     - run 40's sign-offs and own checks
     - passed
     - 38 min 2 s
   * - e1f5e28
     - run 41's first start, building its three layouts
     - passed, with release 2.0's early checks and routing side by side
       (1bb4e81) and the function part's two halves side by side (de31975)
     - 23 min 32 s
   * - d057777
     - nothing
     - passed; the machine's memory in use peaked at 20 GB
     - 15 min 32 s

``make signoff`` and CI together can exceed the machine's 48 GB, as run
41's first start showed, so a release run must have the machine to
itself.
