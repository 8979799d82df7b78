viana_tsc design review
=======================

The first plan was reviewed against the requirements before any design work,
in three independent passes: ordinary operation; limits, errors and mode
changes; and the budgets. Each finding below gives the failing case that was
shown, its severity, the fix now in the plan and the specification, and the
test or run that covers it. Where a cover is partial, the row says what it leaves out.

.. list-table::
   :header-rows: 1
   :widths: 5 35 8 30 22

   * - ID
     - Failing case
     - Severity
     - Fix
     - Covered by
   * - R1
     - Open-loop estimator: with ``d`` taken from raw samples, a channel 3 LSB
       above the reference gave a constant running sum, and offset, gain and
       delay code integrated until they saturated.
     - high
     - The correlator reads the corrected lane outputs, with the reference
       delayed to match the pipeline.
     - Reference model closed-loop runs (``model/convergence.py``): every
       estimate within one code, 0.5% and 1 LSB after about 290 visits. Bench
       run ``test=convergence`` (800,000 cycles, injected errors on several
       channels): final registers equal the model's and lie within tolerance
       of the true values.
   * - R2
     - Offset update sign: subtracting the offset's running sum is positive
       feedback once the loop is closed; rounding the per-visit mean to whole
       LSBs left a 0.5 LSB residue.
     - high
     - Each update's sign drives its running sum to zero (offset adds, gain
       subtracts); OFFSET keeps 7 fraction bits; stable step range given.
     - ``model/convergence.py`` swept the exponents and found 18-20, 14-17
       and 11-13 stable (plan, Step exponents). The bench's convergence run
       uses the reset exponents only; the smallest and largest stable
       exponents are covered by the model alone.
   * - R3
     - Synchronous reset behind closed clock gates: a reset in idle gave no
       edge to gated registers, so outputs and trims could be unknown.
     - high
     - Every gate enable is forced on while its domain's reset is asserted;
       lanes reset to the pass-through set.
     - ``make reset-x`` (four-state, no control output unknown in or after
       either reset; fails on its planted fault). Bench run
       ``test=core_reset``: reset in idle followed by valid words checked
       from the first cycle.
   * - R4
     - Core reset during a config handshake: a reset value went out as a
       normal response, and a short reset could re-run the request.
     - high
     - Response register resets to ABORTED; the core's reset state is held
       toward the config side until seen; the core waits for the request
       line to fall after reset.
     - Bench run ``test=core_reset``: twelve requests in flight at -60 to +55
       ns around a core reset, reads and writes, exactly one response each;
       it found a write re-run after a three-edge reset, fixed in the
       crossing.
   * - R5
     - Power ratios against the through bus: about 2 mW of bus power in
       every workload put idle near 20% and partial load near 59%.
     - high
     - Root-level gates for the lane array and the estimator, gated SRAM
       clocks, port registers behind a running flag, SLVT only where needed.
     - Power of the three workloads by ``scripts/power_ratio.py`` on the
       bench's activity (README, Targets); sign-off power of full load in run
       9.
   * - R6
     - No packet framing: a truncated packet or unknown operation misaligned
       the parser, and later words landed as writes.
     - medium
     - ``last`` on both streams; a malformed packet is discarded up to its
       ``last`` word and answered with an error.
     - Bench run ``test=config``: truncated, over-long and unknown-op
       packets, each followed by a good packet that succeeds.
   * - R7
     - Ports accepting transfers in reset: ``cfg_in_ready_o`` stayed high one
       edge into a config reset; a core reset dropped through-bus traffic.
     - medium
     - Ready and valid forced low by the asynchronously asserted internal
       reset; the through-bus stages have no reset.
     - Bench run ``test=config_reset`` (ready and valid low in the cycle the
       reset falls); ``test=core_reset`` checks every through-bus word during
       core resets.
   * - R8
     - Valid gaps: lanes next to a gap took neighbours from an invalid or
       stale word, and no rule let a model match.
     - medium
     - Valid-low words enter the window as zeros; each output carries its own
       word's valid.
     - Bench runs ``test=gaps`` (model case, word by word) and
       ``test=datapath`` (formulas, with gaps).
   * - R9
     - Update cycle not fixed: trim step, offset change and tap swap of one
       channel landed on different cycles.
     - medium
     - Every change of a channel takes effect ``K`` cycles after the visit's
       last word; the trim leads by a programmable latency.
     - Bench run ``test=trim_step`` (model case, outputs bit-exact across the
       trim steps, ``T_lat`` = 5) and ``test=datapath`` (trims at ``T_lat``
       0, 5 and 15).
   * - R10
     - Two writers: the LMS and a configuration write could change the same
       register in one cycle, with an OK response for a lost write.
     - medium
     - Writes of channel parameters are accepted only for a frozen channel
       or with estimation paused, and start the loader; else REFUSED.
     - Bench run ``test=config``: REFUSED while estimating, OK when frozen,
       with the lane outputs checked against the new taps.
   * - R11
     - Sizing step: a tap costs about 800 cells per lane, so a pair of taps
       moves the block by about 12,800 cells; tree and repair add about 4,500.
     - medium
     - All three TAPS values are synthesized before TAPS is set.
     - Run 1 (``runs/01_trial_synthesis.rst``): 34,783, 46,811 and 60,423
       cells at 3, 5 and 7 taps.
   * - R12
     - Sum stage at 7 taps came to about 1,015 ps at SS against 1,000.
     - medium
     - Two sum stages at 7 taps, latency nine cycles.
     - ``TAPS = 5`` has one sum stage, which meets timing in run 9. The two-
       stage sum at 7 taps is simulated by ``make bench-taps``
       (``runs/13_tap_counts.rst``): every bench run passes at 7 taps on the
       model's cases, with latency 9, and a planted fault in the second
       stage fails. Its timing was estimated only in synthesis (run 1).
   * - R13
     - Through-bus stage one gated by its own valid would put a port on a
       clock-gate enable and break the port-register skew window.
     - medium
     - Stage one ungated; stage two's data gated by stage one's valid.
     - Sign-off clocks check in run 9: port registers within 10.1 ps of the
       mean arrival (window 30 ps). ``scripts/clock_gating.py`` leaves the
       through-bus flops out of the block's own.
   * - R14
     - SRAM power: the macros' Liberty charges energy on every clock edge, so
       free-running SRAM clocks showed about 2.8 mW each.
     - medium
     - SRAM clocks gated in the wrappers on the access request.
     - Sign-off power in run 9: 8.26 mW for the five SRAMs, of which 7.5 mW
       is the 1.5 mW per macro that sign-off adds, so each macro's own
       Liberty figure is about 0.15 mW (an estimate: the view is typical
       only).

Second review
-------------

A second reading of the plan against the requirements raised six more
cases. Each was turned into a directed check and run on the design as it
stood (the RTL of the first sign-off pass) before anything was changed. Three
failed and were fixed in the design and the specification; three passed and
the design was left alone.

.. list-table::
   :header-rows: 1
   :widths: 5 35 8 30 22

   * - ID
     - Failing case
     - Outcome
     - Fix
     - Covered by
   * - R15
     - Lane clock gates follow valid and the rate, so a coefficient load to
       a lane stopped at half rate, or to any lane in idle with estimation
       paused, might be lost while the write reports success.
     - held
     - None needed: shadow writes and swaps open the lane array's root gate
       and the lane's own tap gates whatever the valid and the rate.
     - Bench block ``gated_loads`` (run ``mode_and_loads``): a frozen odd
       channel written at half rate filters with its new taps after the
       return to full rate; writes in idle are in use on the first valid
       word. Passed before and after the changes below.
   * - R16
     - A visit's pending update could overwrite a DELAY write accepted for a
       channel frozen after the visit ended, leaving the channel frozen at
       the estimator's value.
     - held
     - None needed: a parameter write waits for the loader and for a visit
       end in progress, so it always follows the visit's own update. A write
       cannot even reach the core before ``m + K``, because the response to
       the freeze takes 55 to 60 cycles.
     - Bench block ``override_sweep``: DELAY writes from 3 cycles before to
       103 cycles after a visit's last word, the register and the taps in
       use keep the written value. Passed before and after.
   * - R17
     - At half rate the taps are twice as far apart, so the same table entry
       delays twice as much and a channel corrected at full rate is left
       with an equal error of the other sign.
     - fixed
     - DELAY is a time in both rates. At half rate the entry index is
       ``(DELAY + 32768) >> 9``, and a rate change reloads all eight lanes
       and switches rate and taps on one word before it is answered.
     - Bench block ``mode_taps``: failed on the earlier RTL (lane 2 off by
       the doubled delay), passes now; ``model/half_rate_delay.py``: a 7.8
       ps skew stays within 0.5 ps across a switch (8.35 ps with one index).
   * - R18
     - The asynchronously asserted reset reached the data inputs of
       synchronously reset registers and clock-gate enables, so one edge
       could take some address bits cleared and a write enable set, and
       overwrite an unrelated coefficient word.
     - fixed
     - Both reset synchronizers are plain flops, so assertion is
       synchronous. Only the config handshake outputs are forced low by the
       pin, and the SRAM gates stay closed in reset.
     - ``scripts/reset_assertion.py`` on the netlist: fails on the earlier
       synthesis (asynchronous synchronizer flops) and passes on the new
       one and on the final netlist. Bench block ``reset_coefficients``
       (core resets at three phases around a coefficient write, every other
       entry unchanged) passes on both RTL versions, because a zero-delay
       simulation cannot show the race.
   * - R19
     - A rate change in the middle of an odd channel's visit could stall the
       visit sequence or store a history word of zeros against the
       reference.
     - held
     - None needed: a MODE write abandons the slot and discards its sums,
       and the sequence restarts with channel 0. With R17 the restart
       follows the response.
     - Bench block ``mode_abandon``: no visit counted and channel 3's sums
       unchanged by the abandoned visit, then 0, 2, 4, 6, and channel 3
       visited again after the return to full rate. Passed before and after.
   * - R20
     - ``x'`` kept no fraction bits, so only whole LSBs of offset were
       subtracted and a channel half an LSB off moved between two codes
       forever.
     - fixed
     - ``x' = 4x - rnd(OFFSET, 5)`` in quarter LSBs (15 bits); the lane's
       multiplier forms three rows on five-bit parts of the operand and
       sums each row over the taps in the next stage, which keeps the
       stages within the cycle.
     - Bench block ``offset_fraction`` (OFFSET of 64, 32, 16, -16 and -64 on
       a ramp with both limits): failed on the earlier RTL, passes now;
       ``model/offset_settling.py``: offsets of 1/8 to 1/2 LSB settle with no
       movement (the whole-LSB rule alternates).

