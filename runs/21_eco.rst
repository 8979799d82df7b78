Run 18: the release 1.1 ECO on release 1.0's layout
====================================================

Run 18 is ``make eco finish gds`` at commit 2513472 in the main checkout,
after ``make release-1.0-layout`` had rebuilt release 1.0's layout in
``build/flow/release-1.0`` from ``rtl/`` with ``eco/lms_rounding.patch``
taken back. Sign-off then ran in parts on the result:
``--only frozen,equiv,rtl,placement,routing,structure`` and
``--only slack,electrical,clocks,antenna``. The whole sign-off of release
1.1 is runs 19 and 20 (``22_release_1_1.rst``).

Release 1.0's layout
--------------------

The rebuild ran synthesis through the finish stage in 1 minute 46 seconds
on 8 threads, and its final DEF equalled the released one::

   echo "7b3126a2c85943da056520b5a3e50d02  build/flow/release-1.0/final.def" | md5sum --check --strict
   build/flow/release-1.0/final.def: OK

Its synthesized netlist and floorplan DEF equalled run 17's byte for byte
too (MD5 e5cb248f and c29cd8bf).

Synthesis
---------

.. list-table::
   :header-rows: 1

   * - Netlist
     - Cells
     - Registers
     - Area (um2)
   * - release 1.0 (run 17)
     - 50,642
     - 10,545
     - 11,976.8
   * - release 1.1
     - 51,000
     - 10,545
     - 12,017.4

Synthesis builds the whole netlist again, so gate names and much of the
structure differ from release 1.0's even where the logic did not change.
The ECO therefore takes the new netlist as a target to match, not as a
list of gates to copy.

The ECO stage
-------------

``flow/eco_target.py`` gave all 10,541 scan registers the layout's scan
flop, enable and chain input, and the 16 scan outputs the ends of their
chains. The router's netlist update then reported (its own lines are in
``tools/README.rst``, Log excerpts) that 51 inputs of registers, macros and
output ports get another signal, that 584 gates of the new netlist come in,
and that it proved 8,376 nets equal and gave up on none. Of the database's
60,438 cells (fill aside), 141 go and 676 come, and no register changes its
cell, its name or its polarity.

The 51 register inputs that get another signal are 17 bits of each of the
three step registers (found by comparing the cell that drives each register
input in the two netlists). The eighteenth bit of each keeps its driving
cell. A first trial with the
synthesized netlist as it stands, without the scan flops, turned all 10,541
scan flops back into plain ones and dropped the chains, so the target
netlist is needed.

The new logic hangs on the released buffer trees of the step exponents and
running sums. Placed and routed without repair it missed setup at SS by
489.5 ps, with slews of 381 ps against the 320 ps limit on those trees.
Repair on the placement's estimate, with every released cell held, brought
that to -5.9 ps. A margin of 30 ps there was tried once and was worse
(-13.2 ps, 1,042 buffers), because it reached released paths that meet
timing with 20.9 ps, so the stage aims at 10 ps. The repair rounds on
extracted wires then gave, in the flow's timer:

.. list-table::
   :header-rows: 1

   * - Step
     - SS setup WNS (ps)
     - SS setup TNS (ps)
     - FF hold WNS (ps)
     - Released cells to SLVT
     - Nets routed afresh
   * - release 1.0, as routed
     - +20.9
     - 0
     - +8.1
     -
     -
   * - new logic placed, repaired on the estimate, routed
     - -7.4
     - -48.7
     - +8.1
     -
     - 1,479
   * - round 1
     - -6.6
     - -34.2
     - +8.1
     - 20
     - 89
   * - round 2
     - +2.6
     - 0
     - +8.1
     - 13
     - 109
   * - round 3
     - +9.0
     - 0
     - +8.1
     - 21
     - 111

The stage's log ends ``patch: 1045 cells added, 141 removed, 54 resized, 0
moved``. The 54 resized cells are released cells on the step registers'
paths that took the SLVT cell of the same footprint, in place. The stage
left setup 1 ps short of its own 10 ps aim after three rounds and says so in
its log; sign-off's margin is larger (below). Every detailed route closed
with 0 violations. The stage took 68 seconds, and a second run gave the
same database.

Sign-off on the ECO
-------------------

.. list-table::
   :header-rows: 1

   * - Check
     - Result
   * - frozen (ports, pins, pin order, outline, placement, clock tree)
     - pass, 7 of 7 items; 141 removed cells excepted, 0 exceptions unused
   * - equiv, rtl
     - pass, 6 of 6 and 7 of 7 items
   * - placement, routing, structure
     - pass
   * - slack
     - pass, 36 of 36 items
   * - electrical
     - pass, 13 of 13 items

Sign-off's figures for the ECO: cells_added 1,045, cells_removed 141,
cells_resized 54, cells_moved 0, nets_rerouted 1,772. Its worst setup path
at SS in functional mode is +21.9 ps, from ``u_history.visit_write`` to a
running sum (``u_history.g_channel[4].offset[27]``), a released path whose
start register now also drives the new logic; release 1.0 had +27.8 ps. The
step registers are not among its 15 worst SS paths. Hold at FF is +7.7 ps,
as in release 1.0.

The ECO's netlist (``build/flow/taps5/eco.v``) was also proved equal to
``rtl/`` by the project's equivalence job (``make eco-equiv``), and a copy
with ``dsp_valid_o``'s output buffer made an inverter was found unequal
(``make eco-equiv-fault``, exit 1, 2.5 minutes). A first planted fault,
release 1.0's own netlist against the new RTL, had no answer after 5
minutes, because the difference only shows after a visit's update, and it
was stopped.

Not run here: the bench on the netlists (gatesim), power, IR, DRC and LVS,
which the whole sign-off in runs 19 and 20 covers.

Checks seen to fail
-------------------

The checks that the ECO added were each run once on a bad input, after the
release run, with the scripts of commit 981a8ac:

- ``make release-1.0-check`` on a copy of release 1.0's final DEF with one
  character added fails (``FAILED``, ``1 computed checksum did NOT match``).
- ``make eco-frozen-check`` compares with ``diff``; a copy of the committed
  exceptions with one name changed differs from the generated file (exit 1).
  This was run by hand, not by a target.
- ``make eco-target-fault`` (in ``make ci``) gives ``flow/eco_target.py`` a
  copy of the synthesized netlist with ``u_lms.skew_step[0]`` renamed and
  requires it to refuse the pair: ``register u_lms.skew_step[0]$_SDFFE_PP0P_
  of the layout is not in the synthesized netlist``.
- ``make eco-equiv-fault`` (in ``make ci``), above.
