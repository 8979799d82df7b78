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

Not run in these runs: the power ratios on the final layout (see the README
for the run that gave them).
