Run 37: area analysis of release 2.0's layout
=============================================

Before any change for the compact derivative, release 2.0's final layout
(final DEF MD5 93887ade, the released one, with its floorplan summary, route
log, congestion report and global-route database from the main checkout's
``build/flow/taps5``) was copied into ``build/release-2.0`` and broken down
with the scripts of commit daf8739::

   make area-breakdown AREA_FLOW=build/release-2.0
   make area-breakdown-fault AREA_FLOW=build/release-2.0
   make script-cases

The first command reads a copy of the global-route database in the router
(``flow/congestion.tcl``, 4 threads, under a second) and then runs
``scripts/area_breakdown.py`` (52 s), which writes every table below into
``build/area/release-2.0/breakdown.rst``. The second sees the script exit 2
on the final DEF cut short at a third of its length (inside the components)
and on a copy with one master renamed. The third does the same on the small
case ``tests/cases/scripts/area_breakdown``, with its ``SPECIALNETS`` section
removed as a third fault, and passes on the case as it is. All three passed.
Every figure of this record is run 37's, read from release 2.0's layout and
its route log, except where another run is named.

Die by part
-----------

The die is 144.882 x 173.88 um (25,192.1 um2) and the core 142.722 x 171.72
um. Each piece of the die counts once, in the first region of the table that
holds it. The second part divides the 20,294.8 um2 of sites beside the
macros by what stands on them. Cells placed in the channels (89.8 um2, hold
buffers) and in the band (2,835.2 um2) are counted there by kind.

.. list-table::
   :header-rows: 1

   * - Part
     - um2
     - Share of die
     - Scales with outline
   * - margin between die and core (1.08 um)
     - 683.9
     - 2.7%
     - yes, with the perimeter
   * - SRAM macros (four history, one coefficient)
     - 4,213.4
     - 16.7%
     - no
   * - halos, 0.5 um around each macro
     - 195.1
     - 0.8%
     - no
   * - macro pin channels (the soft blockages)
     - 624.1
     - 2.5%
     - no
   * - through-bus stage fences, 2 x 30.024 x 8.1 um
     - 486.4
     - 1.9%
     - no
   * - through band between the fences, 30.024 um wide
     - 4,669.3
     - 18.5%
     - yes, with the height only
   * - standard-cell area outside the band
     - 14,319.8
     - 56.8%
     - yes
   * - logic
     - 4,950.6
     - 19.7%
     - no
   * - registers (scan flops)
     - 3,861.7
     - 15.3%
     - no
   * - clock gates
     - 97.5
     - 0.4%
     - no
   * - repair buffers (hold 3,792 cells, rebuffer 3,017, port buffers 892, load_slew 19)
     - 564.0
     - 2.2%
     - no
   * - clock tree
     - 108.6
     - 0.4%
     - no
   * - spare cells (900 in 50 groups)
     - 100.6
     - 0.4%
     - no
   * - taps
     - 93.0
     - 0.4%
     - yes
   * - fill and decap
     - 10,104.6
     - 40.1%
     - yes
   * - sites without a cell
     - 414.2
     - 1.6%
     - yes

The standard cells, taps included, take 9,776.0 um2, which with the macros
fills 57.1% of the core. No cell stands in a halo. The band holds its cells
at 55.0% of its sites and the standard-cell area outside it at 47.8%, so the
layout's whitespace lies mostly outside the band. Clock tree and repair
buffers may shrink with shorter wires, but this record counts them as fixed.

Cells by unit and kind
----------------------

Registers and clock gates keep their unit in their names. Every other cell
takes the unit of most of the cells that it drives, failing that of its
drivers, as in the placement picture. Areas in um2.

.. list-table::
   :header-rows: 1

   * - Unit
     - Logic
     - Registers
     - Clock gates
     - Repair buffers
     - All
   * - input stage
     - 72.1
     - 201.1
     - 8.9
     - 48.8
     - 331.0
   * - each lane, 0 to 7
     - 455.4 to 468.4
     - 270.4 to 271.6
     - 4.5
     - 20.4 to 29.2
     - 751.5 to 771.9
   * - lanes together
     - 3,689.1
     - 2,166.8
     - 36.0
     - 193.0
     - 6,084.7
   * - correlator
     - 386.9
     - 345.5
     - 11.8
     - 47.4
     - 791.6
   * - history
     - 166.1
     - 340.0
     - 8.2
     - 59.3
     - 573.6
   * - LMS
     - 240.1
     - 259.6
     - 21.7
     - 29.9
     - 551.3
   * - loader
     - 206.0
     - 176.8
     - 3.8
     - 15.1
     - 401.7
   * - configuration
     - 160.3
     - 175.8
     - 4.3
     - 62.8
     - 403.2
   * - through bus
     - 24.1
     - 187.4
     - 0.7
     - 106.0
     - 318.2
   * - top level
     - 5.9
     - 8.8
     - 2.1
     - 1.5
     - 18.4

