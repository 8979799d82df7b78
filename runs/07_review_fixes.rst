Runs 9 and 10: the second-review fixes, and hold repair with delay cells
=========================================================================

Run 9 rebuilt the block from synthesis with the fixes of R17, R18 and R20
(``doc/design_review.rst``): the 15-bit ``x'`` with its quarter-LSB offset,
the rate change that reloads every lane, and reset synchronizers of plain
flops, which the scan swap now leaves out of the chains.

Synthesis first missed the clock. With the operand widened to 15 bits, the
stage-5 rows (13 x 10 bits before) grew and the synthesis estimate fell from
0 to -82 ps. Splitting the 18-bit tap into rows instead gave -86 ps. Three
rows on five-bit parts of the operand, each summed over the taps in stage 6
before the final three-input add in stage 7, gave -74 ps in the synthesis
estimate and +22.2 ps after placement and repair, against +25.3 ps for the
earlier RTL at the same stage. The row sums replace the five 33-bit product
registers of each lane, so the lanes hold 10,534 registers in all against
10,390 with two rows and full products.

.. list-table::
   :header-rows: 1

   * - Stage
     - Setup WNS (SS)
     - Hold WNS (FF)
     - Notes
   * - placement
     - +22.2
     - +4.2 (ideal clocks)
     - 49,957 cells from synthesis, 52.9% at floorplan
   * - clock tree
     - +26.4
     - +7.6
     - 2,095 hold buffers
   * - ECO, extracted wires
     - +24.9
     - +9.2
     - 0 router violations
   * - sign-off
     - +33.2
     - +8.8
     - 57,641 placed cells, die 144.558 x 173.61 um

Sign-off without the function group, power and IR (``signoff run ...
--only`` with every layout, decks, timing and logic check) passed 19 checks,
antenna not applicable::

   PASS  slack        36 of 36 items passed
   PASS  clocks       16 of 16 items passed
   PASS  crossings    8 of 8 items passed
   PASS  drc          3 of 3 items passed
   PASS  rtl          7 of 7 items passed
   figures: synth_cells=49957 die_area_um2=25097 setup_slack_ns=0.033232 hold_slack_ns=0.00881

``make power`` on run 9's final DEF then gave idle 14.7% (a pass) and
partial load 61.6% (a miss) of full-load standard-cell power: 3.94, 16.50
and 26.77 mW. An instance breakdown of the three workloads showed two
causes. Of the 3,017 hold cells, 931 sat in the chains ahead of the through
bus's first stage, which toggle in every workload, because the inputs' 0 ps
minimum budget meets a clock tree of 131 ps at FF. And the partial-load case
had gained DELAY writes that load real filters into three of its four lanes,
while full load kept every lane near the pass-through entry, so its
multipliers barely toggled and the two workloads were not alike.

Run 10 let hold repair take the kit's delay cells HB2 to HB4, which give
about twice a BUFx2's delay at FF. It needed 1,891 hold cells (1,047 BUFx2,
830 delay cells, 14 BUFx4) against 3,017, with the same slack and a clean
route. On the same workloads idle fell from 3.94 to 3.52 mW and full load
from 26.77 to 26.21 mW, which moved idle to 13.4% and partial load to 60.8%.
The full-load case now starts from the delay codes that the loop settles at
for its injected skews, as the partial-load case does.
