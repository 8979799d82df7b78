Run 31: release 1.3's layout timed at 0.909 ns
==============================================

Before any change for the 1,100 MHz grade, release 1.3's final layout was
rebuilt in the main checkout (``make finish gds``: release 1.2's layout,
then the metal-only ECO; final DEF MD5 20763679, the released one) and
timed by sign-off in the new grade's configuration, with no flow change
(commit 668f75f)::

   signoff run signoff/viana_tsc_1100.toml --only slack,clocks --out build/signoff_a1100

Sign-off extracted the parasitics itself. Only setup in functional mode at
SS fails. Hold at every corner, shift mode and the clocks check pass::

   FAIL  slack        35 of 36 items passed, 224 s
         fail setup/func/SS: -0.061365 ns (at least 0), g_lane[0].u_lane.middle_row[0][1]$_DFF_P_/QN
         to g_lane[0].u_lane.middle_sum[0][25]$_DFF_P_/D; 837 of 21680 endpoints miss, by 23.85 ns in all

Failing endpoints by class
--------------------------

``scripts/slack_classes.py`` sorts every setup endpoint of sign-off's SS
table (``timing/func/SS/sta.tsv``) into the classes below. It fails on an
endpoint that no class takes. Slacks in ps.

.. list-table::
   :header-rows: 1

   * - Class
     - Endpoints
     - Failing
     - Worst
     - Total
   * - Lanes: multiplier rows (each product as three resolved rows)
     - 5,512
     - 382
     - -58.9
     - -12,460
   * - Lanes: row-sum carry-save tree and 26-bit adder
     - 1,823
     - 142
     - -61.4
     - -5,100
   * - Lanes: rounding, saturation, other lane registers
     - 3,002
     - 0
     - +81.5
     - 0
   * - LMS update
     - 1,418
     - 112
     - -58.8
     - -2,679
   * - History running sums
     - 1,862
     - 158
     - -40.8
     - -2,258
   * - Loader gain scaling
     - 968
     - 29
     - -51.5
     - -1,058
   * - Correlator products and accumulators
     - 1,884
     - 14
     - -41.6
     - -290
   * - Gate enables and isolation
     - 1,667
     - 0
     - +6.4
     - 0
   * - SRAM inputs (SRAM read paths end in the classes above)
     - 434
     - 0
     - +117.3
     - 0
   * - Through bus, between the stages
     - 767
     - 0
     - +376.6
     - 0
   * - Ports: west inputs / outputs (ADC)
     - 109 / 51
     - 0
     - +247.7 / +169.7
     - 0
   * - Ports: east outputs (DSP)
     - 113
     - 0
     - +67.4
     - 0
   * - Ports: north inputs / south outputs (through bus)
     - 257 / 257
     - 0
     - +134.4 / +134.0
     - 0
   * - Ports: config stream, reset, scan and test
     - 140
     - 0
     - +66.5
     - 0
   * - Input stage, configuration, reset synchronizers
     - 1,888
     - 0
     - +34.4
     - 0

No SRAM read path fails: every read is registered before use, and the
worst SRAM input keeps 117 ps. Both through-bus budgets of 500 ps hold at
0.909 ns with 134 ps to spare, and every port class passes. Slack
histogram of all 22,152 endpoints (the rest lie above +100 ps)::

      -70 .. -60      4
      -60 .. -50     97
      -50 .. -40    195
      -40 .. -30    147
      -30 .. -20     87
      -20 .. -10     82
       -10 .. +0    225
       +0 .. +10    260
      +10 .. +20    111
      +20 .. +30    170
      +30 .. +50    274
     +50 .. +100    725

Causes
------

``flow/class_paths.tcl`` reported the worst path of each failing class on
sign-off's SS parasitics (within 0.5 ps of sign-off's slack). Every one of
them launches about 230 ps into the clock tree and captures about 190 ps
in; 24 ps of that comes back as reconvergence credit, so about 17 ps of
skew and derate stand against each path, with 30 ps of uncertainty and 30
to 33 ps of scan-flop setup.

- Lane multiplier rows. Each row is an 18-bit tap times a 5-bit part of
  the operand, resolved into a 23-bit word in one cycle. Synthesis, which
  had met 1.0 ns, built the carry-propagate part as a ripple of full
  adders: the worst path crosses 20 ``FAx1`` carry outputs (about 30 ps
  each). Its operand register is an ``SDFHx1`` driving 19 loads (142 ps
  slew, 122 ps clock to output) ahead of an ``INVx1`` driving 19 more.
- Lane row sums. The same ripple form in the 26-bit sum of five rows.
- LMS update. The step exponent register ``context_mu_skew`` fans out
  through an ``INVx4`` to 42 loads and then an ``AND``/``AO`` shifter of
  ten levels before the step register.
- History running sums. ``visit_return`` reaches 39 multiplexer selects
  through two buffer levels (about 130 ps) and then a ripple adder.
- Loader gain scaling and correlator accumulators. Ripple chains of seven
  to ten full adders after the partial products.

The common cause is that synthesis and every repair step closed to
1,000 ps, so they had no reason to take faster adder forms, larger
registers or more low-threshold cells. There is room for them: SLVT was
9.80% of the cells against the limit of 32% (run 29), and the latency is 8
cycles against the limit of 10.

Planned fixes
-------------

1. Synthesis and every repair stage close to 909 ps (``FLOW_PERIOD_PS``,
   ``SYNTH_PERIOD_PS`` from layout 2.0 on), so that adder forms, sizing and
   threshold follow the faster clock. This addresses all five failing
   classes, and it is judged first, at global route.
2. If lane paths still fail: keep each row in carry-save form (sum and
   carry vectors) at stage 5 and resolve it in stage 6's tree, which takes
   the 23-bit ripple out of stage 5 and adds one compressor level to stage
   6, with no change of latency.
3. If the LMS or history paths still fail: duplicate ``context_mu_*`` and
   ``visit_return`` per channel group, an RTL change with no change of
   function.
4. Fences for the lanes (R24) only if the placed layout shows a lane's
   cells spread across another's stripe on a failing path.