The clock tree (108.6 um2) and the spare cells (100.6 um2) are units of their
own, and the taps (93.0 um2) have none. The eight lanes take 63% of the cells'
area. The through bus's repair buffers are mostly the hold buffers between its
stages.

Whitespace by region
--------------------

Free site area is the site area beside the macros and halos less every cell
but fill and decap. The rows are the plan's, north to south, and lane k is
the k-th strip of the lane band from the north. No fence holds the lanes,
so a strip holds parts of several lanes.

.. list-table::
   :header-rows: 1

   * - Region
     - West of band
     - Band
     - East of band
     - Row, um2 free
   * - north row (macros' row)
     - 82.1%
     - 47.1%
     - 66.9%
     - 1,524.6
   * - estimator
     - 59.7%
     - 38.2%
     - 53.6%
     - 1,654.3
   * - lane 0 strip
     - 61.1%
     - 43.5%
     - 82.5%
     - 976.6
   * - lane 1 strip
     - 45.6%
     - 49.5%
     - 69.6%
     - 909.4
   * - lane 2 strip
     - 39.5%
     - 40.5%
     - 64.8%
     - 840.2
   * - lane 3 strip
     - 48.0%
     - 45.3%
     - 48.1%
     - 892.4
   * - lane 4 strip
     - 49.2%
     - 63.5%
     - 38.6%
     - 942.8
   * - lane 5 strip
     - 41.0%
     - 46.5%
     - 37.4%
     - 780.2
   * - lane 6 strip
     - 40.8%
     - 36.5%
     - 41.8%
     - 753.6
   * - lane 7 strip (south edge)
     - 65.8%
     - 40.6%
     - 94.5%
     - 1,244.7

The largest free areas are the west part of the north row (the pin channels
and the gap east of the history SRAMs), the estimator's west part, the strip
below the coefficient SRAM and the south edge, whose east part is nearly
empty. In the 8 x 10 map of 17.8 x 17.2 um bins, the west edge column is 86%
to 97% free from the estimator up, and the densest bin clear of the band and
the macros holds cells on 64.8% of its sites (x 126 to 144, y 35 to 53 um).

Power grid
----------

The grid blocks no sites. On the signal layers it blocks these shares of the
track length in the core. Every shape of the supply nets on a layer counts
(rails, straps, via-stack pads and fill), widened across the track by the
layer's spacing plus half its width and along it by the spacing.

.. list-table::
   :header-rows: 1

   * - Layer
     - Direction
     - Tracks in the core
     - Supply shapes
     - Track length blocked
     - As core area, um2
   * - M2
     - horizontal
     - 4,453
     - 16,090
     - 11.6%
     - 2,846.1
   * - M3
     - vertical
     - 3,965
     - 42,528
     - 0.7%
     - 178.4
   * - M4
     - horizontal
     - 3,577
     - 32,306
     - 1.0%
     - 255.1
   * - M5
     - vertical
     - 2,973
     - 20,245
     - 7.8%
     - 1,919.5
   * - M6
     - horizontal
     - 2,683
     - 2,511
     - 14.1%
     - 3,456.6
   * - M7
     - vertical
     - 2,230
     - 574
     - 6.2%
     - 1,508.0

On M2 one track of the seven in each row lies on a rail. The M6 straps (two
0.288 um straps in each 5.4 um) take the largest share. M3 and M4 lose only
the pads of the via stacks from the rails to M5. The grid's share scales with
the outline, because its pitch stays.

Global route
------------

The router's own tables, from the route stage's first global route, in
grid-cell edges:

.. list-table::
   :header-rows: 1

   * - Layer
     - Direction
     - Resources
     - After the 25% adjustment
     - Demand
     - Demand over adjusted resources
     - Overflow
   * - M2
     - horizontal
     - 649,505
     - 462,372
     - 77,978
     - 16.9%
     - 0
   * - M3
     - vertical
     - 976,509
     - 727,459
     - 244,617
     - 33.6%
     - 44
   * - M4
     - horizontal
     - 732,640
     - 543,632
     - 161,015
     - 29.6%
     - 1
   * - M5
     - vertical
     - 827,090
     - 612,851
     - 150,645
     - 24.6%
     - 37
   * - M6
     - horizontal
     - 582,623
     - 394,785
     - 98,490
     - 24.9%
     - 0
   * - M7
     - vertical
     - 642,749
     - 432,867
     - 116,206
     - 26.9%
     - 21

The first routes overflowed 17,523 tracks, and the extra passes left 89
edges 103 tracks over the adjusted capacity, all with free tracks. The
tightest area was (95.8, 55.9) to (98.0, 58.1) um, in the band, at 110% of
what the detailed router can fill. After repair, the incremental route left
29 edges 32 tracks over, all with free tracks.

``flow/congestion.tcl`` reads each grid cell of the saved database (0.57 um
square). Taken tracks include the router's reserve, a quarter of the tracks
rounded up in each cell, and blockages. A cell is full with no track left
outside the reserve, and over when it cuts into the reserve. Fill is the mean
share of the tracks outside the reserve that are taken, over the core's cells
beside the macros and halos.

.. list-table::
   :header-rows: 1

   * - Layer
     - Full, band / elsewhere
     - Over, band / elsewhere
     - Fill in the band
     - Fill elsewhere
   * - M2
     - 267 / 187
     - 1 / 0
     - 52.6%
     - 43.0%
   * - M3
     - 2,294 / 139
     - 10 / 0
     - 75.8%
     - 24.6%
   * - M4
     - 136 / 120
     - 1 / 0
     - 38.6%
     - 31.5%
   * - M5
     - 2,860 / 7
     - 9 / 0
     - 75.6%
     - 22.4%
   * - M6
     - 988 / 2,530
     - 0 / 0
     - 41.9%
     - 38.3%
   * - M7
     - 7,241 / 919
     - 8 / 0
     - 80.7%
     - 21.7%

Every hot spot is in the through band. All 29 cells over the adjusted
capacity lie there, 27 of them on the vertical layers, and so do all 29
entries of the router's congestion report: 13 in the north row, 5 in the
estimator's rows and 11 in the lane strips. The worst cells are on M7 at
(100.6, 31.6) um, 12 tracks taken of 9, and on M5 at (106.3, 81.8) um, 14 of
12. The band's vertical layers carry the 257 bits of the bus at twice the
spacing over the whole height, with the repeaters between the stages, so M7,
M3 and M5 are three to four times as full there as elsewhere. Outside the
band M2 is the fullest layer. In release 2.0's own 10 um squares outside
the band, M2's fill rises with cell density to 54% on average and 61% at
most in squares at 65% to 70%, the densest there are, and M6 reaches at
most 73% in a square at 60% to 65%.

Pins by edge
------------

A pin takes one track of its layer, and a through-bus pin two, as the
floorplan spaces them.

.. list-table::
   :header-rows: 1

   * - Edge
     - Pins
     - Layer, pitch
     - Tracks need
     - Edge
     - Share of the edge
   * - north
     - 257 (through bus)
     - M5, 48 nm
     - 24.67 um
     - 144.88 um
     - 17.0%
   * - south
     - 291 (257 through bus, 34 scan and test)
     - M5, 48 nm
     - 26.30 um
     - 144.88 um
     - 18.2%
   * - west
     - 162
     - M4, 48 nm
     - 7.78 um
     - 173.88 um
     - 4.5%
   * - east
     - 185
     - M4, 48 nm
     - 8.88 um
     - 173.88 um
     - 5.1%

Smallest outline
----------------

Each limit alone gives the smallest die at height 1.2 times width, in whole
sites (0.054 um) and rows (0.27 um), as ``flow/floorplan.py`` snaps it. The
cell-density limit keeps 9,776.0 um2 of cells, 5,032.7 um2 of macros, halos
and channels, the 1.08 um margin and the band at 30.024 um and 55.0%, and
puts the other cells outside the band at a given density. The density used
is 64.8%, that of the densest bin clear of the band and the macros.

.. list-table::
   :header-rows: 1

   * - Limit
     - Die, um
     - um2
     - Of release 2.0's die
     - Arithmetic
   * - cell density outside the band
     - 133.704 x 160.65
     - 21,479.5
     - 85.3%
     - sites beside the band at least (9,776.0 - 0.550 x band sites) / 0.648
   * - north row: history SRAMs with their channel, the band, the coefficient SRAM with its channel
     - 130.842 x 157.14
     - 20,560.5
     - 81.6%
     - core width 78.946 + 30.024 + 19.710 = 128.680 um
   * - pin pitch, north and south
     - 28.512 x 34.29
     - 977.7
     - 3.9%
     - 26.30 um of M5
   * - pin pitch, west and east
     - 9.234 x 11.34
     - 104.7
     - 0.4%
     - 8.88 um of M4
   * - routing outside the band
     - none
     -
     -
     - M2 from 43% to 58% fill at 64.8% density
   * - for comparison: the band as dense as the rest, 64.8%
     - 131.436 x 157.95
     - 20,760.3
     - 82.4%
     -

The cell-density limit against the density outside the band:

.. list-table::
   :header-rows: 1

   * - Density
     - Die, um
     - um2
     - Of release 2.0's die
   * - 60%
     - 136.566 x 163.89
     - 22,381.8
     - 88.8%
   * - 65%
     - 133.650 x 160.38
     - 21,434.8
     - 85.1%
   * - 70%
     - 131.004 x 157.41
     - 20,621.3
     - 81.9%
   * - 75%
     - 128.736 x 154.71
     - 19,916.7
     - 79.1%

The breakdown supports a die of 133.704 x 160.65 um (21,479.5 um2, 85.3% of
release 2.0's). The through-bus band limits it first, through the density
that it leaves to the rest of the core. Its 30 um cannot narrow, because the
bus needs 24.67 um of M5 tracks at its pins, and M7, the band's fullest
layer, would reach about 30.024 / 24.67 x 80.7% = 98% of its tracks. It
cannot take more cells either, since it holds every cell over the adjusted
capacity. Its cells then stand at 55%, and the cells beside it must stand at
64.8%, as dense as release 2.0's densest bin. Were the band as dense as the rest, the same
density would give 82.4%, so the band costs 2.9 points. The specification's
21,413.3 um2 gives 133.488 x 160.38 um, where the cells outside the band
need 65.2%, above every bin of release 2.0 but within its densest 10 um
squares.

The next limit, and a hard one while the five SRAMs stay in one north row,
is the macro channels with the band between them: 130.842 um of width,
81.6%. At 70% outside the band the density limit meets it (81.9%).
Routing demand outside the band does not bind: M2 would reach 58% of its
tracks outside the reserve at 64.8%. Pin pitch needs at most 18% of an edge
at the present size. Timing was not assessed. Release 2.0 signed off at
1.0 GHz with +112.6 ps at SS (run 35), and a smaller die shortens the
lanes' runs to the east pins and the run between the stages.

Not done
--------

- The outlines are arithmetic on this layout, not layouts. No trial outline
  was floorplanned, placed or routed, and the density that routing allows
  outside the band is taken from release 2.0's own bins, not measured at a
  smaller outline.
- The model keeps every cell, the clock tree and the repair buffers
  included, and the band's density. Shorter wires may need fewer repair and
  clock buffers, and more hold buffers.
- Timing, IR drop and power at a smaller outline were not estimated.
- Fill in the global-route tables counts blockages and wires together. The
  supply grid's share of each grid cell was not split out.

Pictures
--------

.. image:: ../doc/images/placement.png
   :width: 600

Release 2.0's placement by unit, as the plan shows it (Floorplan), drawn
by ``make placement-picture`` from the same final DEF.

.. image:: ../doc/images/congestion.png
   :width: 400

The global router's usage against the adjusted capacity over release 2.0's
layout, all layers, drawn by ``make congestion-picture`` in a router session
that routes the final layout's placement again from
``build/flow/taps5/global_route.def`` (the through bus keeps its spacing
rule, which the DEF carries). The hot column is the through band, from the
north pins to the south pins, and the lanes' regions below the estimator
stay under about 80%.
