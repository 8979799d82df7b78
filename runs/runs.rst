Runs
====

One row per run of the flow at ``TAPS = 5`` (run 1 also at 3 and 7). From run 18 to run 21, the layout is release 1.0's with the release 1.1 ECO; from run 22 to run 24, it is release 1.2's new layout, and the trial layouts that judged its changes are recorded in ``23_power_breakdown.rst``; from run 25 to run 30, it is release 1.2's layout with release 1.3's metal-only ECO, whose trials are recorded in ``25_spare_eco.rst``; from run 31 to run 37, it is release 2.0's new layout, closed at 909 ps, and its timing is given at the 1,100 MHz grade's period where the row says so; from run 38 to run 41, it is release 3.0's compact layout at 1.0 GHz, beside release 2.0's, which stays as it is; from run 42 on, it is release 3.1's full-size and compact layouts of the changed RTL. Timing
is in ps at SS for setup and at FF for hold; TNS is setup TNS at SS. The
commit is the one that holds the scripts and RTL of the run. Records of the
runs that decided something are beside this table. The bench runs at three
and seven taps, which are not flow runs, are recorded in
``13_tap_counts.rst``; the power measured at full load, on extracted
parasitics and with idle as specified (``09_power_workloads.rst``), the
timing correlation (``11_timing_correlation.rst``) and the mutant
survivors' checks (``10_mutant_survivors.rst``) were made on run 13's
layout. The time of ``make power`` (``19_power_time.rst``) was measured on
run 17's layout.

