Run 25: release 1.3's metal-only ECO on release 1.2's spares
=============================================================

Release 1.3 makes R32's fix (commit de8c55a) as a metal-only ECO of release
1.2's layout, rebuilt from this checkout in ``build/flow/release-1.2`` with
release 1.3's change taken back (``make release-1.2-layout``: final DEF MD5
906c0c98, the released one, in 2 min 33 s). The trials below ran the ECO
stage (``make eco``, then ``make finish``) in the main checkout between
commits 9d5cf4a and 74d2281, each from the same start layout, on this
15-core machine beside other work. The stage's own timing is on its
extracted wires; sign-off's figures for the kept layout are in run 26.

What changed
------------

Synthesis of release 1.3's RTL gave 50,619 cells (release 1.2: 50,479).
Simulating release 1.2's final netlist against it on 8,192 random values
listed 64 registers whose next state differs, the low byte of DELAY in
each channel (``u_lms.g_channel[0..7].delay_value[0..7]``), and no other
register, output or SRAM input. No clock enable differs.

Trials
------

e1. The new netlist followed back from the changed registers to nets that
release 1.2 has: 21 gates between 30 old nets and 8 register inputs (each
output drives one DELAY bit of all eight channels). Synthesized for area
onto the spares' functions: 32 cells (17 NOR2, 9 OAI21, 2 AND2, 2 OR2, one
AO22, one NAND2), taken up to 29 um from their places. Setup at SS failed::

   SS  setup wns   -73.2 tns   -3365.1  hold wns    27.5 tns       0.0
   spare_g038_nand2_0/Y (NAND2x1)   fanout 8   18.90 fF   slew 293.54   delay 170.32

A NAND2x1 drove eight gates over the LMS, and 17 inputs broke the 320 ps
slew limit.

e2. The difference synthesized against release 1.2's timing at SS (each
input's arrival, each output's required time less 150 ps for wires): the
mapping took 12 OR2, and three found no free OR2 within 30 um, so the stage
refused them. With 40 um: 35 cells and -109.9 ps at SS.

e3. The same with 250 and then 400 ps for wires and a fanout limit of 4: 38
cells, -92.6 ps. The worst path ran from an old comparator net that
settles at 642 ps through a chain of five OR2 spares::

   _094386_/Y (INVx1_ASAP7_75t_L)          642.45
   spare_g027_or2_0/Y (OR2x2_ASAP7_75t_R)  705.43
   ...
   spare_g037_or2_0/Y (OR2x2_ASAP7_75t_R) 1029.50
   spare_g037_nor2_0/Y (NOR2x1_ASAP7_75t_R) 1203.76   slack -92.62

Synthesis saw no wires, so it left the chain, and each spare hop cost 50 to
100 ps. More margin did not change its mapping.

e4. Every changed register's new input is its old input with some
fractions cleared (new within old on all 8,192 values), so the script looks
for one net that is high wherever a new input is high and low wherever a
bit is cleared. Release 1.2 has one, ``_056180_``: the difference is then
``old input AND _056180_`` for each of the eight bits. Synthesis mapped it
onto 8 AND2 and added 3 INVx2 for the fanout limit; the worst of them is
26.1 um from its place. Setup through the spares +70.6 ps at SS, hold +65.3
ps at FF, and the block's worst setup +21.8 ps at SS is release 1.2's own
path, unchanged. The layout kept every cell in place, but
``flow/spare_wires.py`` found 27 nets with unchanged pins whose wires the
router had moved aside by a track or two, and sign-off's frozen check
counted 57 nets rerouted.

e5. Every net that keeps its pins was held as fixed wire while the router
ran. No other net moved, but the router then reported 136 places where the
new wires stood beside a clock or through-bus wire closer than that net's
rule of twice the spacing (DRT-9933), since the held wire could not make
way. The rerouted nets now take twice the spacing themselves
(``eco_spacing``), and the spare tie nets, which the layout had kept, are
held too. The kept stage:

.. list-table::
   :header-rows: 1

   * - Figure
     - Release 1.2
     - Release 1.3 (e5)
   * - setup at SS, worst / through the spares, ps
     - +21.8 / none
     - +21.8 / +65.2
   * - hold at FF, worst / through the spares, ps
     - +10.0 / none
     - +10.0 / +66.8
   * - slew and load limits
     - met
     - met
   * - cells added, removed, moved, resized
     -
     - 0, 0, 0, 0
   * - nets with new pins (new nets)
     -
     - 30 (11)
   * - other nets with moved wires
     -
     - 0
   * - places beside a held wire under its spacing rule
     -
     - 33
   * - spare cells taken
     -
     - 8 AND2x2, 3 INVx2, in 8 groups

The new wiring lies on M2 to M7 with V1 to V6, and on M1 only where vias
reach the cells' pins (``spare_wires.txt``: M1 205, V1 205, M2 616, V2 280,
M3 620, V3 231, M4 397, V4 148, M5 396, V5 125, M6 212, V6 88, M7 46
segments and vias). The router reported the 33 places beside held wires
where a rule of twice the spacing is not kept (DRT-9933), and 51.4 um of the
new nets' wire near pins at the normal spacing (DRT-9919, written as taper).
Neither is a rule of the kit's deck, and run 26's drc passed. The review
(R53) counted the pairs on the final DEF: 11 rerouted nets lie at the
minimum spacing beside 15 through-bus nets, 16 pairs, against 209 such pairs
between the through bus and other nets in release 1.2; none lies beside a
clock net that carries a rule.

The spares taken are in ``build/flow/taps5/spare_assign.log`` and the
viana_tsc plan, Release 1.3. ``make spare-patch-fault`` refuses a gate
with no free spare within 1 um and finds the difference wrong when one AND2
is taken for an OR2; ``make spare-wires-fault`` refuses a copy of the layout
with one M4 wire of another net moved by a track.

Not done: the random simulation proves nothing by itself; sign-off's equiv
check (run 26) proves the patched netlist against the new synthesis.

Run 26: sign-off's layout checks
--------------------------------

``signoff run signoff/viana_tsc.toml --only
frozen,equiv,rtl,slack,electrical,clocks,drc,lvs,routing,antenna,placement``
on the kept layout (commit 9d5cf4a, after ``make views scan``), 29 minutes::

   PASS  placement    4 of 4 items passed, 106 s
   PASS  equiv        6 of 6 items passed, 301 s
   PASS  frozen       7 of 7 items passed, 409 s
   PASS  electrical   13 of 13 items passed, 470 s
   PASS  slack        36 of 36 items passed, 483 s
   PASS  lvs          7 of 7 items passed, 588 s
   PASS  routing      6 of 6 items passed, 1028 s
   PASS  drc          3 of 3 items passed, 1129 s
   PASS  rtl          7 of 7 items passed, 1360 s
   PASS  clocks       16 of 16 items passed, 1747 s
   figures: ... setup_slack_ns=0.029635 hold_slack_ns=0.009627

Frozen kept ports, pins, pin order, outline, placement, base layers and
clock tree (cells added, removed, moved and resized 0; nets rerouted 30).
Equiv proved the patched netlist against release 1.3's synthesis, with scan
held off and the scan outputs not compared; rtl compared it with
``rtl/``, with 2,920 of 32,536 compare points resting on random cycles as in
release 1.2. Setup +29.6 ps at SS and hold +9.6 ps at FF are release 1.2's
paths; the spares' paths are not the worst.

