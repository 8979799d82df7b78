Run 38: compact outlines at global route
========================================

Run 37's breakdown of release 2.0's die put the first limit at 85.3%, set
by the through band through the cell density that it leaves to the rest of
the core (64.8%, release 2.0's densest bin), and a hard limit at 81.6%, set
by the north row: four history SRAMs, their two pin channels, the 30 um
through band, the coefficient SRAM and a 3 um margin need 128.7 um of core.
The density limit is an estimate from release 2.0's own bins, so outlines
at 90%, 85% and 82% of release 2.0's die were laid out with release 2.0's
floorplan rules and RTL, each taken through global and detailed routing
before one was chosen. A die under 81.6% needs another macro arrangement.

Every trial ran ``make route LAYOUT_VERSION=3.0 FLOW=build/flow/tNN
DIE_PERCENT=NN PNR_THREADS=4`` in the main checkout at commit 682c82c with
the flow changes of commit 79d142b in the working tree, side by side. The
floorplan script takes the largest die on the site grid, height rounded up
to whole rows, whose area stays within the share of the frozen outline's
25,192.1 um2. Global placement ran at a target density of 0.70, since the
compact core is about 64% full once placed. Two netlists were tried at 85%:
release 2.0's own (synthesis at 909 ps with the area goal, "b") and a new
synthesis at 1,000 ps with the area goal ("a"), the compact layout's only
grade.

.. list-table::
   :header-rows: 1

   * - Trial
     - t90b
     - t85b
     - t85a
     - t82a
     - Release 2.0
   * - Die, um
     - 137.43 x 164.97
     - 133.488 x 160.38
     - 133.488 x 160.38
     - 131.166 x 157.41
     - 144.882 x 173.88
   * - Die area, um2 (share of release 2.0's)
     - 22,671.8 (90.0%)
     - 21,408.8 (85.0%)
     - 21,408.8 (85.0%)
     - 20,646.8 (82.0%)
     - 25,192.1
   * - Netlist
     - b
     - b
     - a
     - a
     - b
   * - Fill at floorplan (cells, taps, macros)
     - 59.9%
     - 63.5%
     - 62.5%
     - 64.8%
     - 53.6%
   * - Global route: usage of all layers / M3
     - 28.4% / 35.7%
     - 30.1% / 37.6%
     - 30.1% / 37.2%
     - 31.3% / 38.4%
     - 26.8% / 33.6%
   * - Global route: overflow
     - 0
     - 0
     - 0
     - 0
     - 0
   * - Tightest 2.3 um square (share of the die above 100%)
     - 110% (1.3%)
     - 110% (1.0%)
     - 111% (1.0%)
     - 112% (1.2%)
     - 110% (0.7%)
   * - Global route: setup at SS / hold at FF, ps
     - +15.9 / +5.2
     - +15.9 / +5.3
     - +16.1 / +6.4
     - +17.7 / +8.6
     - +15.4 / +6.4 (at 909 ps)
   * - Detailed route: violations
     - 0
     - 0
     - 0
     - 0
     - 0
   * - Standard-cell area after routing, um2
     -
     - 9,483.8
     - 9,302.0
     -
     - 9,589.3

Global routing had no overflow at any of the three outlines, so run 37's
density limit of 85.3% was pessimistic. The placer did not pack the cells
beside the band to the 65.2% that run 37's arithmetic asked at 85%: on the
chosen layout (below, ``make area-breakdown AREA_FLOW=build/flow/compact_p``)
the band took more of the cells, 63.4% of its area against 55% in release
2.0, and the rest of the core stands at 58.7%. The same script puts that
layout's own density limit at 88.9% of its die, with M2 at 62% of its
tracks at the limit, and its north row at 96.0%. The north row is the limit
that the trials confirm.

Setup is shown where repair stopped (it closes to a 5 to 10 ps margin), so
the trials' setup figures say that each met 1,000 ps, not by how much. No
trial came near the router's limits: the tightest squares lie in the through
band, where 257 wires at twice the spacing run north to south, and they are
as tight in release 2.0. M3, the lowest vertical layer with free tracks,
carries the most demand in every trial.

Netlist "a" gave 2% less standard-cell area after routing than "b" at the
same slack at global route, so the compact layout synthesizes at 1,000 ps
with the area goal. The outline is 85%: the specification's die-area goal,
with a die of 21,408.8 um2 against the limit of 21,413.3. At 82% the north
row has 3.4 um left beside the band, and the fill rises by two points for
nothing that the parent asked for.

Layouts that followed
---------------------

The chosen outline ran the whole flow at 8 threads in ``build/flow/compact``
and was signed off in the main checkout (run 39). Two faults showed on the
way, and each was fixed at its cause:

- The spare-cell rule of release 1.2 places a group in each 24 um tile with
  150 logic cells or more. The compact core has fewer such tiles, and the
  placement stage's log gave 39 groups (702 cells), under the plan's 48
  groups of 864. Tiles of 21 um give 53 to 54 groups (``SPARE_TILE``, commit
  7bce3f6), and the floorplan check now holds every layout from release 1.2
  on to the plan's count.
- Sign-off's frozen check found 13 changes of pin order on the south edge:
  the scan pins are spread over the core's width and some fell on the other
  side of the through band, which moves with the coefficient SRAM. The scan
  and test pins are now placed on the frozen outline and mapped piece by
  piece onto the compact one, core edges to core edges and band edges to
  band edges (commit b7bd863). The compact plan's pin order then equals
  release 2.0's on all four edges, and release 2.0's plan is unchanged.

The run records of the chosen layout follow in runs 39 to 41.
