viana_tsc release history
=========================

viana_tsc has had seven releases. Releases 1.0 to 1.3 run at a core clock
of 1.0 GHz, release 2.0 is signed off at 1.0 GHz and at 1,100 MHz on one
layout, release 3.0 adds ``viana_tsc_compact``, release 2.0's RTL in a
layout at 85% of its die, signed off at 1.0 GHz beside release 2.0's two
grades, and release 3.1 mends three faults of configuration requests in
both layouts. Release 1.0 was built from synthesis. Releases 1.1 to 1.3 changed
the one before for a finding of the viana_tsc design review: release 1.1 by
a functional ECO on release 1.0's routed layout, release 1.2 by a new
placement and clock tree at release 1.1's outline and pins, and release 1.3
by a metal-only ECO on release 1.2's spare cells. Release 2.0 is a new
layout at release 1.3's outline and pins, closed at 909 ps, release 3.0
a second layout of the same RTL at a smaller outline, and release 3.1 both
layouts implemented again from a changed RTL. The repository holds no tag for any release, so
a release is the commit given below. Run numbers are those of the Runs
table, and each run that decided something has a record beside it in
``runs/``.

.. list-table::
   :header-rows: 1

   * - Release
     - Commit
     - Change
     - Record run
     - Release run
     - Rebuilt and signed off again
   * - 1.0
     - a31b496
     - first release, RTL frozen at 81a4016
     - run 16, on a clean clone of a414070
     - run 17
     - run 21 (``make release-1.0``)
   * - 1.1
     - 981bc50
     - LMS updates rounded to nearest (R25), as an all-layer functional ECO
       of release 1.0's layout
     - run 19, on a clean clone of 617e53b
     - run 20
     - run 30 (``make release-1.1``)
   * - 1.2
     - e457092
     - estimator's root clock gate closed between visits (R34), with a new
       placement, clock tree and spare cells at release 1.1's outline
     - run 23, on a clean clone of 40f5fce
     - run 24
     - run 27 (``make release-1.2``)
   * - 1.3
     - df96700
     - trim step down for any back-off (R32), as a metal-only ECO on
       release 1.2's spare cells
     - run 28, on a clean clone of 8f91aca
     - run 29
     - run 32 (``make release-1.3``)
   * - 2.0
     - caa22c6
     - a 1,100 MHz speed grade beside 1.0 GHz on one new layout at release
       1.3's outline and pins; R48's assertion
     - run 35, on clean clones of 21e86d7, one grade each
     - run 36
     - run 41, in release 3.0's release run, on the same final DEF
   * - 3.0
     - e1f5e28
     - ``viana_tsc_compact``: release 2.0's RTL in a new layout at 85% of
       its die, signed off at 1.0 GHz; release 2.0's layout and grades
       unchanged
     - run 40, on a clean clone of cf87768, all three configurations
     - run 41
     - ``make release-3.0`` not run as a whole; its compact layout rebuilt
       with the released DEF in run 42
   * - 3.1
     - c949a49
     - three faults of configuration requests mended (R81 to R83); both
       layouts implemented again, the full-size one with 23 um spare tiles
     - run 45, on a clean clone of 3966ef3, all three configurations
     - run 46
     - the current release

``make release-1.0`` to ``make release-1.3`` and ``make release-3.0``
rebuild each earlier release from the files of its commit, starting from an empty build folder in
``build/release-1.0`` to ``build/release-3.0``, sign it off as its release
run did, and hold its final DEF to the released one. They run outside CI
and need the repository's history. Release 1.1's own checks fail there on
its partial-load ratio, as released (56.1%, R34).

Release 3.1
-----------

Release 3.1 mends three faults of release 3.0's RTL that simulation at the
ports found (the viana_tsc design review, R81 to R83), and adds no feature.

- A parameter write waited without bound for a valid ADC word: the
  register file held it while the visit position stood at a visit's last
  two words, which only valid words move, so with ``adc_valid_i`` low the
  write and the config port behind it waited, and a config reset did not
  free the port. It is now held only in a cycle that sees a visit end, and
  applies like a visit end on the word seen in the cycle that performs it,
  which is never a visit's last word.
- A MODE write that changes ``half_rate`` waited the same way before its
  reload, and now waits only for a cycle that sees a visit end.
- A config reset cleared the command words at the edge at which the
  request line fell, while the core could still take them for two or three
  of its cycles, so a request sent behind one that a config reset had
  dropped could be performed as op 0 at address 0. The command registers
  now have no reset.

