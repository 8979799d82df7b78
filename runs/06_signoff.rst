Runs 6 to 8: rebuild with the fixes, the recorded sign-off and the final one
============================================================================

Run 6 was ``make signoff TAPS=5`` from synthesis, with the crossing fix for
the core reset, the packet parser's word selects, and the reset pins bounded
by their clock's period in each mode. Synthesis gave 47,456 cells. The flow's
own figures (ps, SS/TT/FF):

.. list-table::
   :header-rows: 1

   * - Stage
     - Setup WNS
     - Hold WNS
     - Notes
   * - clock tree
     - +26.4 / +225 / +281
     - +15.8 / +10.8 / +6.7
     - 1,939 hold buffers, most on the SRAM inputs' 50 ps hold
   * - global route
     - +15.4 / +229 / +285
     - +17.2 / +12.5 / +8.8
     - 891 more hold buffers; 1,070 tracks over at first, 0 at the end
   * - detailed route
     -
     -
     - 0 router violations
   * - ECO, extracted wires
     - +19.2 / +251 / +304
     - +18.3 / +13.2 / +8.3
     - nothing to mend
   * - sign-off
     - +25.5 / +251 / +302
     - +18.1 / +13.0 / +8.6
     - shift-mode setup at least +543

Sign-off passed 28 checks, with ``record`` alone failing because
``runs/signoff.csv`` had no row. Run 7 repeated it with ``--record`` on the
same layout (the clock-tree stage ran again after a script clean-up and gave
the same database figures) and wrote ``runs/signoff.csv``; its only failing
item was the pending row that run 6 had needed, which nothing failed under
any more. Report lines of run 7::

   PASS  slack        42 of 42 items passed
   PASS  clocks       16 of 16 items passed
   PASS  power        4 of 4 items passed
   PASS  ir           2 of 2 items passed
   PASS  mutants      2 of 2 items passed
   FAIL  record       fail pending/run: nothing fails under the pending row viana_tsc:record:run: remove the row
   figures: setup_slack_ns=0.025532 hold_slack_ns=0.008556 power_mw=19.957 synth_cells=47456 die_area_um2=24009

Other figures of runs 6 and 7: clock latency 210 ps at SS, register skew
19 ps, port-register skew 10.1 ps (window 30 ps), clock slew 26.5 ps at TT,
IR drop 0.81% (5.65 mV), 54,556 placed cells at 55.5% utilization, die
141.372 x 169.83 um, 346,312 um of wire, DRC 0 (25,495 markers of rules that
a stock block also breaks, which sign-off does not judge), mutants 93% of all
and 85% of control, coverage 99.6% of lines and 97.8% of branches. Power of
full load 19.96 mW, of which 8.26 mW is the SRAMs (an estimate, since their
Liberty is typical only and sign-off adds 1.5 mW per macro).

The scan shift simulation passed on all 16 chains of the final netlist
(1,675 cycles, 0 wrong bits) and failed as it must on the broken-chain case
(chain 5: 510 of 1,024 bits wrong).

Run 8 was the whole sign-off again on the layout of runs 6 and 7, after the
bench gained the tests for two surviving mutants (commit a3b4c87) and the
pending row was removed, with ``runs/signoff.csv`` in place. It took 30
minutes and ended SIGNOFF PASS (commit 8954d6d, layout built from dab26dd's
scripts and RTL). Its report, the verdict lines and the figures::

   PASS  lock         2 of 2 items passed, 0 s
   N/A   rebuilt      no [[rebuilt]] view is listed
   N/A   frozen       the configuration freezes nothing
   N/A   antenna      the kit has no antenna rules
   PASS  size         2 of 2 items passed, 92 s
   PASS  design       14 of 14 items passed, 92 s
   PASS  structure    6 of 6 items passed, 102 s
   PASS  placement    4 of 4 items passed, 140 s
   PASS  bench        15 of 15 items passed, 182 s
   PASS  grid         7 of 7 items passed, 223 s
   PASS  coverage     3 of 3 items passed, 227 s
   PASS  macros       11 of 11 items passed, 259 s
   PASS  equiv        6 of 6 items passed, 374 s
   PASS  crossings    8 of 8 items passed, 377 s
   PASS  parasitics   3 of 3 items passed, 573 s
   PASS  electrical   13 of 13 items passed, 576 s
   PASS  slack        42 of 42 items passed, 591 s
   PASS  corners      11 of 11 items passed, 592 s
   PASS  lvs          7 of 7 items passed, 661 s
   PASS  routing      6 of 6 items passed, 1123 s
   PASS  drc          3 of 3 items passed, 1435 s
   PASS  mutants      2 of 2 items passed, 1529 s
   PASS  power        4 of 4 items passed, 1543 s
   PASS  rtl          7 of 7 items passed, 1638 s
   PASS  gatesim      22 of 22 items passed, 1711 s
   PASS  ir           2 of 2 items passed, 1729 s
   PASS  exceptions   3 of 3 items passed, 1804 s
   PASS  clocks       16 of 16 items passed, 1804 s
   PASS  constrained  19 of 19 items passed, 1804 s
   PASS  sdc          21 of 21 items passed, 1805 s
   N/A   levels       no macro is a hardened block with a gds and no netlist
   PASS  goals        2 of 2 items passed, 0 s
   N/A   faults       no [[fault]] is listed for this run
   PASS  record       19 of 19 items passed, 0 s
   figures: bench_samples_per_cycle=8 bench_latency_cycles=8 bench_window_start_ns=18099 bench_window_end_ns=34739 synth_cells=47456 die_area_um2=24009 c ...
   SIGNOFF PASS viana_tsc: 29 passed; not applicable: frozen, antenna, rebuilt, levels, faults

The power ratios are not measured by sign-off; the README of commit aa41276
gives the run of ``scripts/power_ratio.py`` on this layout.