Closure findings
----------------

Reading the signed-off layout for hand-off raised four more findings against
the implementation and its views. None changes the RTL.

.. list-table::
   :header-rows: 1
   :widths: 5 35 8 30 22

   * - ID
     - Finding
     - Outcome
     - Fix
     - Covered by
   * - R21
     - The floorplan placed each port pin centred on the die edge, half
       outside the die. A detailed route on the routed database then
       dropped port nets wherever it reworked the edge, untouched ones too,
       which is why the ECO stage's forced repair once left port nets open.
     - fixed
     - An ECO round cuts every port pin back to its part inside the die
       before anything is routed; the round runs in the normal flow (R22),
       so the released pins lie inside the die.
     - Forced round on run 13 (run 14): router 0 violations, sign-off
       routing and LVS pass; the release run's routing and LVS.
   * - R22
     - Input ports' hold at FF read 5.3 ps better in the flow than at
       sign-off, because sign-off takes the port budgets' reference register
       for each corner alone and the flow for three corners at once. Run 13
       passed with +3.0 ps on ``scan_in[14]``.
     - fixed
     - The ECO stage keeps 11 ps of hold on the paths from each data and
       scan input (6 ps on register paths) on its extracted wires; three
       delay cells on run 13's layout.
     - ``make correlation`` and the timing correlation record; sign-off
       hold +7.7 ps at FF on run 13's layout with the round.
   * - R23
     - The hand-off timing models turn the reset pins' bound into an
       ordinary clocked setup check, 192 ps (``rst_n``) and 78 ps
       (``cfg_rst_n``) more lenient at SS than the block's constraint.
     - held
     - The integration notes ask the parent to constrain both resets
       itself.
     - ``make view-timing`` (run 15).
   * - R24
     - No fence holds the lanes, so the placer built eight compact blocks in
       three rows, and the western lanes' corrected samples run more than
       100 um to the DSP pins on the east edge.
     - held
     - None: those paths meet their budgets at every corner. A respin that
       tightens the DSP budget would fence the lanes in east-west stripes.
     - Sign-off's slack check on every run since run 8; the placement
       picture in the plan.

Release 1.1
-----------

Release 1.0's open list named a bias left by the estimator's updates. It was
shown as a failing case on release 1.0's RTL and fixed in release 1.1, whose
only RTL change is ``eco/lms_rounding.patch``.

.. list-table::
   :header-rows: 1
   :widths: 5 35 8 30 22

   * - ID
     - Failing case
     - Outcome
     - Fix
     - Covered by
   * - R25
     - The LMS updates shifted the running sums with ``R >> mu``, which
       rounds toward minus infinity, so an estimate stopped only where its
       running sum lay between zero and one step: OFFSET and DELAY rested
       below their true values and GAIN above. Bench case ``rounding`` on
       release 1.0's RTL: channel 1's OFFSET stays at 0 against a true
       offset of 0.45 LSB (58), and five OFFSET and six GAIN registers
       settle outside the model's band.
     - fixed
     - ``rnd(R, mu)`` in the three updates (interface, LMS update), release
       1.1, by the ECO patch ``eco/lms_rounding.patch`` to ``tsc_lms``.
     - Bench case ``rounding`` (run ``gaps,rounding``, 440,000 cycles):
       final registers equal the model's, OFFSET within 3/8 LSB and GAIN
       within 60 of the true values. ``make lms-rounding``, part of ``make
       test``: passes on the RTL and fails on channel 1's OFFSET with the
       patch reversed. ``model/rounding_sweep.py`` in ``make model-checks``:
       settled errors symmetric about zero at the reset exponents and at
       both ends of the converging range, and not under ``R >> mu`` (plan,
       Step exponents).

Release 1.1 ECO review
----------------------

The ECO that rounds the LMS steps (``round_shift`` in ``tsc_lms``) was
reviewed against the LMS update, the Trim sequencer and the Conventions of
the viana_tsc interface, by cases worked through the patched RTL. A row
whose case passed names what was run. ``make lms-step`` is the unit
testbench of ``tsc_lms`` that most rows cite. It checks DELAY, GAIN, OFFSET,
TRIM and trim_limit after 2,776 updates against the interface's rules, and
``make lms-step-fault`` runs it on release 1.0's ``tsc_lms``, which must fail
(2,928 mismatches).

