Runs 11 to 13: power at half rate, slew on the test controls, and the final sign-off
===================================================================================

Run 10 left partial load at 57.0% of full load on like workloads (idle
12.6%). The instance breakdown of partial load showed power that half rate
did not need: the odd sub-ADCs' port registers took the case's full-scale
noise every cycle, the odd channels' stage 2 and 3 registers were clocked
while they held zeros, and the clock tree kept toggling down to the stopped
odd lanes' stage gates (0.14 mW of tree power fed odd lanes only, and 0.17
mW fed both).

Run 11 (commit a847586) gated the odd input channels: the port registers
are not captured for a half-rate word, and the odd stage registers skip
every edge that would load zeros over zeros. ``make power`` gave:

.. list-table::
   :header-rows: 1

   * - Workload
     - Run 10, mW
     - Run 11, mW
   * - full load
     - 27.98
     - 27.90
   * - partial load
     - 15.94 (57.0%)
     - 15.40 (55.2%)
   * - idle
     - 3.52 (12.6%)
     - 3.39 (12.2%)

Its sign-off failed one check, electrical: 21 pins over the 320 ps slew
limit at SS (337 ps) behind an INVx1 that setup repair had left driving ten
INVx4, which the router's own extraction put under the limit.

Run 12 (commit af36212) added a gate for the odd lanes below the lane
array's root gate, and slew and load repair with a 15% margin, run again
after timing repair at global route. Its sign-off failed electrical again:
nine pins at 350 ps on the scan-enable tree. The functional constraints hold
``scan_en`` and ``test_mode`` at 0, so the router's timer propagated no slew
on their trees (19 ps at the failing pins) and repair never saw them. The
run was stopped there.

Run 13 (commit c876e0f) repairs those two trees once at global route with
the ports free. The router's extracted timing then showed no slew
violation either way.

``signoff run signoff/viana_tsc.toml --record`` on run 13 took 36 minutes
and passed (frozen, antenna, rebuilt, levels and faults have nothing to
judge; record wrote ``runs/signoff.csv``, so it compared nothing)::

   PASS  coverage     3 of 3 items passed
   PASS  electrical   13 of 13 items passed
   PASS  slack        36 of 36 items passed
   PASS  drc          3 of 3 items passed
   PASS  lvs          7 of 7 items passed
   PASS  mutants      2 of 2 items passed
   PASS  gatesim      24 of 24 items passed
   PASS  power        4 of 4 items passed
   PASS  ir           2 of 2 items passed
   PASS  clocks       16 of 16 items passed
   figures: synth_cells=50637 die_area_um2=25192 power_mw=21.591 setup_slack_ns=0.02775 hold_slack_ns=0.002989
   SIGNOFF PASS viana_tsc: 28 passed; not applicable: frozen, antenna, rebuilt, levels, faults, record

Setup is +27.8 ps at SS (+245.6 TT, +297.4 FF) and hold +3.0 ps at FF (+21.0
SS, +11.9 TT), with 57,240 placed cells at 55.2% of the core. Lines are
99.64% and branches 98.0% covered; the mutant draw caught 96.7% and 95% in
control logic. Its two survivors only hold the estimator's root clock gate
open, which changes clock power and nothing at the ports. A third, which
raised the history-read request for an invalid address, survived an earlier
draw and the tests added for it; it costs an SRAM read and nothing visible.
IR drop is 0.84% (5.88 mV). Sign-off's full-load power is 21.59 mW, of which
8.26 mW are the SRAMs, an estimate because their Liberty is typical only.

The hold margin at FF is small. Hold repair works to 5 ps in the flow, and
sign-off's own extraction reads a few picoseconds less on the worst path.

``make power`` on run 13's final DEF, and ``make isolation`` on its
partial-load trace:

.. list-table::
   :header-rows: 1

   * - Workload
     - Cells, mW
     - Clock, mW
     - Share of full load
   * - full load
     - 27.91
     - 3.98
     -
   * - partial load
     - 15.08
     - 2.35
     - 54.0% (limit 55%)
   * - idle
     - 3.37
     - 0.50
     - 12.1% (limit 15%)

The odd lanes' gate took partial load from 15.40 to 15.08 mW and its clock
from 2.65 to 2.35 mW. Operand isolation passed with no toggle on the 165
multiplier input bits of each odd lane.