The interface document states the new rules (Configuration writes,
Half-rate mode, Config reset). ``make config-requests`` runs the three cases
at every TAPS value and both grades' periods on ``rtl/``, and ``make
config-requests-3.0`` runs them on release 3.0's RTL
(``releases/rtl-3.1.patch`` taken back), where each must fail; both are in
``make test``. The locked bench passes unchanged.

Both layouts were implemented again from the new RTL with release 3.0's
plans, scripts and settings, except the full-size layout's spare tile,
23 um where it was 24, so that its new placement keeps release 1.2's plan
of 48 spare groups (51 groups where the 24 um tiles gave 47). The LEFs are unchanged: the full-size
layout's is release 1.3's byte for byte and the compact layout's equals
release 3.0's. Every target is met in the three configurations, and the
README's targets table gives run 45's figures. Setup at SS keeps +116.3 ps
at 1.0 GHz and +25.3 ps at 1,100 MHz on the full-size layout and +24.8 ps
on the compact one, and hold at FF +10.0 ps and +9.95 ps. The partial-load
ratio is 54.1% on the full-size layout and 54.5% on the compact one (54.1%
in release 3.0), within the limit of 55%.

Release 1.1's functional ECO, which no layout of release 3.1 needs, left CI
and ``make signoff``: ``make ci-releases`` rebuilds releases 1.0 and 1.1
with their ECO checks, and passed in CI at release 3.0's commit e1f5e28 and
in the main checkout at release 3.1 (run 42). Release 1.3's metal-only ECO
stays in both, since sign-off's frozen check and the LEF check compare the
full-size layout with release 1.3's. ``make release-3.0`` rebuilds release
3.0 from e1f5e28's files and holds both of its final DEFs to the released
ones.

Runs: run 42 built the new layouts in the main checkout, run 43 was the
first ``--record`` run (on a clean clone of 8e07e9d), run 44 the CI run on
its record, which found the full-size layout one spare group short, run 45
the ``--record`` run of all three configurations on a clean clone of
3966ef3, and run 46 the release run, ``make signoff SIGNOFF_FLAGS=--release``
on a clean clone of c949a49 with an empty build folder, begun after run 45
had ended. Run 46 gave SIGNOFF PASS in all three configurations (30 checks
each, record 21 of 21, frozen 2 of 2 and 4 of 4), OWN CHECKS PASSED for both
layouts and the final DEFs of run 45. A clean clone of commit 3966ef3 passed ``.ci/run``
with an empty HOME in 7 min (419 s), alone on the machine.

Release 3.0
-----------

Release 3.0 adds ``viana_tsc_compact`` for the chip's cost-down receive
variant (8 GS/s, core clock 1.0 GHz), whose slot leaves each calibrator at
most 85% of release 2.0's die. It is release 2.0's RTL in a new layout of
133.488 x 160.38 um (21,408.8 um2, 85.0%, height 1.2015 times the width),
signed off at 1.0 GHz by its own configuration with the requirements'
targets. Release 2.0's layout (final DEF MD5 93887ade) and its two grades
are unchanged and sign off again in the same run. Its results are the
README's targets table.

Run 37 broke release 2.0's die into its parts before any change: half of
the sites beside the macros held fill, global routing used 27% of the
tracks it may use, and every congested grid cell lay in the through band.
The north row of SRAMs, with the band and the pin channels, is the first
limit (81.6% of the die), ahead of routing demand, pin pitch and timing.
Run 38 routed outlines at 90%, 85% and 82%, each with no overflow and
1,000 ps met at global route, and chose 85% (the viana_tsc plan, Release
3.0). The compact floorplan keeps release 2.0's rules, each derived from
the core's edges, and maps the south edge's scan pins piece by piece so
that every edge keeps release 2.0's pin order. Synthesis closes to 1,000 ps
with the area goal, placement aims at a density of 0.70, and spare cells
stand in 21 um tiles to keep release 1.2's plan of 48 groups (54 groups,
972 cells). The first compact layout's sign-off (run 39) found the south
edge's pin order changed, which commit b7bd863 fixed, and the floorplan
check now compares pin order before routing (design review R70).

The compact layout meets every target. Setup at SS keeps +29.0 ps, against
release 2.0's +112.6 ps at 1.0 GHz (release 2.0 closed to 909 ps), and hold
at FF +10.0 ps. Partial load is 54.1% of full load (14.75 of 27.25 mW) and
idle 12.9% (release 2.0: 54.1% and 13.1%), and IR drop at full load is 0.91% on VDD
(0.84% in release 2.0). Its hand-off views are written into
``build/flow/compact/views``, and the integration notes' section on the
compact layout gives what a parent changes.

The RTL, the locked bench and release 2.0's layout are unchanged. Two
directed cases join ``make test``: parameter writes aimed at an update's
add and trim edges at both periods (R48), and a config write in a core
reset's window (R80).

