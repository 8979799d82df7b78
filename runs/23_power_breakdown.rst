Power by unit and kind, and the changes of release 1.2
=======================================================

Release 1.1's partial-load ratio was 56.1% against at most 55% (R34). This
record measures where each workload's power goes on release 1.1's layout,
and then judges each change of release 1.2 by ``make power`` on its own
layout. Every figure is standard-cell power at TT with the layout's
extracted parasitics (``views/viana_tsc_TT.spef``) and the bench's activity.

Measurement on release 1.1
--------------------------

``make power POWER_FLAGS=--breakdown`` on release 1.1's final layout
(``build/flow/release-1.1``, DEF MD5 c203cdd5, the released one) wrote each
cell's power in each workload, and ``make power-breakdown``
(``scripts/power_breakdown.py``) summed it by unit and by kind. The cells
that keep no unit in their name (repair buffers) take the unit of the cells
they drive. The ratios were those of the release run: 27.55, 15.45 and
3.67 mW, 56.1% and 13.3%.

.. list-table:: Release 1.1, mW
   :header-rows: 1

   * - Unit
     - Full load
     - Partial load
     - Idle
     - Idle plus half of full above idle
   * - input stage
     - 1.154
     - 0.659
     - 0.172
     - 0.663
   * - lanes 0, 2, 4, 6
     - 8.681
     - 8.517
     - 0.050
     - 4.366
   * - lanes 1, 3, 5, 7
     - 8.199
     - 0.242
     - 0.045
     - 4.122
   * - correlator
     - 2.339
     - 0.572
     - 0.007
     - 1.173
   * - history, LMS, loader
     - 0.311
     - 0.262
     - 0.027
     - 0.169
   * - configuration
     - 0.013
     - 0.013
     - 0.013
     - 0.013
   * - through bus
     - 2.690
     - 2.691
     - 2.690
     - 2.690
   * - clock tree buffers
     - 4.120
     - 2.455
     - 0.636
     - 2.378
   * - top level
     - 0.044
     - 0.041
     - 0.032
     - 0.038
   * - standard cells
     - 27.550
     - 15.449
     - 3.672
     - 15.611

By kind, full load spent 4.91 mW in the clock network (buffers and gates
with the wires they drive), 9.94 in the registers' own power, 1.77 on their
outputs, 4.17 and 6.65 in combinational internal power and switching, and
0.11 in leakage; partial load 2.87, 5.30, 1.01, 2.23, 3.92 and 0.12; idle
0.68, 1.15, 0.25, 0.24, 1.21 and 0.14.

Partial load as a whole was 0.16 mW below idle plus half of full load's
part above idle. That mark is itself 56.7% of full load, because idle is
13.3%; the ratio can reach 55% only where partial load is well below it.
The even lanes run in partial load as in full load, as the workload asks;
the estimator was the one place where partial load's work is an eighth of
full load's while its power was not.

The clock network, split at the outermost gate above each cell:

.. list-table:: Release 1.1, clock network, mW
   :header-rows: 1

   * - Outermost gate
     - Cells
     - Full
     - Partial
     - Idle
   * - port tree, buffers
     - 62
     - 0.455
     - 0.455
     - 0.455
   * - lane array root, buffers at its level
     - 40
     - 0.324
     - 0.324
     - 0
   * - lane array root, the gates at its level
     - 29
     - 0.244
     - 0.241
     - 0
   * - lane array root, below a lane gate
     - 267 and 28 gates
     - 2.492
     - 0.951
     - 0
   * - estimator root, buffers at its level
     - 25
     - 0.401
     - 0.401
     - 0
   * - estimator root, its 82 leaf gates
     - 82
     - 0.208
     - 0.093
     - 0
   * - estimator root, below a leaf gate
     - 131
     - 0.343
     - 0.105
     - 0
   * - through-bus stage two
     - 6
     - 0.114
     - 0.114
     - 0.114

The estimator's root gate stayed open through the whole partial-load window:
running estimation requested it in every cycle, also in the seven parts of
each slot that make no visit. Its own level of the tree and the clock pins of
its 82 leaf gates took 0.49 mW of partial load, as much as at full load.

The causes that the issue listed, as the measurement decided them:

a. Clock gates and the tree. The leaf gates sit at the centres of their
   registers (the tree builder places them there), so what switches above
   them is the root's own level. For the estimator that level switched
   between visits (above); for the lane array it switches in both loads
   alike, since the even lanes run in both.
