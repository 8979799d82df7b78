Run 14: a forced ECO round on the routed block
==============================================

The ECO stage (``flow/eco.tcl``) reads the routed database, times it on
extracted wires and repairs what misses. With nothing missing it passes the
database on unchanged, as in runs 6 to 13. Its repair path had not closed
since the trial of run 5, which left 689 port nets open after rerouting.

A round can now be forced on a database that meets timing. ``ECO_SETUP_MARGIN``
and ``ECO_HOLD_MARGIN`` (in ps, default 0) on make's command line raise the
slack that counts as met, and the repair then works to at least that margin.
Both values are part of the stage's stamp, so a new margin reruns the stage::

   make eco finish gds PNR_THREADS=4 ECO_HOLD_MARGIN=12

Cause
-----

The open nets were reproduced with commit 6a2f45a (the margins added, the
repair path as in run 5) on a copy of run 13's routed database at a hold
margin of 12 ps. Hold repair put in 1,218 buffers and resized 2 cells, and
2,433 nets lost their wires. The router left 16 violations after 9 rounds,
and the stage stopped with its error that the route does not close
(``tools/README.rst`` holds the router's lines).

Every marker lies on a port net at the die edge: 15 nets without any wire
(``adc_sample_i``, ``adc_trim_o``, ``dsp_sample_o``, ``scan_en``, ``scan_in``,
``scan_out``, ``test_mode``), each open at its port cell's pin, and one marker
on ``cfg_clk``. No cell on those nets had changed. The router had removed
their wires itself and had not routed them again.

Scratch scripts on the same database, which are not committed, then varied
one thing at a time:

.. list-table::
   :header-rows: 1

   * - Case
     - Port nets open after detailed routing
   * - run 5's round, full global route
     - 15
   * - the same with an incremental global route
     - 9
   * - no repair, wires of 213 port nets removed by hand, with a full,
       an incremental or no global route
     - 1 (``adc_trim_o[45]``) in each
   * - the same, detailed routing run a second time
     - ``adc_trim_o[45]`` routed, 4 other port nets open that had been routed
   * - the same, port pins first cut back to the die
     - 0, and 0 after a second detailed route
   * - the new round below without the pin cut
     - 16, and one marker beside a pin; two more passes left 18 and then 27 markers
   * - run 5's round with only the pin cut added
     - 0

In the case without repair, the old path of ``adc_trim_o[45]`` (M4 from the
pin, M3 at x = 1.737 um, M2 to the cell) stayed free and no other wire in
that corner changed, yet the router did not route the net again. The full
global route was therefore not the cause.

The port pins are the cause. The floorplan places each pin with its centre
on the die edge, so each pin shape (84 x 24 nm on M4 or M5) lies half
outside the die. The route stage's global route warns about every one of
them (895 warnings GRT-0036, a pin outside the die area). A route from scratch connects such pins. A detailed route on the
routed database reloads the finished wires, reworks the port nets near any
change at the edge, and does not always connect them again. Sign-off's
routing check passes these pins, since none lies wholly outside the die.

Fix
---

The round of commit 84d4ee2 first cuts every port pin back to its part
inside the die. A pin keeps its place on the edge and becomes 42 x 24 nm.
The round also takes the usual order of an ECO:

- the global route is incremental, opened before the repair and closed
  after the changed nets lose their wires;
- unchanged cells are locked only around detailed placement, so that the
  repair can resize them (run 5's order locked them before the repair,
  which then resized 2 cells instead of 426);
- every net on a new, resized or moved cell loses its wire;
- nets that the router leaves open, touched or not, lose their wires and
  are routed again, twice at most, and the stage stops with an error if the
  route still does not close.

Forced round
------------

Commit 84d4ee2 on a copy of run 13's layout, with ``make eco finish gds
PNR_THREADS=4 ECO_HOLD_MARGIN=12``. Hold at FF was +8.1 ps, so a 12 ps margin
forces a round of some size. The round cut back 895 port pins, added
1,205 hold buffers, resized 426 cells and moved none, and routed 3,259 nets
afresh. Detailed routing closed in its first pass (3.8 s of wall time), so
neither further pass ran. The round took 15 s, the stage about 26 s, and
``make eco finish gds`` 68 s. Timing is the flow's, on extracted wires
(``eco_before.txt`` and ``eco_after.txt``), in ps:

.. list-table::
   :header-rows: 1

   * - Figure
     - Run 13, routed
     - After the round
   * - setup WNS SS / TT / FF
     - +20.9 / +241.2 / +294.3
     - +20.8 / +241.3 / +294.3
   * - hold WNS SS / TT / FF
     - +21.0 / +13.7 / +8.1
     - +27.3 / +19.4 / +12.1
   * - standard cells (no taps or fillers)
     - 57,240
     - 58,445
   * - signal nets
     - 64,791
     - 65,996
   * - router violations
     - 0
     - 0

``signoff run signoff/viana_tsc.toml --only routing,lvs --out build/sig_eco``
on the round's final DEF and GDS took 315 s::

   PASS  lvs          7 of 7 items passed, 161 s
   PASS  routing      6 of 6 items passed, 313 s
   figures: wire_length_um=3.904e+05
   SIGNOFF PARTIAL viana_tsc (not signed off): 2 passed; not run: lock, design, ...

Routing found no rule violation, open, short or net outside the die, and
LVS found all 65,998 nets closed and every port labelled on its pin.

``signoff run signoff/viana_tsc.toml --only slack,electrical --out
build/sig_eco_timing`` on the same layout took 289 s and passed both (36 and
13 items). Its worst setup slack is +27.6 ps and its worst hold slack +11.6
ps, against +27.8 and +3.0 ps for run 13::

   PASS  electrical   13 of 13 items passed, 287 s
   PASS  slack        36 of 36 items passed, 288 s
   figures: period_ns=1 setup_slack_ns=0.027629 hold_slack_ns=0.011551

Without a margin, the same commit on run 13's database printed ``eco:
setup, hold, slew and capacitance are met on the routed database; nothing to
mend`` and wrote an ``eco.def`` byte for byte equal to ``route.def``.

Open
----

- The released block's pins still lie half outside the die; only a round
  cuts them back. Placing them inside the die belongs to the floorplan, and
  that change rebuilds the block.
- The views were not rebuilt for the round. Their pins will be the shorter
  ones, at the same places on the edge.
- Sign-off ran routing, LVS, slack and electrical only. DRC, the function
  checks and the rest were not run on the round's layout, which is a trial
  and not for release.
- The two further route passes did not run here. Without the pin cut they
  made the count worse, so they are no cure for pins at the edge.
- Run 5's count of 689 came from another database and was not reproduced;
  the 16 markers above are run 13's.