.. list-table::
   :header-rows: 1
   :widths: 5 35 8 30 22

   * - ID
     - Case
     - Severity
     - Fix
     - Covered by
   * - R26
     - Limits of R and mu. ``round_shift`` against ``rnd`` for every mu
       from 0 to 31, with R at -2**31, 2**31-1, 0, +-1, the ties
       +-2**(mu-1) and their neighbours, three and about five half steps of
       either sign, and the step clamp's edges. Examples: ``rnd(2**31-1, 31)`` = 1,
       ``rnd(-2**31, 31)`` = -1, ``rnd(+-2**30, 31)`` = +-1 (ties),
       ``rnd(-2**(mu-1), mu)`` = -1 and ``rnd(-2**(mu-1)+1, mu)`` = 0. The
       round-up bit is set only for mu of 1 or more, where the floor shift
       is at most 2**30 in magnitude, so the addition cannot overflow. At
       the port the sums lie within -2**30 to 2**30-128 (skew, gain) and
       -2**22 to 2**22-128 (offset), so the 32-bit limits are never reached.
       Passed.
     - none
     - None needed.
     - ``make lms-step``: each field on its own exponent, every exponent,
       18 shapes of R and random sums. The function alone was also
       simulated on 65,422 values, and with its clamp proved equal to the
       Conventions' formula over all 2**37 inputs by equivalence of its
       synthesized netlist. The floor rule fails both. Neither of these
       two is in the repository.
   * - R27
     - Saturation. The clamp to 18 bits comes after the rounding. With
       R = 131071 * 2**mu + 2**(mu-1) the floor gives 131071 and ``rnd``
       131072, which is clamped to 131071. Any step of 65,535 or more in
       magnitude takes DELAY, GAIN and OFFSET to their limits from any
       value, so the clamp never shows in a register. The 19-bit sums
       after the clamp stay within -163,840 to 196,606. At the limits,
       sums of half a step (mu 19, 16 and 12) leave DELAY 65,535 at 65,535,
       take GAIN from -32,767 to -32,768 and OFFSET from 32,766 to 32,767
       (release 1.0 moved neither). R_skew = -1 leaves DELAY 1 at 1
       (release 1.0 gave 0). Sums of minus half a step at DELAY 0,
       GAIN 32,767 and OFFSET -32,768 saturate under both rules. Passed.
     - none
     - None needed.
     - ``make lms-step``: the clamp-edge shapes at every exponent, the
       register presets at both limits and their neighbours, and the three
       named updates at the limits.
   * - R28
     - Frozen and quiet channels. The patch touches neither
       ``pipe_frozen`` nor the field gates, and the frozen updates, with steps
       up to the clamp, left every register and trim_limit as they were. ``rnd(0, mu)`` = 0 at every mu. ``rnd(-1, mu)`` = 0 for mu of 2
       or more, where release 1.0 gave -1. At mu = 1, -1/2 is a tie and
       gives -1 under both rules. The sums that leave a parameter in place
       change from 0 <= R < 2**mu to -2**(mu-1) < R < 2**(mu-1) (-2,047 to
       2,047 at the reset mu_off of 12). Release 1.0 moved a channel whose sum lay
       slightly below zero by one code at every visit until the sum turned
       non-negative, so each estimate came to rest up to a step below its
       true value. At 1.1 a small sum of either sign leaves the parameter
       in place, and the estimate rests within half a step on either side.
       At mu = 31, release 1.0 moved every negative sum by one code per
       visit (a one-way drift), and 1.1 moves only at R = -2**30 (skew
       and gain). Passed.
     - none
     - None needed.
     - ``make lms-step``: every fifth update of the exponent sweep frozen
       (153), about one random update in ten with random freeze bits, and R of 0
       and +-1 at every exponent. The settled error over a sweep of true
       values is the model's, not run in this review.
   * - R29
     - Configuration writes. The step registers take ``context_mu_*`` at
       ``update_valid`` as in release 1.0, and the context copy still holds
       from the visit end until the load stage. Case: STEP changed from 2
       to 3 on the cycle after the visit's last word, update four cycles
       later with R_skew = 6, R_gain = -6 and R_off = 10. DELAY, GAIN and
       OFFSET moved by +2, +2 and +3 (mu 2; mu 3 would give +1 each). The
       next update used mu 3. Parameter writes still wait for
       ``update_busy`` to fall in the register file, which the ECO does not
       change. Passed.
     - none
     - None needed.
     - ``make lms-step`` (the STEP case). A copy of ``tsc_lms`` whose skew
       step takes the STEP input directly failed it.
   * - R30
     - Trim sequencer. The rounded step is the floor step or one code more,
       so a trim decision changes only where DELAY plus the floor step
       lands on ``hi * 256 + 255`` or ``lo * 256 - 1``. DELAY 49,405 with
       2.5 codes up (mu 19) reaches 49,408. Its integer part 193 is above
       hi = 192, so TRIM goes from 32 to 31 and DELAY to 41,216, where
       release 1.0 stopped at 49,407 with no trim. DELAY 16,385 with 1.25
       codes down reaches 16,384 and no trim follows, where release 1.0
       reached 16,383 and stepped TRIM to 33 and DELAY to 24,575. DELAY
       16,384 with R_skew = -1 stays, where release 1.0 trimmed up. The trim
       compares DELAY after the LMS update, so these follow the
       specification. Passed.
     - none
     - None needed.
     - ``make lms-step``: the three named cases, with random trim ranges,
       DELAY values and TRIM codes. Release 1.0's ``tsc_lms`` fails all
       three.
   * - R31
     - Timing. Only the step registers' next state changes. The stages
       (add, trim and load), ``APPLY_LEAD`` = 46, the loader's wait and
       K = 48 are as in release 1.0, and the ECO adds or removes no
       register. The round-up bit lengthens the path into the step
       registers, which is now the block's worst at SS. In the ECO stage's
       log for this RTL, setup WNS at SS went from +20.9 ps (release 1.0's
       layout) to +9.0 ps at ``u_lms.offset_step[5]``. That is below the
       stage's own 10 ps margin after its three rounds, though still
       positive. The synthesis estimate's worst path now ends at
       ``u_lms.gain_step[14]``. It starts at the register read address,
       through the running sums' select. Cells went from 50,642 to 51,000
       and area from 11,976.8 to 12,017.4 um2.
     - low
     - Nothing for release 1.1 if sign-off's setup check passes at SS. The
       path from the read address into the step registers is false in
       function, because those registers load only while the select follows
       ``update_channel``. A timing exception for it would break the ECO's
       promise of no exception change, so it is left to a later release.
     - The ECO stage's timing reports, read and not rerun. Sign-off's slack
       check on the ECO layout passed in run 18: worst SS setup +21.9 ps on a
       released path from ``u_history.visit_write`` (release 1.0: +27.8 ps),
       whose start register also drives the new logic; the step registers
       are not among sign-off's 15 worst SS paths.
   * - R32
     - Found while checking the trim, present in release 1.0 and not caused
       by the ECO. TRIM_CTRL lo 0, hi 100, back 200, DELAY 38,477 (integer
       part 150), TRIM 32, zero sums. The interface, the model and the
       bench's own model give TRIM 31 and DELAY
       ``max(38,477 - 51,200, 0)`` = 0. The RTL gives DELAY 77, because it
       keeps the fraction when the integer part is below back. This can
       only happen when back is at least hi + 2 (the reset values are 192
       and 32).
     - low
     - Fixed in release 1.3 (commit de8c55a, ``releases/rtl-1.3.patch``):
       ``delay_trimmed`` is 0 in that branch where the integer part is below
       back, so a step down gives ``max(D - back * 256, 0)``. The change
       reaches release 1.2's layout by a metal-only ECO on its spare cells
       (R45 to R56). Releases 1.0 to 1.2 keep the fraction.
     - ``make lms-step LMS_STEP_ARGS=+back_above_hi``, in ``make test``:
       PASS (2,931 updates). ``make lms-step-back-fault``: release 1.2's
       unit fails it (140 mismatches). ``make trim-back``: the bench's trim
       case with back above hi passes on ``rtl/``, and release 1.2's RTL
       fails it on four final DELAY reads. The bench's config run takes the
       same case (``+test=config,trim_step +cases=tests/cases/trim_back``),
       so that sign-off's bench and gate-level runs hold it: in runs 28
       and 29 bench 16 of 16, gatesim 24 of 24 (the synthesized netlist and the
       ECO's final netlist), equiv and rtl passed (R45 and R46 give this
       review's own runs).
   * - R33
     - Lint. The simulator's lints, widths included, on ``tsc_lms``
       report nothing for the new function before or after the
       patch. The only message is the file's missing time unit. Passed.
     - none
     - None needed.
     - Lint run in this review, not in the repository.
   * - R34
     - Found by the own checks on the ECO layout (run 19). The partial-load
       ratio rose from 54.1% to 56.1%, against at most 55%. Partial load is
       unchanged (15.45 mW); full load fell from 28.58 to 27.55 mW. In the
       full-load case, channels 3 and 5 carry no injected skew. Under
       release 1.0's floor their DELAY stepped from 0x8000 to 0x7FFF on the
       first small negative sum, which moves the lane from entry 128, the
       pass-through filter, to entry 127, where every tap is non-zero. Under
       ``rnd`` they stay at 0x8000, their side taps stay zero, and their
       multiplier rows toggle 22 to 33% less. Release 1.0's pass rested on
       that bias.
     - medium
     - Not fixed in release 1.1, which allowed no other RTL change. Fixed in
       release 1.2 by spending less in partial load, with the workloads
       unchanged: the power breakdown of release 1.1's layout found the
       estimator's root clock gate open through all of partial load,
       because running estimation requested it in every part of a slot; its
       own level of the tree and its 82 leaf gates took 0.49 mW there. The
       visit sequence now has its own gate ahead of the root, and the root
       gate is requested only in a slot's first part, so it closes between
       visits. The through bus's wires between its stages are also routed at
       twice the spacing (0.12 mW less in every workload).
     - ``make power`` in the own checks of every ``make signoff``, on the
       final layout's extracted TT parasitics (``runs/23_power_breakdown.rst``
       and ``runs/24_release_1_2.rst``); RTL assertions on the gate between
       visits, each seen to fail on a planted copy of release 1.1's rule in
       the partial-load bench run (``make assertion-faults``).

Release 1.2 review
------------------

The release 1.2 change (the estimator's root gate closed between visits,
the spare cells and the through bus's spacing) was reviewed by a session
that had no part in it, by cases worked through the RTL and the layout. For
the RTL cases a bench test was added to a copy of the bench, outside the
repository, and run on the new RTL and on the RTL before the change, with
every output port traced at every edge: settle 0 with 256-word visits and
duty 1, 3 and 7, valid gaps, half rate, MODE writes, EST_CTRL.run cleared
and set again, VISIT, STEP, EST_CTRL and TRIM_CTRL writes, register, running
sum, history and coefficient accesses, and parameter writes to frozen
channels, with ``line_ref[0]`` checked against every visit word. Rows R35
to R37 are faults that the change brought into the project's own checks;
the RTL's function at the ports was found unchanged.

.. list-table::
   :header-rows: 1
   :widths: 5 35 8 30 22

   * - ID
     - Case
     - Severity
     - Fix
     - Covered by
   * - R35
     - The floorplan check failed on the placed layout: the 96 spare flops
       are plain ``DFFHQNx1``, and the check allowed only the reset
       synchronizers to be plain (``FAIL scan: 96 flops have no scan twin,
       such as spare_g000_flop_0``). ``make ci`` runs it.
     - medium
     - The check lets ``spare_gNNN_flop_N`` stay plain, with the reason
       beside it (commit 87e5a2a). Spare flops are not scan flops, so that
       ``scripts/scan_shift.py`` still finds every scan flop on a chain.
     - ``make check`` on the release layout: 4,780 passed, 0 failed; its
       fault cases still fail.
   * - R36
     - ``make timing`` (the placement report) stopped on ``check_setup``,
       which lists the spare flops' tied-low clock pins as unclocked.
     - low
     - The report leaves out a list of unclocked pins that holds only spare
       flops' clock pins; a list with any other pin, or any other warning,
       still stops it.
     - ``make timing`` on the release layout passes; the filter, run by
       hand on a list with one other register, stopped as before.
   * - R37
     - ``make lms-step`` left the LMS's new ``root_clk`` unconnected, so
       the visit sequence took no clock: ``LMS-STEP FAIL (6 mismatches in
       2776 updates)``, with STEP written between a visit end and its update.
     - medium
     - The unit bench connects ``root_clk`` to its clock (commit 87e5a2a).
     - ``make lms-step``: PASS (2,776 updates); ``make lms-step-fault`` still
       fails on release 1.0's rounding.
   * - R38
     - Slot start with VISIT.G = 0 and 256-word visits: does the root gate
       pass the edge at which ``line_ref[0]`` and the tag line first capture?
       The first visit word is counted in the first cycle with
       ``repeat_count`` = 0, where ``est_run & visit_part`` is 1, so the edge
       at its end passes.
     - none
     - None needed.
     - Review bench: 67 first visit words a run, 43 after a cycle with the
       gate closed, about 15,900 ``line_ref[0]`` checks without an error.
       Timer on layout r1: ``repeat_count[0]`` to the gate's enable +314.3 ps
       of setup at SS, +151.4 ps of hold at FF.
   * - R39
     - MODE writes while estimating with VISIT.D = 3, with the hold out and
       the gate closed.
     - none
     - None needed: the request opens the gate in the write's cycle, and the
       reload and the mode switch count as work.
     - Review bench: six such writes; traces equal to the RTL before the
       change.
   * - R40
     - Idle entry and exit, restarts and configuration accesses with the
       gate closed: 14 to 15 of 25 register writes a run fell in a closed
       gate. Reads need no clock.
     - none
     - None needed.
     - Review bench, seeds 1 to 7 and 11: traces equal over 84,337 cycles,
       about 22,000 of them with the gate closed while estimating.
   * - R41
     - Registers below the root gate that held between visits (``line_ref[0]``
       and the LMS context copies): can a stale value reach an accumulator,
       a register read or a port? ``line_ref[0]`` is overwritten at the first
       open edge, and the context copies are refreshed for at least 255
       cycles before any visit end.
     - none
     - None needed.
     - Review bench with STEP and TRIM_CTRL written while the gate was closed;
       the bench's own runs gave equal traces on both RTLs and pass.
   * - R42
     - Scan shift through the gates: the sequence gate now hangs on the port
       tree, and its test enable is on the scan-enable tree.
     - none
     - None needed.
     - ``scripts/scan_shift.py`` on layout r1: 10,541 scan flops on 16
       chains, SCAN PASS; ``make scan`` in every release run.
   * - R43
     - Hold at FF and IR drop of the new placement. The reviewer ran
       sign-off's slack and IR checks on layout r1 (ECO stage hold margin
       6 ps): hold +6.05 ps at FF, below release 1.1's +7.7, on
       ``u_through.out_data[115]/QN`` to ``out_data[92]/SI``; IR 0.78%.
     - low
     - The release layout holds 10 ps of hold in the ECO stage (it had been
       raised before the review for this reason).
     - Runs 22 to 24: hold +9.6 ps at FF, IR 0.78% (``runs/24_release_1_2.rst``).
   * - R44
     - Spare cells in the project's counts: the 96 spare flops count as
       own flops without a gate, and the 864 RVT spares in the Vt mix.
     - none
     - None needed; the plan and the README say so.
     - ``make clockgating`` 98.69%, ``make vtmix`` 9.80% SLVT on the release
       layout.