Runs: run 37 is the area analysis, run 38 the trial outlines, run 39 the
first compact sign-off, run 40 the ``--record`` run of all three
configurations in one ``make signoff`` on a clean clone of cf87768 with an
empty build folder, and run 41 the release run, ``make signoff
SIGNOFF_FLAGS=--release`` on a clean clone of e1f5e28 with an empty
build folder, begun after run 40 had ended. Its first start lost the
1.0 GHz sign-off to the machine's memory limit while a CI run shared the
machine, and the second start ran alone. A clean clone of commit d057777,
which adds the README and release history to release 3.0, passed
``.ci/run`` with an empty HOME in 15 min 32 s, alone on the machine.

Release 2.0
-----------

Release 2.0 adds a 1,100 MHz speed grade (core clock 0.909 ns at SS) for
the chip's receive variant with an 8.8 GS/s ADC, and keeps the
requirements' 1.0 GHz: one RTL and one layout are signed off in both, each
in its own sign-off configuration (the viana_tsc plan, Release 2.0). Its
results are the README's targets table, from the release run, run 36.

Release 1.3's layout timed at 0.909 ns missed setup at SS by 61.4 ps, with
837 endpoints in the lanes' multiplier rows and row sums, the LMS update,
the history running sums, the loader and the correlator, all because
synthesis and repair had closed to 1,000 ps (run 31). Synthesis and every
repair stage now close to 909 ps, with synthesis favouring area beside the
clock so that the floorplan stays at the planned utilization. The first
attempt met both grades (run 33), so the RTL pipeline, the placement's
fences and the clock tree's structure are release 1.3's, and the latency
stays at 8 cycles. The only RTL change is R48's assertion (a parameter
write never reaches the LMS at an update's add or trim edge), with its
planted fault in ``make assertion-faults``, caught by the locked bench's
``mode_and_loads`` run at 0.909 ns.

The layout is new at release 1.3's outline, pins, pin order, power grid and
SRAM places. Sign-off's ``[frozen]`` section holds ports, pins, pin order
and outline against release 1.3's layout, which ``make
release-1.3-layout`` rebuilds from this checkout (final DEF MD5 20763679),
and the LEF is byte for byte release 1.3's (``make lef-check``). The layout
carries 900 spare cells in 50 groups, placed from its own placement. The
1,100 MHz grade has its own timing models and SDC files; the GDS, LEF,
netlist and SPEF serve both grades (the viana_tsc integration notes,
Changes in release 2.0).

Runs: run 31 is the analysis, run 32 ``make release-1.3`` (release 1.3
rebuilt from df96700 and signed off again), run 33 the attempts, run 35 the
``--record`` run of each grade on a clean clone of 21e86d7 with an empty
build folder, and run 36 the release run, ``make signoff
SIGNOFF_FLAGS=--release`` on a clean clone of caa22c6 with an empty
build folder, begun after run 35 had ended. The run record of runs 32 and
34 to 36 holds their report lines. A clean clone of commit ac24a77, which
adds the README and records to release 2.0, passed ``.ci/run`` with an
empty HOME in 10 min 6 s.

Release 1.3
-----------

Release 1.3 fixes R32. With TRIM_CTRL back at least ``hi + 2``, a trim step
down kept DELAY's low byte where ``back * 256`` exceeded DELAY. With lo 0,
hi 100, back 200, DELAY 38,477 and TRIM 32 it gave DELAY 77, where the
viana_tsc interface (Trim sequencer), the model and the bench's own model
give ``max(38,477 - 51,200, 0)`` = 0. The change is one line of
``tsc_lms`` (``releases/rtl-1.3.patch`` against release 1.2), and no other
change rode along. The interface no longer asks that back stay at most
``hi + 1``.

Tests, each seen to fail on release 1.2's RTL and to pass on 1.3's:

- ``make lms-step LMS_STEP_ARGS=+back_above_hi`` in ``make test``: the LMS
  unit's step down from the integer parts back - 1, back and back + 1 and
  from hi + 1, at back = hi + 2, 200 and 255, fractions 0, 77 and 255, TRIM
  32, 1, 63 and 0, and DELAY and TRIM written in the update's cycle (2,931
  updates). ``make lms-step-back-fault`` runs release 1.2's unit, which
  fails 140 of them.
