Bench runs at three and seven taps
==================================

The committed bench and cases run the design at its chosen ``TAPS = 5``.
``make bench-taps`` runs the same bench on the RTL at ``TAPS = 3`` and
``TAPS = 7``. For each value the reference model writes the six cases
(``model/gen_cases.py --taps N``) into ``build/bench_taps/tapsN/cases``,
checks them against its own second evaluation, and the simulator then runs
every one of the twelve bench runs that sign-off runs. The bench's
``BENCH_TAPS`` define sets the design's parameter and ``+cases`` names the
case folder. Sign-off's own runs set neither, so they keep the default
``TAPS`` and ``tests/cases``. A run passes when the simulator exits 0 and the
log has ``BENCH PASS`` and no ``BENCH FAIL``. The target fails when any run
or case check fails. It is not part of ``make test``.

A last step copies the RTL, applies ``tests/faults/seven_tap_sum.patch``,
which drops the upper half of the high row in the second sum stage at seven
taps, and requires the full-load run at ``TAPS = 7`` to fail on the corrected
words.

Result
------

``make bench-taps`` at commit 35db98f passed every run at both tap counts, and
the planted fault failed as required. The whole target, case generation
included, took 155 s of wall time and 189 s of CPU time, one run at a time.
The CPU column is user and system time of each simulator run.
At the default ``TAPS`` the bench behaves as before: on the same commit
``signoff run signoff/viana_tsc.toml --only lock,design,bench`` passed its
three checks (bench 16 of 16 items), and ``make test`` passed.

.. list-table::
   :header-rows: 1

   * - Run
     - TAPS 3
     - CPU (s)
     - TAPS 7
     - CPU (s)
   * - ``full_load``
     - pass
     - 4.0
     - pass
     - 3.7
   * - ``partial_load``
     - pass
     - 3.0
     - pass
     - 2.7
   * - ``idle``
     - pass
     - 1.7
     - pass
     - 1.1
   * - ``datapath``
     - pass
     - 3.6
     - pass
     - 3.5
   * - ``config``
     - pass
     - 3.7
     - pass
     - 4.5
   * - ``core_reset``
     - pass
     - 3.6
     - pass
     - 3.2
   * - ``config_reset``
     - pass
     - 1.2
     - pass
     - 0.8
   * - ``sequence``
     - pass
     - 3.4
     - pass
     - 3.1
   * - ``gaps``
     - pass
     - 2.2
     - pass
     - 2.6
   * - ``trim_step``
     - pass
     - 3.0
     - pass
     - 2.7
   * - ``convergence``
     - pass
     - 56.0
     - pass
     - 42.5
   * - ``mode_and_loads``
     - pass
     - 4.9
     - pass
     - 6.0
   * - case generation and check
     - pass
     -
     - pass
     -

Both tap counts meet the specification's latency. The full-load run
measured ``FIGURE latency_cycles 8`` at three taps and ``9`` at seven, and
``FIGURE samples_per_cycle 8.000`` at both. Every case with an expected file
compares the outputs of every cycle with the model's line ``n + LATENCY``, so
a latency one cycle off would fail on every line. ``full_load``,
``partial_load``, ``gaps``, ``trim_step`` and ``extremes`` (inside
``datapath``) matched bit for bit, and ``convergence`` matched the model's
final registers exactly and each estimate within its tolerance of the true
value. The other runs use the bench's own checks, which take the tap count
from the ID register.

The planted fault gave, at the first output word::

   ERROR at 18389.0 ns, clk edge 18389: full_load cycle 9: dsp_valid_o 1 trims 32 32 32 32 32 32 32 32
   lanes -1124 777 836 -168 992 2608 1913 126, expected valid 1 trims 32 32 32 32 32 32 32 32
   lanes -1124 771 824 -168 952 2608 1917 128

What failed
-----------

No RTL fault was found. Two faults outside the RTL were found and fixed
before the result above.

The model's own check of the convergence case failed at three taps. After
800,000 cycles (367 visits of each channel) DELAY of channels 1, 2, 4 and 6
was 301 to 348 away from its true value, against a tolerance of 256. The
loop was still moving toward the true values, and came within the tolerances
after about 400 visits. The case now runs 1,000,000 cycles at three taps
(3,676 visits, worst estimate at 0.47 of its tolerance). The cycle count at
five and seven taps is unchanged, and the committed ``TAPS = 5`` cases
regenerate byte for byte.

The first run of the target failed ``convergence`` at both tap counts on the
bench's watchdog (1,500 us, reached at clock edge 750,000). Without a time
unit the simulator takes delays in whole nanoseconds, so the bench's 0.5 ns
half period became 1 ns and its clock ran at 2 ns. The target's simulator
command now gives the 1ns/1ps unit that sign-off uses.

.. list-table::
   :header-rows: 1

   * - Item
     - Before
     - After
   * - model check of ``convergence`` at 3 taps
     - 4 mismatches (DELAY of channels 1, 2, 4, 6)
     - pass
   * - bench ``convergence`` at 3 and 7 taps
     - watchdog at edge 750,000
     - pass
   * - other runs at 3 and 7 taps
     - pass
     - pass

Not run
-------

No run was left out. The following were not run at three or seven taps:
sign-off's own bench in Verilator, gate-level simulation, coverage, mutants,
and any synthesis or layout after run 1. The timing of the two-stage sum
at seven taps (R12) therefore rests on run 1's synthesis estimate alone,
made on the RTL of that run.