Not run in the review: the convergence run (800,000 cycles), the bench at 3
and 7 taps, the whole ``make ci``, ``make test`` and sign-off, power and
gate-level simulation with the spare cells. Sign-off (with the convergence
run and gate-level simulation), the own checks and CI ran afterwards (runs 22
to 24); the bench at 3 and 7 taps was not run for release 1.2.

Release 1.3 review
------------------

Release 1.3 carries the fix of R32, its only RTL change, into release 1.2's
layout by a metal-only ECO on the spare cells. It was reviewed at commit
9d5cf4a by a session that had no part in the change, by cases worked
through the RTL, the ECO's final netlist and the routed layout. The
gate-level runs took the final netlist with the kit's cell models, whose
RVT models were renamed for the LVT and SLVT cells, without timing. Timing
was read from the hand-off netlist with each corner's SPEF. The review's
benches and scripts are not in the repository. Sign-off figures below come
from a partial sign-off of the ECO layout at that commit (ten checks, not a
numbered run), which the record and release runs repeat.

.. list-table::
   :header-rows: 1
   :widths: 5 35 8 30 22

   * - ID
     - Case
     - Severity
     - Fix
     - Covered by
   * - R45
     - The boundaries of the trim step at gate level. The bench's config
       run with the trim case (``+test=config,trim_step
       +cases=tests/cases/trim_back``) on the ECO's final netlist: integer
       parts back - 1, back and back + 1 at back 254 above hi 100, hi + 1 at
       TRIM 1, back - 1 at TRIM 0 and at TRIM 63, TRIM 63 below lo, and
       R32's DELAY 38,477. 6,208 cycles compared without a mismatch, every
       final read as the model's, BENCH PASS (257 s). Release 1.2's rebuilt
       final netlist fails the same run on the final DELAY of channels 0, 3,
       6 and 7 (0x004D for 0 and 0xFE4D for 0xFE00), as its RTL does in
       ``make trim-back``. Passed.
     - none
     - None needed.
     - Review run on both netlists. Sign-off's gate-level runs take the
       config run with this case in the record and release runs.
   * - R46
     - Back 255 and a parameter write in the update's cycle, which the
       locked bench cannot make (Test cases), and what the proofs left. The
       partial sign-off's equiv proved all 10,551 registers' next states,
       456 outputs and 439 macro inputs of the ECO netlist equal to
       release 1.3's resynthesized netlist, as functions of the register
       values with no reachable state assumed. Its list of unproved points
       is empty. The rtl check proved 7,631 of 10,551 registers of that
       netlist against the RTL, and the 2,920 points left to random runs
       (64 runs of 20,000 cycles, no difference) lie in the lanes,
       correlator, history and loader, none in ``tsc_lms``. Both compare
       only with scan_en and test_mode at 0 and leave out the scan outputs,
       which R50 covers. The two cases therefore hold at gate level as in
       the RTL. Passed.
     - none
     - None needed.
     - ``make lms-step LMS_STEP_ARGS=+back_above_hi`` (back 255 and DELAY
       and TRIM written in the update's cycle), PASS at RTL. equiv and rtl
       in the record and release runs.
   * - R47
     - The gate net ``_056180_`` of release 1.2's netlist, which every
       changed register now takes with its old input through an AND. Traced
       through that netlist and simulated on 8,192 random register values,
       it is ``~rst & (param_write | i <= hi | selected_trim == 0 | i >=
       back)``, with ``i = delay_moved[15:8]`` and the context copies of hi
       and back. In release 1.2 it selects DELAY's upper byte (``i - back``
       or 0), where ``i = back`` gives 0 either way. In the step-down branch
       it is ``i >= back`` and elsewhere 1, so the AND gives release 1.3's
       DELAY[7:0] exactly, and the upper byte needs no change. It was the
       only net of release 1.2 that fitted. Passed.
     - none
     - None needed.
     - Review script on release 1.2's netlist. equiv (R46) proves the
       result.
   * - R48
     - A parameter or MODE write at the update. The next values of DELAY,
       GAIN, OFFSET and TRIM are shared by the channels and take
       ``param_wdata`` whenever ``param_write`` is high, while the updating
       channel's field gates open on the add and trim stages. A review
       bench on ``tsc_lms`` wrote GAIN 0xABCD to channel 2 while channel 4
       was updated. At the add edge channel 4's GAIN and OFFSET took
       0xABCD, at the trim edge its DELAY took 0xABCD and its TRIM 13, and
       at the update_valid and load edges nothing else changed. Release
       1.2's and 1.3's RTL behave alike. Any parameter write, to any channel
       and field, corrupts the updating channel at those edges, not only
       another field of the same channel. Only ``tsc_regs`` prevents it: a
       parameter write is answered only with ``update_busy``,
       ``visit_ending`` and ``loader_busy`` low, and ``update_busy`` lasts
       from the visit end to the load stage. A MODE write's reload waits for
       the same three and never writes DELAY. The ECO touches no net of
       ``tsc_regs`` or of the field gates, and ``_056180_`` is 1 while
       ``param_write`` is high out of reset, so the hold protects release
       1.3 as it did release 1.2.
     - low
     - None in release 1.3, which allows no other RTL change. At the next
       RTL change, an assertion that ``param_write`` never meets the add or
       trim stage, and the LMS unit bench's comment to say any channel.
       Both went in with release 2.0's RTL change. A concurrent assertion in
       ``viana_tsc`` fails when ``param_write`` is high in a cycle in which
       the LMS unit's ``stage_add`` or ``stage_trim`` is high, whatever the
       channels. It changes no logic, and synthesis gives a byte-identical
       netlist.
     - Review bench (not in the repository). No bench or assertion of the
       project checks the hold itself. With release 2.0's RTL change,
       ``make assertion-faults`` runs the bench's mode_and_loads run at the
       1,100 MHz grade's period, which passes on ``rtl/``, and on a copy
       whose register block answers a parameter write while ``update_busy``
       is high (``tests/faults/param_write_hold_lost.patch``), which must
       fail on the assertion. On that copy the override sweep's second write
       lands on the trim edge of channel 4's update. The bench's own checks pass on
       that copy, because the sweep's channels are frozen. At 1.0 GHz no
       run of the locked bench puts a write on those edges with the hold
       taken away, the nearest landing on the load edge. Release 3.0 adds a
       directed case of the project's own outside the locked bench (``make
       param-write-edges``, run by ``make assertion-faults``): it aims a
       DELAY write at an update's add edge and another at the next
       update's trim edge, and fails when either misses its edge. At
       1.0 ns and 0.909 ns it passes on ``rtl/`` and fails on the planted
       fault with the assertion once for each edge.
   * - R49
     - Spare cells' inputs and outputs. The 11 cells taken are 8
       ``AND2x2`` and 3 ``INVx2``. One inverter and then two in parallel
       buffer the gate net to seven of the ANDs. Every input of a taken
       cell is on a signal net, and each was taken off its group's tie
       net, which keeps 14 or 15 other spare inputs. Every tie cell still
       drives loads, no input of the unused spares is open, and their
       outputs stay open. 661 of the 672 spare gates are left, with all 96
       spare flops.
     - none
     - None needed.
     - Review script on the final netlist.
   * - R50
     - Scan shift. No spare took a flop's role, and all 96 spare flops keep
       their tied data and clock pins. The 64 changed registers are scan
       flops whose data pin alone moved, so their scan input and enable are
       untouched. ``scripts/scan_shift.py`` on the final netlist: 10,541
       scan flops on 16 chains, a shift of 1,713 cycles, SCAN PASS, as in
       R42. In the shift mode the timer finds no path through the spares.
       Passed.
     - none
     - None needed.
     - Review run. ``make scan`` in the release run.
   * - R51
     - Hold at FF and setup at SS on the new nets. The worst hold through
       the spares is +65.7 ps, from ``u_lms.delay_moved[7]`` through
       ``spare_g036_and2_0`` to ``u_lms.g_channel[4].delay_value[7]``, and
       through the old loads of ``_056180_`` +93.3 ps. The worst setup is
       +64.6 ps, from ``u_cfg_cdc.request_address[5]`` through the write
       decode, ``_056180_``, the inverter pair and ``spare_g029_and2_0`` to
       ``u_lms.g_channel[5].delay_value[0]``. The ECO stage's own report
       gives +65.6 and +63.9 ps. The slowest new net is the inverter's
       output to three ANDs (81 um, 104 ps slew at SS). The block's worst
       paths do not pass the ECO. The partial sign-off gives setup +29.6 ps
       at SS and hold +9.6 ps at FF, both as release 1.2's run 24. Passed.
     - none
     - None needed.
     - Timer on the hand-off views in this review, both modes. Sign-off's
       slack in the record and release runs.
   * - R52
     - Wiring and layers. 30 nets have new pins (11 of them new) and are
       routed again, and no other net's wiring changed
       (``spare_wires.txt``). The partial sign-off's frozen check gives 0
       cells added, removed, moved or resized and 30 nets rerouted.
       ``scripts/gds_layers.py`` on release 1.2's rebuilt GDS and the ECO's
       GDS passes with 12 layers that differ, M2 to M7 and V1 to V6. M1 has
       the same geometry in other shapes, and no base layer differs (11 s).
       The new wiring is 707 um, the longest net 81 um. The kit has no
       antenna rules, so the new nets' antenna is not checked, by the ECO
       stage or by sign-off.
     - none
     - None needed.
     - Review run of the comparison. ``make gds-layers`` in the own checks.
   * - R53
     - The rerouted nets take twice the spacing, so that the through bus's
       rule of R34 is kept from their side. The router reports it not kept
       at 33 places beside fixed wires (51.4 um of 26 nets written as
       taper). On the final DEF, 11 ECO nets lie at the minimum spacing
       beside 15 through-bus nets (16 pairs), and beside 10 clock nets that
       carry no rule. None lies beside the clock tree's ruled nets. Release
       1.2 already has 209 such pairs between the through bus and other
       nets, and release 1.3 has 225. Sign-off's routing check holds ruled
       nets to the LEF's spacing only.
     - low
     - None for release 1.3, because the rule saves power and 16 short
       neighbours add little to 209. The run record of the ECO stage says
       where the rule is not kept.
     - Review script on both final DEFs (not in the repository);
       ``runs/25_spare_eco.rst``.
   * - R54
     - The ECO stage's own check. ``flow/spare_patch.py`` compares the two
       netlists on 8,192 random values a register, each seeded by its
       net's name. In those values ``param_write`` is never 1, because it
       needs a matching request, address and ready. The gate net was fitted
       on 650 values where DELAY changes and 3,420 where it must pass. The
       final check of the patched netlist, whose comment says the values
       are drawn afresh, draws the same values again, so it finds a wrong
       mapping (``make spare-patch-fault``) but not a gate net that is wrong
       only where the values never go.
     - low
     - Fixed in part: the final check now draws its values apart from the
       fit (commit 0b90673), and still draws no
       parameter write. No equivalence run was added before routing: the
       proofs stand behind the stage.
     - ``make ci`` (``eco-equiv`` on the ECO netlist), sign-off's equiv.
   * - R55
     - The distance rule. ``SPARE_DISTANCE`` is 30 um, stated only in the
       Makefile. It is measured from each gate's place at the mean of the
       pins that it joins, not from the registers that it drives. The
       farthest spare taken was 26.1 um away (``spare_g046_and2_0``), and
       the nets that result reach 81 um. The plan places a group at the
       centre of each 24 um tile with 150 cells or more, but does not give
       the rule or its reason.
     - low
     - Fixed: the plan's Release 1.3 gives the rule, how it is measured
       and why 30 um, with the stage's refusal.
     - ``make spare-patch-fault``: a limit of 1 um is refused.
   * - R56
     - The interface at commit 9d5cf4a still carries R32's caveat. It says
       that releases 1.0 and 1.1 keep the fraction, leaves out release 1.2,
       and asks configurations to keep back at most hi + 1.
     - low
     - Fixed in commit 1dde3b3: the caveat is dropped, the step down is
       stated as the model gives it, and releases 1.0 to 1.2 are named as
       the ones that keep the fraction.
     - Before the record run of release 1.3.