- ``make trim-back`` in ``make test``: the locked bench's trim test on a
  case that the model writes into ``tests/cases/trim_back`` (back 254
  above hi 100, integer parts back - 1, back, back + 1 and hi + 1, TRIM 0,
  1 and 63, R32's DELAY 38,477). The bench's runs in sign-off take it with
  the configuration run (``+test=config,trim_step
  +cases=tests/cases/trim_back``), on the RTL, the synthesized netlist and
  the final netlist. A case writes its configuration before traffic, so
  back 255 (which leaves no integer part back + 1) and a write in the
  update's cycle stay with the unit bench.

The release is a metal-only ECO of release 1.2's layout. Release 1.2's base
layers are taken as taped out, and the block changes only in its metal and
via layers until a new base is planned (the viana_tsc plan, Release 1.3,
and the run record of run 25). The ECO stage simulates release 1.2's final
netlist against release 1.3's synthesis and finds the 64 registers of
DELAY's low bytes changed. Each now takes its old input AND one net of
release 1.2, made from 8 AND2 and 3 inverter spares in eight groups at most
26.1 um from where they join the logic (a gate with no free spare within
30 um is refused). Only the 30 nets whose pins changed are routed again, on
M2 to M7 with V1 to V6 and M1 at the pins, and every other net, the clock
tree's too, keeps its wires. No cell is added, removed, moved or resized,
the LEF is byte for byte release 1.2's (``make lef-check``), and ``make
gds-layers`` finds no base layer changed in the GDS.

Sign-off's ``[frozen]`` section holds ports, pins, pin order, outline,
placement, base layers and clock tree against release 1.2's layout, which
``make release-1.2-layout`` rebuilds from the checkout and holds to its
released DEF (MD5 906c0c98). ``equiv`` proves the patched netlist against
release 1.3's synthesis, and ``rtl`` compares it with ``rtl/``.

Run 28 is ``make signoff SIGNOFF_FLAGS=--record`` on a clean clone of
commit 8f91aca. It ended SIGNOFF PASS with 29 checks, and its
``runs/signoff.csv`` is commit df96700, which is release 1.3. The release
run, run 29, is ``make signoff SIGNOFF_FLAGS=--release`` on a clean clone
of that commit whose ``build/`` started empty, begun after run 28 had
ended. It ended SIGNOFF PASS with the release bars: 30 checks passed,
record 21 of 21 equal, and antenna, rebuilt, levels and faults with nothing
to judge. Every own check passed, and the worst paths through the spares
have +80.9 ps of setup at SS and +63.8 ps of hold at FF on sign-off's
parasitics (``make spare-paths``). Run 27 rebuilt release 1.2 from its own
commit with ``make release-1.2`` and signed it off again: SIGNOFF PASS,
record 21 of 21, and the final DEF the released one. Run 30 did the same
for release 1.1 with ``make release-1.1``: SIGNOFF PASS, record 21 of 21,
and its own partial-load check failing at 56.1% as released. The run record
of runs 27 to 30 holds their report lines.

The commits after df96700 add a test of the surviving mutant 11 (``make
lanes-clock-idle``, the lane array's clock in the idle run, on the RTL and
with the mutant planted, which must fail), run the function tests beside
CI's three parts (commit 8c4df33), add the ECO's picture (``make
eco-picture``), and change documents, pictures and generated tables. None
changes a layout or sign-off input. Release 1.0's early sign-off, release
1.1's equivalence jobs and release 1.3's planted equivalence fault (``make
eco-equiv-fault``, which found release 1.3's ECO netlist with an inverted
output unequal in CI on commit 34d6656) are outside CI since release 1.3.

``make bench-taps`` runs the bench at ``TAPS = 3`` and ``7`` on cases that
the model writes for each (the run record Bench runs at three and seven
taps). It is not part of ``make test``. On release 1.3's RTL (commit
74d2281) every run passed at both tap counts, and the planted seven-tap
fault failed as it must (``build/bench_taps/*/summary.txt``).

Results of release 1.3
~~~~~~~~~~~~~~~~~~~~~~

Every figure is from run 29, release 1.3's release run, unless the last
column names another run. Release 1.2's figures are from its release run,
run 24, and equal run 27's.

.. list-table::
   :header-rows: 1

   * - Target
     - Limit
     - Measured
     - Run
   * - core clock at SS (setup)
     - 1.0 ns; release 1.3 not below release 1.1's +21.9 ps
     - +29.6 ps slack at SS (+250.1 TT, +302.2 FF); release 1.2: +29.6
     - run 29
   * - hold at FF
     - 0 ps slack; release 1.3 not below release 1.1's +7.7 ps
     - +9.6 ps slack at FF (+27.3 SS, +15.7 TT); release 1.2: +9.6
     - run 29
   * - paths through the ECO's spare cells
     - met at SS and FF
     - setup +80.9 ps at SS, hold +63.8 ps at FF, on sign-off's parasitics
     - run 29 (``make spare-paths``)
   * - metal-only change against release 1.2's rebuilt layout
     - ports, pins, pin order, outline, placement, base layers and clock tree kept
     - frozen 7 of 7; 0 cells added, removed, moved or resized; 30 nets rerouted; GDS base layers unchanged; LEF the same
     - run 29 (sign-off frozen, ``make gds-layers``, ``make lef-check``)
   * - config clock
     - 4.0 ns
     - met (sign-off slack check)
     - run 29
   * - throughput
     - 8 samples per cycle
     - 8.000
     - run 29 (bench full_load)
   * - latency, ADC word to corrected word
     - at most 10 cycles
     - 8 cycles (9 at 7 taps, 8 at 3)
     - run 29; bench at 3 and 7 taps on commit 74d2281 (``make bench-taps``)
   * - placed cells
     - about 50,000
     - 58,835 placed, of which 864 spare cells (11 taken by the ECO); 50,619 synthesized
     - run 29
   * - outline
     - height 1.2 x width, 53% at the start; frozen die at most 25,192.1 um2
     - 144.882 x 173.88 um (25,192.1 um2, ratio 1.20), release 1.2's; 52.8% at floorplan, 56.1% placed
     - run 29 (sign-off goal met)
   * - routing layers
     - M1 to M7, supply M8 and M9
     - routing check passed, 0 router violations, DRC 0, LVS pass
     - run 29
   * - static IR drop at full load
     - at most 3% per rail
     - 0.78% (5.49 mV)
     - run 29 (sign-off ir, full_load window)
   * - Vt mix
     - SLVT at most 32% of cells
     - 9.80% SLVT
     - run 29 (``make vtmix``)
   * - idle power (valid low, estimation paused)
     - at most 15% of full load
     - 12.5% (3.45 of 27.49 mW)
     - run 29 (``make power``, extracted TT parasitics)
   * - partial-load power
     - at most 55% of full load
     - 54.1% (14.86 of 27.49 mW), as release 1.2
     - run 29 (``make power``, extracted TT parasitics)
   * - clock gating
     - at least 90% of own flops
     - 98.69% of 10,127 own flops (the 96 spare flops count as ungated)
     - run 29 (``make clockgating``)
   * - operand isolation
     - no toggle on disabled lanes' multiplier inputs
     - 0 toggles on the odd lanes' multiplier inputs
     - run 29 (``make isolation``)
   * - reset assertion
     - reset pins reach registers only through their synchronizers
     - passed on the synthesized and the final netlist
     - run 29 (``make reset-assertion``)
   * - coverage, mutants
     - 90% lines and branches; 26 of 30 and 14 of 20 mutants
     - 99.64% lines, 98.24% branches; 29 of 30 and 19 of 20 mutants (survivors 11 and 102)
     - run 29
   * - full-load power (estimate: SRAM figures rest on a typical-only view)
     - none; release 1.3 no higher than release 1.2's 35.15 mW
     - 35.15 mW at TT in the full-load window, of which 8.17 mW SRAMs
     - run 29 (sign-off power)

Power for hand-off was measured at TT on the final layout with extracted
parasitics (``make power`` in run 29). The SRAM column is the macros'
Liberty figure plus the 1.5 mW per macro that sign-off adds in every
workload, so it and every total are estimates.

.. list-table::
   :header-rows: 1

   * - Workload
     - Standard cells, mW
     - SRAMs, mW (estimate)
     - One instance, mW (estimate)
     - Four instances, mW (estimate)
   * - full load
     - 27.49
     - 8.17
     - 35.66
     - 142.6
   * - partial load
     - 14.86
     - 8.15
     - 23.01
     - 92.0
   * - idle
     - 3.45
     - 8.14
     - 11.59
     - 46.4

Sign-off's full-load standard-cell power (26.98 mW) is 0.51 mW below
``make power``'s, because the two differ in their parasitics and in where
the activity comes from (the run record Power at full load, on extracted
parasitics, and idle as specified). Release 1.1's full load was 27.55 mW in
``make power`` and 35.21 mW in sign-off, and release 1.0's 28.58 and
36.23 mW.

Open at release 1.3
~~~~~~~~~~~~~~~~~~~

None of these items is a sign-off miss.

- The partial-load ratio, 54.1%, meets the 55% limit but misses release
  1.2's aim of 54% by 0.06 points (Release 1.2 below, and the run record
  Power by unit and kind for what was tried). The equivalence job between
  release 1.1's RTL and release 1.2's netlist ended without an answer (the
  equivalence checker's exit 2), as expected for a change that stops
  registers' clocks between visits. The bench, the RTL assertions with
  their planted faults, and sign-off's equiv and rtl checks against release
  1.2's own RTL stand for it.
- The path from the running sums' read address into the step registers is
  false in function (R31), but no exception was added. With the new layout
  setup at SS is +29.6 ps.
- A parameter write that reached the LMS unit at the update pipeline's add
  or trim edge would overwrite fields of the channel being updated, whatever
  channel it names (R48). The register block holds every parameter and
  MODE write while an update or a load is in flight, so it cannot happen at
  the ports. No RTL assertion states it yet, because release 1.3 allows no
  RTL change beside R32's.
- The ECO stage's own random check of the patched netlist never draws a
  parameter write (R54). Sign-off's equiv and ``make eco-equiv`` prove the
  patched netlist. The locked bench cannot run back 255 or a write in the
  update's cycle, so the LMS unit bench covers those at RTL.
- Eleven of the ECO's rerouted nets lie at the minimum spacing beside 15
  through-bus nets (16 pairs), where the bus's own rule asks for twice the
  spacing, against 209 such pairs in release 1.2 (R53).
- One mutant of the estimator's root clock gate survives sign-off's draw
  (102, the hold count stuck non-zero). Release 1.1's other survivor (7, in
  the gate's request) is not among this draw's survivors, which follow the
  changed RTL. The survivor changes clock power only, which no bench can
  see at the ports. An RTL assertion catches it in ``make
  assertion-faults``, but sign-off's mutant runs leave assertions out (the
  run record Mutant survivors).
- The timing models leave the reset pins' bound to the parent (R23), and
  the SRAMs are black boxes in the GDS with typical-only Liberty.
- R18's race cannot show in a zero-delay simulation. The reset assertion
  check covers the structure.
- The half-rate skew loop settles in 477 to 578 visits against about 220 at
  full rate. The half-rate index floors, which the model finds costs no
  accuracy beyond the table's resolution (the viana_tsc plan, Step
  exponents). R2's extreme step exponents are shown by the model only, and
  at the smallest ones the gain and offset loops still ring after 900
  visits.
- The lanes are not fenced (R24). Their outputs meet their budgets.
- The bench has at most twelve runs in sign-off, so the rounding case
  shares the gaps run (``+test=gaps,rounding``). ``make lms-rounding`` also
  runs it alone.

Release 1.2
-----------

Release 1.2 brings partial-load power back under its limit. Release 1.1
drew 56.1% of full-load standard-cell power in partial load, against at
most 55% (R34). A breakdown of each workload's power by unit and kind on
release 1.1's layout (``make power POWER_FLAGS=--breakdown``, ``make
power-breakdown``, and the run record Power by unit and kind) found the
estimator's root clock gate open through all of partial load. Running
estimation asked for it in every part of a slot, although partial load
makes one visit in eight, and its own level of the tree and its 82 leaf
gates took 0.49 mW there, as at full load. The bench and the workloads are
release 1.1's.

What changed, each judged by ``make power`` on a whole layout:

- RTL (one change, ``releases/rtl-1.2.patch`` against release 1.1): the
  visit sequence takes its clock from a gate ahead of the estimator's root
  gate, and running estimation requests the root gate only in a slot's
  first part, so the gate closes between visits. Two RTL assertions state
  the rule between visits, and ``make assertion-faults`` plants release
  1.1's request and work rules, each of which stops the partial-load bench
  run. In partial load the estimator's clock fell from 0.55 to 0.17 mW,
  the LMS from 0.22 to 0.15 and the correlator from 0.54 to 0.48 (layouts
  e0 and r1 of the power record).
- The through bus's 1,024 nets between its stages are routed at twice the
  layers' spacing: 0.12 mW less in every workload.
- 48 groups of 18 spare cells (864 cells, 96.6 um2) over the logic, two per
  tile over the estimator, for metal-only changes (the viana_tsc plan,
  Release 1.2).
- A new placement and clock tree at release 1.1's outline, ports, pin
  shapes and order, power grid and SRAM places. The LEF is byte for byte
  release 1.1's (``make lef-check``). The ECO stage holds 10 ps of hold at
  FF.

Two changes were tried and dropped. Moving the estimator's leaf gates
beside its root gate made the tree run a long wire from each gate, and full
load rose by 0.3 mW. A clock gate of its own for the LMS's visit settings
saved 0.045 mW in both loads, less than the spread between two clock trees,
and its equivalence job found no answer.

The ratio is 54.1% (14.86 of 27.49 mW) on the release layout, under the
55% limit, and the aim of 54% is missed by 0.06 points. Idle is 12.5% of
full load and is inside partial load, and the even lanes run in partial
load as in full load, so idle plus half of full load's part above idle is
56.3% of full load. Partial load lies below that mark by what the estimator
saves between visits. The clock tree builder's result moves by about
0.13 mW in every workload between layouts of nearly the same netlist (the
port tree had 43 buffers in one and 90 in another), about 0.2 points of the
ratio.

Releases 1.0 and 1.1 stay buildable. ``make release-1.1-layout`` rebuilds
release 1.1's layout from the checkout (release 1.0's, then its ECO, with
``LAYOUT_VERSION`` selecting each release's layout steps) and holds both
final DEFs to the released ones. ``make release-1.0`` and ``make
release-1.1`` rebuild and sign off each release from its own commit's files
(outside CI, and release 1.1's own checks fail on its partial-load ratio, as
released). In release 1.2, sign-off's ``[frozen]`` section held ports,
pins, pin order and outline against release 1.1's rebuilt layout.

Run 23 is ``make signoff SIGNOFF_FLAGS=--record`` on a clean clone of
commit 40f5fce. It ended SIGNOFF PASS with 29 checks, and its
``runs/signoff.csv`` is commit e457092, which is release 1.2. The release
run, run 24, is ``make signoff SIGNOFF_FLAGS=--release`` on a clean clone
whose ``build/`` started empty. It ended SIGNOFF PASS with the release
bars: 30 checks passed, record 21 of 21 equal, and antenna, rebuilt, levels
and faults with nothing to judge. Every own check passed. Run 22 is the
same sign-off in the main checkout, and all three built the same final DEF
(the run record of runs 22 to 24). The commits after e457092 change only
documents and pictures.

Release 1.1
-----------

Release 1.1 rounds the estimator's three LMS updates to the nearest step,
``rnd(R, mu)`` with ties away from zero, where release 1.0 shifted with
``R >> mu``. The floor left every estimate resting up to one step below its
true value (above, for GAIN), so a channel's OFFSET could rest up to 0.5
input LSB from its true offset at the reset exponent, against the corrected
word's quarter-LSB resolution (R25). The reference model now finds each
settled error symmetric about zero, with a mean of -0.004 LSB of offset at
the reset exponents against -0.26 at release 1.0 (the run record Run 18:
the LMS rounding in the model and the bench).

The change is one RTL patch, ``eco/lms_rounding.patch``, built as a
functional ECO on release 1.0's routed layout (the run record Run 18: the
release 1.1 ECO on release 1.0's layout). The release had no spare cells,
so the ECO placed new cells in free sites and routed them on every signal
layer: an all-layer ECO, not a metal-only one. It added 1,045 cells,
removed 141, gave 54 released cells the SLVT cell of the same footprint in
place, moved none and rerouted 1,772 nets. The outline, ports, pins, power
grid, SRAM placement and clock tree are release 1.0's, and sign-off's
frozen check held them against release 1.0's final DEF, which the flow
rebuilds byte for byte from the checkout.

``make test`` runs the rounding case on the RTL and on release 1.0's RTL,
where it must fail (``make lms-rounding``), and the unit bench of the LMS
update on the RTL and on release 1.0's unit, which must fail (``make
lms-step``, ``make lms-step-fault``).

Run 19 is ``signoff run --record`` on a clean clone of commit 617e53b,
after ``make views scan`` there, beside ``make own-checks``. It ended
SIGNOFF PASS with 29 checks passed, among them frozen (7 of 7 items, with
the 141 removed cells excepted), equiv against the new synthesis and rtl
against ``rtl/``. Its ``runs/signoff.csv`` is commit d52b74c, and release
1.1 is commit 981bc50. The release run, run 20, is ``make signoff
SIGNOFF_FLAGS=--release`` on a clean clone of that commit whose ``build/``
started empty. It ended SIGNOFF PASS with the release bars: 30 checks
passed, record 21 of 21 equal, and antenna, rebuilt, levels and faults with
nothing to judge. Every own check passed there but the partial-load ratio
(56.1% against 55%, R34, see Release 1.2), so ``make signoff`` ended with
that failure named after sign-off. Run 21 rebuilt release 1.0 with ``make
release-1.0`` and signed it off again (SIGNOFF PASS, record 21 of 21, final
DEF equal to the released one). The run record of runs 19 to 21 holds their
report lines. The commits after 981bc50 change only documents, pictures and
generated tables, and add one test of the ECO's target script to ``make
ci`` (``make eco-target-fault``).

Release 1.0
-----------

Release 1.0 is the block at commit a31b496. ``make release-1.0`` rebuilds
and signs it off from that commit's files in ``build/release-1.0``, and
``make release-1.0-layout`` rebuilds only its layout from ``rtl/`` with the
release 1.1 patch taken back. Its release run, run 17, is ``make signoff
SIGNOFF_FLAGS=--release`` on a clean clone whose ``build/`` started empty,
and it ended SIGNOFF PASS with the release bars. 29 checks passed, among
them record (21 of 21 figures equal to ``runs/signoff.csv``, which run 16,
``--record`` on a clean clone of a414070, wrote), and frozen, antenna,
rebuilt, levels and faults had nothing to judge. The run record of runs 16
and 17 holds both runs. The commits between it and the work on release 1.1
change only documents, pictures and the integration tables' generator.

Release 1.0 closed sign-off at 1.0 GHz at SS with the outline frozen as a
goal, the power ratios on extracted parasitics with idle as the
specification defines it, sign-off power and IR drop at full load, a hold
margin that sign-off keeps (the ECO stage's input margin), a working ECO
stage, the timing exceptions listed and shown to hold no path within one
clock, hand-off views with an SDC for each mode, the integration notes, and
the bench at 3 and 7 taps.

RTL freeze
----------

The RTL was first frozen at commit 4afdb90, after the sign-off pass of run
8. A second review of the plan then found three faults that no ECO could
mend, because they change the sample path's widths and the reset
synchronizers (R17, R18 and R20 of the viana_tsc design review). The offset
was subtracted in whole LSBs only, half rate applied twice the delay
correction, and the asynchronous reset assertion could overwrite a
coefficient word. The freeze was lifted for those fixes and for two power
changes that half rate needed (the odd channels' input registers and a gate
for the odd lanes), and the block was rebuilt from synthesis.

The RTL is now frozen at commit 81a4016. The outline, recomputed by
``flow/floorplan.py`` from that synthesis at 53%, is a die of 144.882 x
173.88 um (25,192 um2) with a core of 142.722 x 171.72 um (24,508 um2),
placed at 55.2%. Later RTL changes need a reason from a report, a review or
a failing test, and go in as an ECO: a script on the frozen database, with
any RTL change as a patch in ``eco/``. Since then, concurrent assertions
were added to three RTL files (commit 7360c69). They change no logic, and
synthesis gives a byte-identical netlist.

Release 1.1's one RTL change, ``eco/lms_rounding.patch``, went in so. Its
header gives the reason and the records it rests on, ``rtl/`` holds the
patched RTL, and the layout is release 1.0's with a functional ECO
(``flow/patch.tcl``, the viana_tsc plan, Release 1.1 ECO, and the run
record Run 18: the release 1.1 ECO on release 1.0's layout). Under the ECO,
``make eco`` runs that stage on release 1.0's final layout. With
``ECO_START=`` (empty) the flow builds ``rtl/`` from synthesis instead, with
release 1.0's ECO stage below.

Release 1.0's ECO stage (``make eco`` with ``ECO_START=``) repairs on the
routed database what misses on its extracted wires: setup, slew and load,
hold below 6 ps on any endpoint, and hold below 11 ps on the paths from a
data or scan input (the margins that keep sign-off's 5 ps, from the run
record Timing correlation and the hold margin). A round cuts the port pins
back to the die first (R21), adds only what misses, and reroutes the nets
of new, resized or moved cells. A round on a database that meets timing is
forced with ``ECO_SETUP_MARGIN`` or ``ECO_HOLD_MARGIN`` (ps) on make's
command line, as in run 14.

Continuous integration time
---------------------------

Clean clones passed ``.ci/run`` with an empty ``HOME`` on the 15-core
machine, beside other runs that kept it loaded unless the last column says
otherwise.

.. list-table::
   :header-rows: 1

   * - Commit
     - Time
     - Conditions
   * - 2513472
     - 18 min 38 s
     -
   * - 981bc50
     - 18 min 5 s
     - release 1.1's commit, the one of its release run
   * - 7e08bef
     - 16 min 55 s
     -
   * - 981a8ac
     - 16 min 17 s
     - adds ``make eco-target-fault`` to ``make ci``
   * - 87e5a2a
     - 26 min 5 s
     - release 1.2, beside the record and release runs
   * - a37f4a8
     - 18 min 9 s
     - release 1.2, after the release run
   * - 34d6656
     - 29 min 10 s
     - release 1.3, with CI's parts in sequence, beside the record run; a
       profile of the same sequence took 32 minutes on a lightly loaded
       machine
   * - 73a656c
     - 8 min 12 s
     - the function tests beside CI's three parts (since commit 8c4df33),
       beside the release run
   * - e631591
     - 14 min 26 s
     - beside ``make release-1.1``
   * - faf72bb
     - 8 min 23 s
     - an otherwise idle machine