b. Lane placement. The even lanes run alike in both loads, so their wires
   count alike in both; no arrangement was tried (below).
c. Estimation one visit in eight: the estimator's root level (0.49 mW) and
   the LMS sequence and context registers, which took the clock in every
   cycle (0.16 mW in both loads), held; the correlator's own gates were
   closed between visits.
d. The disabled lanes drew 0.24 mW in all, of which 0.05 mW is leakage and
   most of the rest repair buffers on wires between the lanes; their
   registers and multipliers did not toggle. Not worth a change.
e. The through bus drew 2.69 mW in every workload. On layout e0 (below)
   its 514 registers took 1.24 mW, the three inverters of each bit between
   the stages 0.84 mW, the 262 output buffers that drive the ports' 10 fF
   0.45 mW, and the input side's hold cells 0.2 mW.
f. Leakage was 0.11 to 0.14 mW at TT in all: nothing to gain by Vt.

Judged changes
--------------

Each row is a whole layout from synthesis (2 minutes on 8 threads) and
``make power --breakdown`` on it (14 minutes on 4 threads), in a folder of
its own under ``build/flow``; e0 and later keep release 1.1's outline, which
the floorplan now takes whatever the netlist's area, so their LEF equals
release 1.1's.

.. list-table::
   :header-rows: 1

   * - Layout
     - Change against the row above it
     - Full mW
     - Partial mW
     - Idle mW
     - Partial / full
   * - release 1.1
     - (the ECO layout)
     - 27.550
     - 15.449
     - 3.672
     - 56.1%
   * - e0
     - a new implementation of release 1.1's RTL at its outline, with 45
       spare-cell groups
     - 27.434
     - 15.494
     - 3.717
     - 56.5%
   * - e1
     - the estimator's leaf gates moved next to its root gate before the
       tree: the tree builder moved them back to their registers
     - 27.406
     - 15.481
     - 3.703
     - 56.5%
   * - e2
     - the same with the gates locked while the tree is built
     - 27.738
     - 15.518
     - 3.704
     - 55.9%
   * - e3
     - e2 with the through bus's nets at twice the spacing
     - 27.600
     - 15.397
     - 3.588
     - 55.8%
   * - r1
     - e0 with the RTL change (the root gate closes between visits) and the
       through bus's spacing, without e1 and e2
     - 27.411
     - 14.825
     - 3.438
     - 54.1%
   * - r2
     - r1 with the LMS's visit settings on a gate of their own (reload only)
     - 27.476
     - 14.872
     - 3.635
     - 54.1%

Gathering the leaf gates (e2) shortened the estimator root's own level
(0.364 to 0.291 mW) but each gate then drove a long wire to its registers:
the buffers below the leaf gates rose from 0.318 to 0.761 mW at full load
and from 0.100 to 0.210 at partial load, so partial load gained nothing and
full load lost 0.3 mW. It was dropped. The wider spacing of the through bus
lowered the bus from 2.725 to 2.608 mW in every workload (e2 to e3), and
was kept.

The RTL change (r1) closed the estimator's root gate between visits. At
partial load the root's own level fell from 0.364 to 0.086 mW, its leaf gates
from 0.085 to 0.032, the buffers below them from 0.100 to 0.048, and the LMS
from 0.219 to 0.146 mW; full load stayed within 0.1 mW. The change is
described in the plan's clocking section and in R34.

In r2 the LMS fell by 0.045 mW in both loads, but the new netlist gave the
tree builder another tree: the port tree had 90 buffers (0.528 mW) against
r1's 43 (0.397 mW), and idle rose by 0.2 mW. The equivalence job between r1's
RTL and r2's netlist ended without an answer after 15 minutes (the equivalence tool's exit
2: no relation found between the registers, the new gate named as a register
without partner). The change was not kept: its saving is below the spread
between two trees.

Not tried: an arrangement of the lanes, operand isolation at the
correlator's lane multiplexers (about 0.05 to 0.1 mW of partial load, by
the same breakdown), and a tree with less balancing delay on the port tree.
The port tree's 43 to 90 buffers, between layouts of nearly the same
netlist, show that the tree builder's result moves by about 0.13 mW in every
workload; that spread bounds what the ratio can be promised to (about 0.2
points).