Not run in the review: sign-off in full with the record or release bars,
the whole ``make test`` and ``make ci`` (``eco-equiv`` among them), the
release 1.2 rebuild, the LEF comparison, power and its ratios, IR drop, the
bench at 3 and 7 taps, the convergence run, and any gate-level bench run
other than the config run with the trim case. The LMS unit bench cannot
bind the flat netlist, so its cases ran at RTL only. Crosstalk is not
analysed in this project, and the kit has no antenna rules. The partial
sign-off's equiv, rtl, frozen, slack, routing, DRC and LVS results are to be
repeated by the record and release runs of release 1.3.

Release 2.0 review
------------------

Release 2.0 takes release 1.3's function into a new layout closed at
909 ps, signed off at the requirements' 1.0 GHz and at 1,100 MHz (0.909 ns
at SS) with the port budgets at their absolute delays. Its only RTL change
is R48's assertion. It was reviewed at commit 21e86d7, apart from the work
on the change, by cases worked through the RTL, the bench at both periods,
the final netlists of releases 1.3 and 2.0, and the hand-off views of the
release layout (run 33's a3, rebuilt in ``build/flow/taps5``, final DEF
MD5 93887ade). Timing was read from the hand-off netlist with one corner's
SPEF and the 1,100 MHz grade's SDC in each timer run, and from sign-off's
timing of a3 in run 33. The review's benches and scripts are not in the
repository. Power figures come from ``make own-checks`` on that layout at
the same commit.