.. list-table::
   :header-rows: 1

   * - Run
     - Stage reached
     - WNS
     - TNS
     - Hold
     - Overflow
     - DRC
     - Area
     - Commit
     - Record
   * - 1
     - synthesis at 3, 5, 7 taps
     - met (estimate)
     -
     -
     -
     -
     - 34,783 / 46,811 / 60,423 cells
     - 8a36459
     - ``01_trial_synthesis.rst``
   * - 2a
     - detailed placement
     - -125
     -
     -
     -
     -
     -
     - 8a36459 (before the repair step)
     - ``02_first_placement.rst``
   * - 2b
     - detailed placement
     - +25.3
     - 0
     - +0.8 (ideal clocks)
     - 0 (216 first pass)
     -
     - 50,750 cells, 53.0% at floorplan
     - 8a36459
     - ``02_first_placement.rst``
   * - 3a
     - clock tree
     - +25.5
     - 0
     - +5.8
     -
     -
     - 3,320 hold buffers
     - 4c24ba0 (before the SRAM gate move)
     - ``03_clock_tree.rst``
   * - 3b
     - clock tree
     - +26.6
     - 0
     - +6.0
     -
     -
     - 2,017 hold buffers
     - 4c24ba0
     - ``03_clock_tree.rst``
   * - 4a
     - global route
     - +16.2
     - 0
     - +8.3
     - 0 (550 first pass)
     - stopped, DRT-0073
     -
     - 4c24ba0 (SRAMs off the M4 grid)
     - ``04_routing.rst``
   * - 4b
     - detailed route
     - +28.4
     - 0
     - +7.3
     - 0
     - 1 + 220 uncounted
     -
     - 4c24ba0 (SRAM pairs 20 nm apart)
     - ``04_routing.rst``
   * - 4c
     - detailed route
     - +25.2
     - 0
     - +6.0
     - 0
     - 0
     -
     - 4c24ba0
     - ``04_routing.rst``
   * - 5
     - full sign-off, FAIL
     - +37.3 func, -2,998.5 shift
     - 0 func
     - +5.2
     - 0
     - 0
     - 54,088 cells, 55.7%
     - 4c24ba0 without the reset and crossing fixes
     - ``05_first_signoff.rst``
   * - 6
     - full sign-off, FAIL (record only)
     - +25.5
     - 0
     - +8.6
     - 0 (1,070 first pass)
     - 0
     - 54,556 cells, 55.5%, die 141.37 x 169.83 um
     - 4c24ba0
     - ``06_signoff.rst``
   * - 7
     - full sign-off with --record
     - +25.5
     - 0
     - +8.6
     - 0
     - 0
     - as run 6
     - dab26dd
     - ``06_signoff.rst``
   * - 8
     - full sign-off, PASS
     - +25.5
     - 0
     - +8.6
     - 0
     - 0
     - as run 6
     - 8954d6d
     - ``06_signoff.rst``
   * - 9
     - sign-off without function, power and IR: 19 passed
     - +33.2
     - 0
     - +8.8
     - 0 (391 first pass)
     - 0
     - 57,641 cells, 55.6%, die 144.56 x 173.61 um
     - 45a77d4 (second-review fixes)
     - ``07_review_fixes.rst``
   * - 10
     - finish, hold repair with delay cells
     - +25.4 (flow)
     - 0
     - +9.5 (flow)
     - 0
     - 0
     - 56,515 cells, 1,891 hold cells (3,017 in run 9)
     - 6a3c73b
     - ``07_review_fixes.rst``
   * - 11
     - full sign-off, FAIL (electrical)
     - +30.4
     - 0
     - +8.4
     - 0
     - 0
     - 50,157 synthesized cells, die 25,164 um2
     - a847586 (odd input channels gated)
     - ``08_final.rst``
   * - 12
     - full sign-off, stopped at FAIL (electrical)
     - 
     - 
     - 
     - 0
     - 0
     - 50,642 synthesized cells, die 144.882 x 173.88 um
     - af36212 (odd-lane gate, slew margins)
     - ``08_final.rst``
   * - 13
     - full sign-off
     - +27.8
     - 0
     - +3.0
     - 0
     - 0
     - 57,240 cells, 55.2%, die 144.882 x 173.88 um
     - c876e0f
     - ``08_final.rst``
   * - 14
     - forced ECO round (12 ps hold margin), sign-off routing, LVS, slack and electrical PASS
     - +27.6
     - 0
     - +11.6
     -
     - 0
     - 58,445 cells, 1,205 added by the round
     - 84d4ee2
     - ``12_eco_round.rst``
   * - 15
     - hand-off views, models against flat timing at SS and FF
     -
     -
     -
     -
     -
     - layout from the scripts and RTL of run 13
     - c740281
     - ``14_view_timing.rst``
   * - 16
     - final run from a clean checkout, sign-off PASS, record written
     - +27.8
     - 0
     - +7.7
     - 0
     - 0
     - 57,243 cells, 55.2%, die 144.882 x 173.88 um
     - a414070
     - ``16_release.rst``
   * - 17
     - release run from a clean checkout, sign-off PASS with ``--release``
     - +27.8
     - 0
     - +7.7
     - 0
     - 0
     - 57,243 cells, 55.2%, die 144.882 x 173.88 um
     - a31b496
     - ``16_release.rst``
   * - 18
     - release 1.1 ECO on release 1.0's layout (rebuilt byte for byte); sign-off frozen, equiv, rtl, routing, slack and electrical PASS
     - +21.9
     - 0
     - +7.7
     - 0
     - 0
     - 58,147 cells: 1,045 added, 141 removed, 54 set to SLVT in place, 0 moved
     - 2513472
     - ``21_eco.rst``
   * - 19
     - release 1.1 record run on a clean clone, sign-off PASS, record written; own checks miss the partial-load ratio (R34)
     - +21.9
     - 0
     - +7.7
     - 0
     - 0
     - 58,147 cells, 55.6%, die 144.882 x 173.88 um
     - 617e53b
     - ``22_release_1_1.rst``
   * - 20
     - release 1.1 release run on a clean clone, sign-off PASS with ``--release``, record 21 of 21; own checks miss the partial-load ratio (R34)
     - +21.9
     - 0
     - +7.7
     - 0
     - 0
     - 58,147 cells, 55.6%, die 144.882 x 173.88 um
     - 981bc50
     - ``22_release_1_1.rst``
   * - 21
     - release 1.0 rebuilt from its commit by ``make release-1.0``, sign-off PASS, record 21 of 21, final DEF equal to run 17's
     - +27.8
     - 0
     - +7.7
     - 0
     - 0
     - 57,243 cells, 55.2%, die 144.882 x 173.88 um
     - a31b496
     - ``22_release_1_1.rst``
   * - 22
     - release 1.2, whole sign-off in the main checkout, SIGNOFF PASS (30 checks), own checks passed
     - +29.6
     - 0
     - +9.6
     - 0
     - 0
     - 58,835 cells (864 spare), 56.1%, die 144.882 x 173.88 um
     - 1139f36
     - ``24_release_1_2.rst``
   * - 23
     - release 1.2, ``make signoff SIGNOFF_FLAGS=--record`` on a clean clone
     - +29.6
     - 0
     - +9.6
     - 0
     - 0
     - 58,835 cells (864 spare), 56.1%, die 144.882 x 173.88 um
     - 40f5fce
     - ``24_release_1_2.rst``
   * - 24
     - release 1.2 release run, ``make signoff SIGNOFF_FLAGS=--release`` on a clean clone, SIGNOFF PASS (30 checks), record 21 of 21, own checks passed
     - +29.6
     - 0
     - +9.6
     - 0
     - 0
     - 58,835 cells (864 spare), 56.1%, die 144.882 x 173.88 um
     - e457092
     - ``24_release_1_2.rst``
   * - 25
     - release 1.3, the metal-only ECO stage on release 1.2's rebuilt layout (trials e1 to e5; e5 kept), the flow's own timing
     - +21.8
     - 0
     - +10.0
     - 0
     - 0
     - 58,835 cells (11 of 864 spares taken), 56.1%, die 144.882 x 173.88 um
     - 74d2281
     - ``25_spare_eco.rst``
   * - 26
     - release 1.3, sign-off in the main checkout, ten checks (frozen, equiv, rtl, slack, electrical, clocks, drc, lvs, routing, placement) passed, antenna N/A
     - +29.6
     - 0
     - +9.6
     - 0
     - 0
     - 58,835 cells, 56.1%, 30 nets rerouted
     - 9d5cf4a
     - ``25_spare_eco.rst``
   * - 27
     - release 1.2 rebuilt from its commit by ``make release-1.2`` and signed off, SIGNOFF PASS (29 checks, lock N/A), record 21 of 21, own checks passed, final DEF the released one
     - +29.6
     - 0
     - +9.6
     - 0
     - 0
     - 58,835 cells (864 spare), 56.1%, die 144.882 x 173.88 um
     - e457092
     - ``27_release_1_3.rst``
   * - 28
     - release 1.3, ``make signoff SIGNOFF_FLAGS=--record`` on a clean clone, SIGNOFF PASS (29 checks), own checks passed
     - +29.6
     - 0
     - +9.6
     - 0
     - 0
     - 58,835 cells (11 of 864 spares taken), 56.1%, 30 nets rerouted
     - 8f91aca
     - ``27_release_1_3.rst``
   * - 29
     - release 1.3 release run, ``make signoff SIGNOFF_FLAGS=--release`` on a clean clone of the release commit, SIGNOFF PASS (30 checks), record 21 of 21, own checks passed; through the spares +80.9 setup, +63.8 hold
     - +29.6
     - 0
     - +9.6
     - 0
     - 0
     - 58,835 cells (11 of 864 spares taken), 56.1%, 30 nets rerouted
     - df96700
     - ``27_release_1_3.rst``
   * - 30
     - release 1.1 rebuilt from its commit by ``make release-1.1`` and signed off, SIGNOFF PASS (29 checks, lock N/A), record 21 of 21, own checks failed on the partial-load ratio as released (56.1%), final DEF the released one
     - +21.9
     - 0
     - +7.7
     - 0
     - 0
     - 58,147 cells, release 1.1's layout
     - 981bc50
     - ``27_release_1_3.rst``
   * - 31
     - release 1.3's layout timed by sign-off at 0.909 ns (``--only slack,clocks``), no change
     - -61.4 at 0.909 ns
     - -23,845
     - +9.6
     - 0
     - 0
     - 58,835 cells, release 1.3's layout
     - 668f75f
     - ``31_grade_analysis.rst``
   * - 32
     - ``make release-1.3``: release 1.3 rebuilt from its commit and signed off (see ``35_release_2_0.rst``)
     -
     -
     -
     -
     -
     - release 1.3's layout
     - df96700
     - ``35_release_2_0.rst``
   * - 33
     - a1 to a3: synthesis and layout at 909 ps, to GDS; sign-off's slack and electrical checks in both grades
     - +21.6 at 0.909 ns (a3), +28.1 (a1)
     - 0
     - +9.5 (a3)
     - 32 tracks against the adjusted capacity, all with free tracks (a3)
     - 0
     - 52,079 synthesized cells (a3), 54,677 (a1)
     - fe1c800 (a1, a2); a3 the same with synthesis's goal set to area, as 21e86d7 makes it
     - ``33_grade_closure.rst``
   * - 34
     - release 2.0's layout in the main checkout (a3 rebuilt by the committed flow), views, own checks in both grades: OWN CHECKS PASSED
     - +21.6 at 0.909 ns, +112.6 at 1.0 ns (sign-off's, run 33)
     - 0
     - +9.5
     - 32 tracks against the adjusted capacity, all with free tracks
     - 0
     - 61,101 cells, release 2.0's layout
     - 21e86d7
     - ``35_release_2_0.rst``
   * - 35
     - ``signoff run --record`` for each grade on its own clean clone, one after the other: SIGNOFF PASS, 29 checks each
     - +21.6 at 0.909 ns, +112.6 at 1.0 ns
     - 0
     - +9.5
     - as run 34
     - 0
     - 61,101 cells, release 2.0's layout
     - 21e86d7
     - ``35_release_2_0.rst``
   * - 36
     - release run, ``make signoff SIGNOFF_FLAGS=--release`` on a clean clone of caa22c6: SIGNOFF PASS in both grades, 30 checks each, record 21 of 21; OWN CHECKS PASSED
     - +21.6 at 0.909 ns, +112.6 at 1.0 ns
     - 0
     - +9.5
     - as run 34
     - 0
     - 61,101 cells, release 2.0's layout
     - caa22c6
     - ``35_release_2_0.rst``
   * - 37
     - area analysis of release 2.0's layout (``make area-breakdown``), no change
     -
     -
     -
     - release 2.0's: 29 grid cells over the adjusted capacity, all in the through band
     -
     - 9,776.0 um2 of cells and taps and 4,213.4 um2 of macros on 25,192.1 um2; the breakdown supports 21,479.5 um2
       (85.3%)
     - daf8739
     - ``37_area_analysis.rst``
   * - 38
     - trial outlines at 90%, 85% (two netlists) and 82% of release 2.0's die, routed at 4 threads
     - +15.9 to +17.7 at global route
     - 0
     - +5.2 to +8.6 at global route
     - 0 in every trial
     - 0
     - 85%: 133.488 x 160.38 um, 9,302.0 um2 of cells after routing
     - 682c82c with 79d142b's flow
     - ``38_compact_outline.rst``
   * - 39
     - first compact sign-off, in the main checkout, on the layout with 39 spare groups and the south pins before b7bd863
     - +23.6
     - 0
     - +9.9
     - 0
     - 0
     - 21,408.8 um2 die; failed frozen (13 changes of south pin order) and record (no rows); its DRC, power, IR and gate-level checks read a layout rebuilt during the run and are not relied on
     - 79d142b's flow
     - ``39_release_3_0.rst``
   * - 40
     - record run, ``make signoff SIGNOFF_FLAGS=--record`` on a clean clone of cf87768: SIGNOFF PASS in all three configurations, 29 checks each, record written for all three; OWN CHECKS PASSED for both layouts
     - compact +29.0; release 2.0 +112.6 at 1.0 ns, +21.6 at 0.909 ns
     - 0
     - compact +10.0; release 2.0 +9.5
     - 0
     - 0
     - compact 59,224 cells on 21,408.8 um2 (final DEF MD5 87fe780e); release 2.0 61,101 cells (93887ade)
     - cf87768
     - ``39_release_3_0.rst``
   * - 41
     - release run, ``make signoff SIGNOFF_FLAGS=--release`` on a clean clone of e1f5e28 (second start, alone; the first lost its 1.0 GHz sign-off to the memory limit beside a CI run): SIGNOFF PASS in all three configurations, 30 checks each, record 21 of 21; OWN CHECKS PASSED for both layouts
     - as run 40
     - 0
     - as run 40
     - 0
     - 0
     - as run 40
     - e1f5e28
     - ``39_release_3_0.rst``
   * - 42
     - both layouts of release 3.1's RTL to the final DEF in the main checkout; ``signoff run --only slack`` on the compact layout and at 1,100 MHz; releases 1.0 to 1.3 rebuilt through the new patch chain
     - compact +24.8; full-size +29.2 at 0.909 ns (sign-off slack)
     - 0
     - compact +9.95; full-size +9.9
     - 0
     - 0
     - full-size final DEF MD5 e028cb02, compact 1f1e229e
     - cec999b
     - ``42_release_3_1.rst``
   * - 43
     - record run, ``make signoff SIGNOFF_FLAGS=--record`` on a clean clone of 8e07e9d: SIGNOFF PASS in all three configurations; OWN CHECKS PASSED for both layouts
     - compact +24.8; full-size +120.2 at 1.0 ns, +29.2 at 0.909 ns
     - 0
     - compact +9.95; full-size +9.9
     - 0
     - 0
     - compact 58,895 cells on 21,408.8 um2 (1f1e229e); full-size 61,245 cells (e028cb02)
     - 8e07e9d
     - ``42_release_3_1.rst``
   * - 44
     - CI on a clean clone of 4f079f1: failed, the full-size layout's floorplan check found 47 spare groups, under the plan's 48; spare tiles of 21, 22 and 23 um tried on the full-size placement (59, 53, 51 groups), 23 taken
     - flow +20.5 at 0.909 ns with 23 um tiles; sign-off slack +25.3
     - 0
     - +10.0
     - 0
     - 0
     - full-size final DEF 3100e52d
     - 4f079f1, 3966ef3
     - ``42_release_3_1.rst``
   * - 45
     - record run, ``make signoff SIGNOFF_FLAGS=--record`` on a clean clone of 3966ef3: SIGNOFF PASS in all three configurations, 29 checks each; OWN CHECKS PASSED for both layouts
     - compact +24.8; full-size +116.3 at 1.0 ns, +25.3 at 0.909 ns
     - 0
     - compact +9.95; full-size +10.0
     - 0
     - 0
     - compact 58,895 cells on 21,408.8 um2 (1f1e229e); full-size 61,240 cells on 25,192.1 um2 (3100e52d)
     - 3966ef3
     - ``42_release_3_1.rst``
   * - 46
     - release run, ``make signoff SIGNOFF_FLAGS=--release`` on a clean clone of c949a49: SIGNOFF PASS in all three configurations, 30 checks each, record 21 of 21; OWN CHECKS PASSED for both layouts
     - as run 45
     - 0
     - as run 45
     - 0
     - 0
     - as run 45
     - c949a49
     - ``42_release_3_1.rst``