.. list-table::
   :header-rows: 1
   :widths: 5 35 8 30 22

   * - ID
     - Case
     - Severity
     - Fix
     - Covered by
   * - R57
     - Latency at 3, 5 and 7 taps. Between release 1.3 and this commit
       ``rtl/`` differs only by the assertion's nine lines in
       ``viana_tsc``, so the lane's pipeline is release 1.3's, with its
       output register in stage 8 (stage 9 with the two sum stages at 7
       taps). ``make bench-taps``, whose runs are fixed
       at ``+period_ns=1.0``, passed all 24 runs with latency 8 at 3 taps
       and 9 at 7, and the planted sum fault failed as it must (4 min). A
       review script ran the same twelve runs of ``design.json`` at
       ``+period_ns=0.909`` at 3, 5 and 7 taps. All 36 passed, with
       ``FIGURE latency_cycles`` 8, 8 and 9, within the limit of 10.
       Passed.
     - none
     - None needed. ``make bench-taps`` takes no period, so the 1,100 MHz
       grade's runs at 3 and 7 taps are the review's only.
     - ``make bench-taps`` at 1.0 ns. Sign-off's bench in the 1,100 MHz
       grade (``make test``) at 5 taps.
   * - R58
     - Each reset alone at 0.909 ns. The core_reset and config_reset runs
       passed at ``+period_ns=0.909`` at 3, 5 and 7 taps (in R57's runs),
       as at 1.0 ns. In core_reset, rst_n falls in traffic for 3, 11 (with
       30% valid gaps) and 30 cycles, with valid words from the last cycle
       in reset on. The sample path is compared with the formulas except
       in the two edges after rst_n falls. Trims, reference select and
       ``dsp_valid_o`` must hold their reset values from the third edge,
       and the through bus must be exact in every cycle. Twelve requests
       with the reset from 60 ns before to 55 ns after their last word
       were answered alike at both periods: CORE_RESET three times,
       ABORTED six times and OK three times. A write sent in the first
       ``cfg_clk`` cycle after rst_n rises was answered CORE_RESET at both
       periods, and the bench checks that it had no effect. In
       config_reset, cfg_rst_n falls mid-packet, mid-response under
       back-pressure, inside a response and at five offsets of a write in
       the core, with ready and valid low 0.05 ns after it falls and the
       sample path compared throughout. A packet from the first cycle
       after the reset was answered OK. Two cases are not reached. No
       request reaches the core in its first cycle out of reset, because
       the first one after rst_n rises is turned away by the config side.
       The five cut writes all took effect at both periods, so a write
       dropped by the config reset is not exercised. The runs are zero-delay RTL, so the shorter period
       moves only the phase of ``clk`` against the 4 ns ``cfg_clk``. The
       synchronizers' timing is left to the timer (rst_n's bound is 909 ps
       in the grade).
     - none
     - None needed. The crossing and reset logic are release 1.3's.
     - Review runs. Sign-off's bench in the 1,100 MHz grade.
   * - R59
     - Scan shift. The final netlists of releases 1.3 and 2.0 hold the same
       10,713 registers and clock gates by name, with their synthesis
       suffixes: 10,541 scan flops, 4 reset synchronizer flops and 168
       clock gates. Only the spare flops differ (96 and 100), which are
       not on the chains. ``scripts/scan_shift.py`` on release 2.0's final
       netlist: 16 chains, ten of 688 flops and five of 689 (inverting) on
       ``clk`` and 216 on ``cfg_clk``, 10,541 of 10,541 flops in chains,
       scan_en through 543 buffers and inverters (largest fanout 61), a
       shift of 1,713 cycles, SCAN PASS (3 min 32 s). On release 1.3's the
       chains have the same count and lengths in another order, with 564
       buffers (fanout 65), SCAN PASS. Passed.
     - none
     - None needed.
     - Review runs. ``make scan`` in ``make signoff``.
   * - R60
     - Gate enables and isolation controls. The assertion is the only RTL
       change, and it adds no stage. Synthesis at 909 ps with the area goal
       gives the same netlist byte for byte from ``rtl/`` and from release
       1.3's RTL (MD5 51865aec, the flow's ``synth.v``). At 0.909 ns the
       class has 1,666 endpoints and none fails. Its worst setup is
       ``u_estimator_gate.u_cell/ENA`` from
       ``u_cfg_cdc.request_address[9]``, +79.5 ps in sign-off's SS table of
       a3 (``scripts/slack_classes.py``) and +70.1 ps on the hand-off views.
       The worst hold at FF at a gate enable is +50.3 ps
       (``g_lane[1].u_lane.u_output_gate`` from its ``output_enable``).
       Release 1.3's layout kept +6.4 ps in this class at 0.909 ns
       (run 31). Passed.
     - none
     - None needed.
     - Review timer runs. Sign-off's slack in both grades.
   * - R61
     - The through bus at 0.909 ns, on the hand-off views. Setup at SS:
       ``dac_in_data_i[58]`` to stage one +131.3 ps, stage one to stage two
       +340.9 ps (bit 85), stage two to ``dac_out_valid_o`` +203.2 ps. Hold
       at FF: input +21.8 ps (bit 13), between the stages +87.4 ps (bit
       252), output +50.2 ps (bit 146). Sign-off gives +134.6, +369.6 and
       +203.7 ps at SS for a3. Bit 58 spends 184 ps in the block at SS,
       127 ps of it in two hold buffers, and both 500 ps budgets still
       hold with more than 130 ps. The budgets count from the register
       nearest the tree's mean arrival (``g_lane[3].u_lane.sum[34]``,
       242.5 ps at SS). Passed.
     - none
     - None needed.
     - Review timer runs. Sign-off's port checks in both grades.
   * - R62
     - Power with more SLVT (12.20% of the cells against 9.80%). ``make
       power`` on the final layout at TT with extracted parasitics,
       standard cells in mW (release 1.3 from run 29):

       ============  ============  ============  ============
       workload      1.3, 1 GHz    2.0, 1 GHz    2.0, 1.1 GHz
       ============  ============  ============  ============
       full load     27.49         28.13         30.90
       partial load  14.86         15.23         16.73
       idle          3.45          3.68          4.03
       ============  ============  ============  ============

       Partial load stays at 54.1% in both grades (54.15% and 54.12%,
       limit 55%), and idle rises from 12.5% to 13.1% at 1.0 GHz and 13.0%
       at 1.1 GHz (limit 15%). Leakage is 0.113 mW at full load to
       0.138 mW in idle in both grades, under 4% of idle. With every net at
       duty 0.5 the timer gives 0.066 mW for release 1.3's final netlist
       and 0.086 mW for release 2.0's. Of the idle rise, 0.14 mW is the
       through bus, which draws 2.68 mW in every workload against 2.54 mW
       in release 1.2's layout (run 24). The disabled lanes' multiplier
       inputs show no toggle in partial load in either grade. Passed.
     - none
     - None needed. Partial load keeps 0.9 points, as in release 1.3.
     - ``make own-checks`` (``make power`` in each grade).
   * - R63
     - The crossings' bounds follow the functional period in shift mode
       too. Release 1.3 gave 1,000 ps in both modes, so the 1.0 GHz grade's
       constraints are unchanged. In the 1,100 MHz grade's shift mode both
       clocks run at 10 ns, and the timer bounds one path only,
       ``u_cfg_cdc.u_config_sync.q[0]`` to the D pin of
       ``u_cfg_cdc.u_core_sync.first[0]``, at +703.1 ps. While the chains
       shift that flop takes its scan input, so the bound is tighter than
       needed and harmless. In functional mode at 909 ps the crossings
       keep +560.6 ps (``clk`` to ``cfg_clk``) and +584.0 ps. The two
       grades' SDC files differ in four lines: the period of ``clk``, the
       two crossings' bounds and rst_n's bound in functional mode, and the
       two crossings' bounds in shift mode. Passed.
     - none
     - None needed.
     - Review timer runs. ``make views-sdc-check`` in each grade.
   * - R64
     - The 1,100 MHz grade's timing models equal the 1.0 GHz ones but for
       the library name, and at FF for a minimum period 0.1 fs apart.
       Nothing in a model depends on the constraints' period. The
       ``minimum_period`` on ``clk`` (891.5 ps at SS, 643.4 at TT, 520.0 at
       FF) is the same in both grades, so the parent's timer holds the
       909 ps clock against it in either. The second set adds three router
       runs and three files with nothing new.
     - none
     - None needed. One set of models could serve both grades.
     - Review comparison of the six files.
   * - R65
     - ``make signoff`` runs both grades' sign-offs and the own checks at
       once and takes each one's exit code by its process, so a failing
       grade fails the target, and each log is printed in full at the end.
       Exit 0 also covers SIGNOFF OPEN and PARTIAL, as before, and the
       logs do not say which grade passed unless read. With
       ``SIGNOFF_FLAGS=--record`` both runs update ``runs/signoff.csv`` at
       the same time, and that file holds rows for ``viana_tsc`` only (19),
       so the 1,100 MHz grade's record check has nothing to compare until
       a record run has written its rows. Two whole sign-offs then run
       beside the own checks' power measurements on the 48 GB machine. No
       whole run of the target in this form is recorded yet, so its memory
       use is not known.
     - low
     - Fixed in commits 98f30fc and f2eb90b: the target fails unless each
       grade's log ends in SIGNOFF PASS, and the two grades' sign-offs run
       in turn, because two side by side took the machine past its memory
       (about 20 GB each at the peak) and were ended with exit 137. Run 35
       recorded each grade on a clean clone of its own, one after the
       other, and their rows were merged into ``runs/signoff.csv``.
     - Runs 35 and 36.
   * - R66
     - The plan's Release 2.0 gives 48 spare-cell groups of 18 cells (864
       cells), 22 over the estimator. Those are a1's figures. The release
       layout a3 and its rebuild place 50 groups (900 cells, 100 spare
       flops), 24 over the estimator and 26 elsewhere (the placement
       stage's log).
     - low
     - Fixed in commit 98f30fc (plan, Release 2.0, and the integration
       notes).
     - Review reading of the placement logs and the final netlist.
   * - R67
     - The README at this commit describes the releases before 2.0. Its
       open items still list R48's assertion as missing. It says that
       ``make ci``'s second part rebuilds release 1.2's layout with early
       sign-off and the third checks the ECO's equivalence with ``rtl/``,
       where the Makefile now runs release 2.0's flow through placement
       with early sign-off in both grades in the second, and release 1.2's
       floorplan check with release 1.3's ECO on release 1.3's RTL in the
       third. It says that ``make signoff`` runs one sign-off chosen by
       ``SIGNOFF_CONFIG``, then ``make spare-paths``, with the LEF and
       the GDS base layers held to release 1.2's, and that it builds
       release 1.2's layout for the frozen check. The target now runs both
       grades, holds the LEF to release 1.3's, and builds release 1.3's
       layout. ``make release-1.3-layout`` and the 1,100 MHz grade's runs
       in ``make test`` are not named, and the document list ends at R56.
     - low
     - Fixed: the README was rewritten for release 2.0 with the release
       run's figures.
     - Review reading.
   * - R68
     - The run records. The table of runs ends at run 30 and has no rows
       for runs 31 and 33, and run 33's record is headed "Runs 33 and 34"
       with no run 34. ``scripts/slack_classes.py`` names a
       ``--period-ns`` option in its usage, which its parser refuses
       (unrecognized arguments), and it labels the lane classes "partial
       products to two rows" and "25-bit adder", where the lane forms three
       rows per product and a 26-bit row sum at 5 taps, as run 31 says.
     - low
     - Fixed in commit 98f30fc (rows 31 to 33, run 33's heading, the
       script's usage and labels); runs 34 to 36 are recorded with the
       release.
     - Review reading and run.

Not run in the review: sign-off in full in either grade, ``make test``,
``make ci``, the gate-level bench at 0.909 ns, the LMS unit bench,
``make lef-check`` (release 1.3's views were not built, and the DEFs'
outline, pin section and SRAM places were compared instead, equal), IR
drop, the release 1.3 rebuild and the mutants. Hold was read at FF and
setup at SS only, and shift mode only for the crossings.

Release 3.0 review
------------------

Release 3.0 adds ``viana_tsc_compact``, release 2.0's RTL in a new layout
at 85% of release 2.0's die (133.488 x 160.38 um, 21,408.8 um2), closed and
signed off at 1.0 GHz only. It was reviewed at commit 7bce3f6, apart from
the work on the change, on the compact layout built at that commit
(``build/flow/compact_s``, spare tiles of 21 um, 54 spare groups, final
DEF MD5 ff35f28b) with its hand-off views, against release 2.0's layout
(final DEF MD5 93887ade) at the same 1.0 GHz constraints. Commit b7bd863
later moved the south edge's scan pins, and the layout it gives (final
DEF MD5 87fe780e, the one that the plan and the record run name) was
checked again where noted. Timing was read from the hand-off netlist with
one corner's SPEF and ``TSC_CORE_PERIOD_PS=1000`` in each timer run.
The review's benches and scripts are not in the repository.

.. list-table::
   :header-rows: 1
   :widths: 5 35 8 30 22

   * - ID
     - Case
     - Severity
     - Fix
     - Covered by
   * - R69
     - The outline's arithmetic. The north row needs 78.948 um for the
       four history SRAMs with their two pin channels (from the core's
       west edge to 80.028 um), the 30 um band, 3 um of spare and the
       coefficient SRAM's 16.72 um, a core of 128.668 um and a die of
       130.842 x 157.14 um (81.6%), as run 37 gives. The compact core is
       131.328 um wide, so the row keeps 5.640 um beside the band in place
       of release 2.0's 17.034 um: 1.890 um west of the band and 0.810 um
       between the band and the coefficient SRAM's channel. The band snaps
       to 29.970 um (30.024 in release 2.0) and still holds the 257 bus
       pins at two M5 tracks (24.672 um). On the final DEF every signal
       pin is on its layer's 48 nm track grid. West has 162 M4 pins at
       0.240 um or more apart (a lane's 18 pins at 0.576 to 0.624 um), east 185
       M4 pins at 0.240 um or more (the corrected samples at 0.432 to
       0.480 um),
       north 257 M5 pins at 0.096 um, and south 291 M5 pins with two pairs
       of scan pins on neighbouring tracks, as release 2.0 has one. The
       pins take at most 19.7% of an edge (26.30 um of M5 on the south
       edge), against 18.2% in release 2.0. Every through-bus input is
       across from its output. Passed.
     - none
     - None needed.
     - Review pin and outline scripts on both final DEFs; run 37's
       outline table.
   * - R70
     - Pin order on the south edge of layout ff35f28b. Chains 9 to 12's
       scan pins fall inside the band's span at the narrower core, so
       chains 9 and 10 move to the band's west side and 11 and 12 to its
       east side, where release 2.0 has chain 10 east of the band, and
       ``scan_en`` and ``test_mode`` land after ``scan_out[4]`` in place
       of around ``scan_in[4]``. ``signoff run
       signoff/viana_tsc_compact.toml --only frozen`` on that layout
       failed pin_order with 13 changes (for example ``scan_in[10]`` was
       after ``dac_out_valid_o`` and is after ``scan_in[9]``), and the
       sign-off of the first compact layout failed the same way. The
       floorplan check and ``signoff run --early``, which CI runs, do not
       compare pin order, so the fault shows only in the whole sign-off or
       in ``make lef-check``.
     - high
     - Fixed in commit b7bd863 (the south pins mapped band to band). On
       layout 87fe780e the order on all four edges equals release 2.0's
       (review script), and its ``lef_compare.txt`` passes with no
       difference. From commit 4b6cc84 the floorplan check compares pin
       order before routing: for the compact layout ``make check`` draws
       the frozen outline's plan again from the layout's own netlist and
       holds every pin of the placed DEF to that plan's edge and to its
       order along the edge (west 162, east 185, south 291 and north 257
       pins, equal). A planted swap of ``scan_in[3]`` and ``scan_out[3]``
       fails it, and so do the south pins of the plan before b7bd863,
       with 13 changes.
     - Review sign-off run ``--only frozen`` and pin-order script; ``make
       check`` with its pin-order fault case, which CI's compact part
       runs.
   * - R71
     - Density by region. Run 37's model keeps the band at 55.0% and puts
       the cells beside it at 65.2% for this outline. The compact final
       layouts have it the other way: the band holds 2,995.5 um2 of cells
       in 4,741.9 um2 (63.2%, 62.9% on 87fe780e) against release 2.0's
       2,836.7 in 5,155.7 (55.0%), and the core beside the band and
       outside the macros and channels is at 59.0% (release 2.0 48.2%).
       Cells exclude fill and count taps, as run 37 counts them (release
       2.0 totals the same 9,776.0 um2). Run 37 found every cell over the
       adjusted capacity inside the band, and R78 finds the compact hot
       spots there too.
     - low
     - The plan's release 3.0 section (Floorplan rules) states the
       measured split on the final layout 87fe780e beside the model's.
     - Review density script on placed cells of both final DEFs.
   * - R72
     - The through bus at the new height, 1.0 GHz constraints. At SS the
       input to stage one keeps +188.1 ps (``dac_in_data_i[189]``,
       release 2.0 +222.3), stage one to stage two +457.7 ps
       (+431.9), and stage two to the output +328.3 ps (+294.2). At FF
       hold keeps +33.5 ps at stage one's inputs (+22.3), +83.4 ps between
       the stages (+87.4) and +45.4 ps at the outputs (+49.8). On
       87fe780e the three setup figures are +205.8, +444.9 and +325.3 ps.
       Both 500 ps budgets and the run between the stages are met with
       margin. Passed.
     - none
     - None needed.
     - Review timer runs, one corner each, on the compact and release
       2.0 hand-off netlists and SPEF.
   * - R73
     - Static IR drop at full load. Sign-off of the first compact layout
       (39 spare groups, the same netlist, floorplan and grid) gave
       0.887% on VDD (6.21 mV) and 0.741% on VSS at 34.91 mW, against
       release 2.0's 0.84% (5.90 mV). On layout 87fe780e the record
       run's IR tool log gives VDD a worst drop of 6.39 mV (0.91%); its
       VSS run and its report had not ended when this was written. No
       figure was taken on ff35f28b. Passed.
     - none
     - None needed; the record run's report replaces these figures.
     - Sign-off report of the first compact layout; the record run's VDD
       log.
   * - R74
     - Power ratios at the new wire lengths. ``make power`` with TT
       parasitics extracted from layout ff35f28b gave full load 27.44 mW,
       partial load 14.95 mW (54.5%, limit 55%) and idle 3.58 mW (13.1%,
       limit 15%). Release 2.0 had 54.1% (15.23 of 28.13 mW) and 13.1%.
       Full load fell 2.4%, partial load 1.9%, so the partial-load margin
       shrank from 0.9 to 0.5 point.
     - low
     - Recorded. The record run's own checks on the release layout
       87fe780e (run 40) gave full load 27.25 mW, partial load 14.75 mW
       (54.1%, 0.9 point of margin) and idle 3.52 mW (12.9%), and the
       README and the plan's release 3.0 section give them.
     - Review ``make power`` on layout ff35f28b, POWER_THREADS=2.
   * - R75
     - Clock skew and insertion delay. At SS the core clock reaches its
       10,332 register and SRAM clock pins between 183.9 and 290.0 ps
       (mean 231.0), release 2.0 between 192.4 and 311.8 ps (mean 241.1);
       at FF between 107.4 and 164.9 ps (release 2.0 114.8 and 179.6).
       ``report_clock_skew`` on the core clock, which counts the clock
       gates' early pins, gives 213.3 ps for setup at SS (211.0) and
       76.0 ps for hold at FF (80.4). The config clock's 218 pins lie
       within 23.3 ps at SS (21.3). Passed.
     - none
     - None needed.
     - Review timer runs.
   * - R76
     - Scan chains on the new placement. ``scripts/scan_shift.py`` on the
       final netlist passed: 15 core chains of 688 or 689 flops and the
       config chain of 216, 10,541 scan flops, the shift simulation of
       1,713 cycles without a wrong bit. The flop-to-flop wire of all
       chains (Manhattan, on placed origins) is 18,311 um against 20,133
       um in release 2.0, and the longest hop is 72.1 um in chain 14,
       from ``u_cfg_cdc`` to lane 5 (release 2.0: 80.1 um, the same chain
       and units); every other chain's longest hop is 22.2 um or less.
       On 87fe780e: 18,043 um and 72.8 um. Passed.
     - none
     - None needed.
     - ``scripts/scan_shift.py`` and a review hop script.
   * - R77
     - Hold at FF with shorter wires. The worst hold slack is +10.2 ps at
       the SI pins of ``u_through.out_data`` (release 2.0 +9.7 ps at the
       same endpoints at 1.0 GHz), with the ten worst between +10.2 and
       +11.5 ps. Stage one's D pins keep +33.5 ps. Passed.
     - none
     - None needed.
     - Review timer runs at FF, functional mode.
   * - R78
     - Congestion. Global route on layout ff35f28b uses 30.2% of the
       capacity (release 2.0 26.8%), with a total overflow of 135 (103)
       and at most 3 horizontal and 8 vertical (1 and 8), M3
       the fullest layer at 37.1%, and 1.1% of the die above 100%
       (0.7%). The router's report lists 40 congested grid cells (29),
       39 of them vertical. Every one lies in the band's span, x from
       87.5 to 105.7 um, where the bus's vertical runs cross the lanes:
       21 in lane 3, 11 above lane 0 between the SRAMs, the rest in lanes 0, 4, 5 and
       6. Only 3 lie within 1 um of a lane boundary, so the lanes' fan-out
       to the taps shows no hot spot of its own. The tightest area
       (94.6, 22.8) to (96.9, 25.1) um straddles the boundary of lanes 5
       and 6 at 110%. On 87fe780e: 74 tracks over, 20 cells, all in the
       band's span. Detailed routing ends with 0 violations. Passed.
     - none
     - None needed; see R71 for the band's density.
     - ``route.log`` and ``route_congestion.rpt`` of both layouts.
   * - R79
     - A reset of each domain alone on the final netlist. A review
       testbench drives the compact final netlist with the kit's cell
       models and the project's SRAM models, 1 ns and 4 ns clocks, data
       every cycle and a random through bus checked every cycle. Core
       reset alone: at the third edge ``dsp_valid_o`` and
       ``dsp_sample_o`` are 0, ``adc_trim_o`` is 32 on every channel and
       ``adc_ref_sel_o`` 0. A read 8 config cycles into the reset gets
       CORE_RESET. A STEP read whose word is taken at the first config
       edge after ``rst_n`` rises gets CORE_RESET, and the next read, at
       the fifth edge, gets OK with STEP's reset value. The first
       ``dsp_valid_o`` comes at the tenth core edge after the rise. Config
       reset alone: ready and valid are low 50 ps after the fall, a write
       cut by the reset does not land, ``dsp_valid_o`` stays high and no
       control output is unknown, a read offered from the release is taken at the second
       rising edge and returns the value written before, and a write
       offered from a second release lands. Passed on layouts ff35f28b
       and 87fe780e and on release 2.0's netlist, with the same lines as
       on ``rtl/``. A copy with ``cfg_in_ready_o`` inverted fails. Not
       reached: shift mode, and resets of under three edges.
     - none
     - None needed.
     - Review testbench, gate level, zero delay.
   * - R80
     - A read whose only word is taken less than about two config
       cycles (8 ns) after ``rst_n`` falls gets no response while the
       core is in reset (200 config cycles in the testbench). Its response comes after the
       core leaves reset, OK with STEP's reset value, so the read was
       performed after the reset. Offered two config cycles after the
       fall, a read gets CORE_RESET, and so does a write offered at once,
       whose data word is taken a config cycle after its header.
       The interface document allows CORE_RESET, ABORTED or the normal
       response in that window, but not a response held for the whole
       reset, which a parent's config master may time out on. A write
       whose last word falls in the same window was not tried. If it is
       performed after the reset, a map register would leave the reset
       off its reset value. The behaviour is the RTL's and release
       2.0's too.
     - low
     - The directed case ``make reset-window-write`` (in ``make test``)
       sweeps a STEP write's last word from 48 ns before to 16 ns after
       ``rst_n`` falls, in steps of 250 ps, each in a core reset of 200
       config cycles. On ``rtl/`` at 1.0 ns and 0.909 ns every outcome is
       one the interface document allows. A write whose last word is
       taken 2.0 to 10.25 ns after the fall is held through the reset,
       performed once after the core leaves it and answered OK about
       50 ns later, and STEP then keeps the written value (32 and 34 of
       257 offsets). A copy whose register file misses the core reset
       fails. The interface document's core reset section now states the
       wait. The behaviour itself is unchanged, since ``rtl/`` stays
       release 2.0's. The case was not run on the netlists.
     - ``make reset-window-write``; review testbench on ``rtl/`` and both
       netlists.

Not run in the review: sign-off in full, ``make test``, ``make ci``,
timing in shift mode, setup at FF and TT, hold at SS and TT, the
operand-isolation check on the power run's trace, timing, power and IR
drop on layout 87fe780e beyond setup at SS and the record run's VDD log
(its FF and TT parasitics in the lead's folder were older than its
layout), and IR drop on VSS for either compact layout.

Release 3.1 RTL change
----------------------

Commit 1059988 changes release 3.0's RTL for three faults that
simulation at the ports found. Each was run as a directed case that drives
``viana_tsc`` at its ports, on ``rtl/`` at that commit and on release 3.0's
RTL (``rtl/`` with ``releases/rtl-3.1.patch`` taken back), at TAPS 3, 5
and 7 and at 1.0 ns and 0.909 ns. The figures do not depend on TAPS. In
the first two cases VISIT is 0x108, so a slot is 257 valid words, ``m`` is
the last word of the next visit, and only channel 3 carries a sample, so
that its own parameters show on ``dsp_sample_o`` and ``adc_trim_o``. A
visit's last word is read from ``adc_ref_sel_o``, which names the next
channel from word ``m + 2`` on.

.. list-table::
   :header-rows: 1
   :widths: 5 35 8 30 22

   * - ID
     - Case
     - Severity
     - Fix
     - Covered by
   * - R81
     - A parameter write that waits for a valid word. With EST_CTRL.run
       set and channel 3 frozen, a write of channel 3's DELAY, GAIN,
       OFFSET or TRIM whose last word is taken a few cycles after word
       ``m``, with ``adc_valid_i`` low from word ``m`` on or from ``m-1``
       on. On release 3.0's RTL none of the eight writes was answered in
       3,000 cycles, and each was answered 82 cycles (86 at 0.909 ns)
       after valid words resumed. A config reset while such a write
       waited did not free the port: a REG_READ of ID sent after it got no
       response in 3,000 cycles either, and got it 86 (90) cycles after
       valid words resumed. With the stream low from ``m-2`` on, the
       writes were answered after 48 ns. While the ADC sends no valid
       word, not even a write that clears EST_CTRL.run can be sent.
     - high
     - Commit 1059988. The register file holds a parameter write only in
       a cycle that sees a visit end (``visit_end``), beside
       ``update_busy`` and ``loader_busy``, and the write's loader job
       waits one cycle less. A write performed in cycle ``w`` therefore
       applies like a visit end whose last word is ``w - 1``, the word
       the core holds in that cycle, which is never a visit's last word.
       On ``rtl/`` the eight writes and the two ID reads are answered 44
       to 48 ns after their last word with the stream still low. The
       bound is 154 ns (144.4 ns at 0.909 ns), 12 config cycles for the
       crossing both ways and twice 53 core cycles, the 49 for which a
       visit end seen in the write's first cycle holds it through the
       update and the loader job and four for the request's own accept.
       With the stream resumed 4 to 24 cycles after the write's last word
       (105 writes at each period), the longest response is 96 ns
       (92 ns). A write that began in the cycle that saw the visit end
       (5 at 1.0 ns, 3 or 4 at 0.909 ns, counted inside the core) applies
       48 words after the visit's last word, writes performed in the
       cycle before it apply on the word before it (5 and 7), and no
       write takes effect on a visit end's change word. After the config
       reset the ID read is answered after 48 ns (44 ns) and DELAY reads
       the written value.
     - ``make config-requests`` on ``rtl/`` and ``make
       config-requests-3.0``, which must fail on the ten missing
       responses, both in ``make test``. A copy without the
       ``visit_end`` hold (``tests/faults/write_visit_end_hold_lost.patch``)
       fails at both periods on writes that take effect on a visit end's
       change word, and on OFFSET writes whose change is lost there.
   * - R82
     - A MODE write that changes ``half_rate`` waits the same way. With
       every channel estimated on a zero stream, a MODE write that sets
       ``half_rate``, and one that clears it, their last word taken a few
       cycles after word ``m``, with the stream low from ``m`` or from
       ``m-1`` on. On release 3.0's RTL none of the four was answered in
       3,000 cycles, and each was answered 226 to 232 cycles after valid
       words resumed. From ``m-2`` on, they were answered after the reload,
       192 ns (180 ns) after their last word.
     - high
     - Commit 1059988: the reload waits only for a cycle that sees a
       visit end, where it waited while the position stood at a visit's
       last two words. On ``rtl/`` all six are answered after 192 ns (176 to
       180 ns), within a bound of 442 ns (406.1 ns) that adds eight lane
       reloads of 18 cycles to R81's core part. MODE reads the new value,
       and the first slot end after the response moves ``adc_ref_sel_o``
       from 0 to 2 at half rate and to 1 at full rate.
     - ``make config-requests`` and ``make config-requests-3.0``, which
       must fail on the four missing responses.
   * - R83
     - A config reset that clears the command words while the core may
       still take them. After a core reset, once STATUS is answered OK, a
       HIST_READ (A) that waits for the history clear; a config reset of
       three edges ten config cycles after A's last word; at once a
       REG_READ of ID (B), whose request line rises while the core holds
       A; and a second config reset whose third edge is placed from 8 ns
       before to 6 ns after the edge that ends A's response cycle, in
       steps of 250 ps, each of the 57 offsets in its own core reset. On
       release 3.0's RTL the core took B after that edge as op 0 at
       address 0x000, which no request sent, on 8 offsets at each period
       and TAPS value, and the RTL's assertion reported a history read
       for op 0 at address 000. These are the offsets whose third edge
       lies within a core cycle of A's end: 0.77 ns before to 0.23 ns
       after it at 1.0 ns, 0.91 ns before to 0.88 ns after at 0.909 ns.
       In silicon each bit of the words may be old or new, so a request
       can be performed as another op at another address with no
       response to tell the host.
     - high
     - Commit 1059988: ``send_op``, ``send_address`` and ``send_data``
       have no reset, and the next header rewrites them. On ``rtl/`` the
       core takes B whole (op 2 at 0x000) on the same 8 offsets, takes it
       before the reset edge on 20 (19 at 0.909 ns) and drops it unperformed
       on 29 (30). The assertion does not fire, every command the core
       takes is one that was sent, and an ID read after the second reset
       is answered OK after 44 to 48 ns with no other response.
     - ``make config-requests`` and ``make config-requests-3.0``, which
       must fail on the assertion and on the command taken. The commands
       taken and the end of A are read inside the core, because no port
       shows them.

On ``rtl/`` at commit 1059988, sign-off's lock, design, bench, coverage
and mutants checks passed, and the 1,100 MHz grade's bench. Coverage is
99.64% of lines (1,117 of 1,121) and 98.24% of branches (391 of 398), the
same percentages as release 3.0's (1,121 of 1,125 and 390 of 397 there).
Mutants are 30 of 30 and 18 of 20. The control draw
follows the changed RTL and now holds a survivor that changes no port,
``hist_request`` with its status term stuck at 1, which ``make
assertion-faults`` covers with ``tests/faults/history_request_invalid.patch``.
The same sign-off version on release 3.0's RTL gives 30 of 30, with mutant
11 set aside by rule where release 3.0's record counts it as a survivor,
and 19 of 20. Not run: the cases on the netlists or
layouts, and the whole sign-off.
