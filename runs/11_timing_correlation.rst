Timing correlation and the hold margin
======================================

Run 13 passed sign-off with hold at FF of only +3.0 ps, although the flow
repairs hold to 5 ps and its own final report read +8.1 ps. ``make
correlation`` takes sign-off's five worst setup paths at SS and hold paths
at FF in each mode from a sign-off run's timing tables and times the same
endpoints in the flow's timer on the same layout, once with the flow's own
extraction and once with sign-off's SPEF read for each corner. On run 13
(``CORRELATE_SIGNOFF=build/sig_base``, sign-off's ``slack`` check on the
rebuilt run 13), slack in ps:

.. list-table::
   :header-rows: 1

   * - Mode, check
     - Sign-off
     - Flow
     - Flow on sign-off's SPEF
     - Endpoint (startpoint)
   * - func setup SS
     - +27.8
     - +21.3
     - +27.5
     - ``g_lane[0].u_lane.middle_sum[0][24]$_DFF_P_/D`` (``g_lane[0].u_lane.middle_row[1][2]$_DFF_P_/QN``)
   * - func setup SS
     - +29.8
     - +20.9
     - +29.5
     - ``g_lane[0].u_lane.high_sum[0][24]$_DFF_P_/D`` (``g_lane[0].u_lane.high_row[0][2]$_DFF_P_/QN``)
   * - func setup SS
     - +30.2
     - +23.7
     - +30.2
     - ``g_lane[0].u_lane.low_sum[0][24]$_DFF_P_/D`` (``g_lane[0].u_lane.low_row[1][0]$_DFF_P_/QN``)
   * - func setup SS
     - +31.7
     - +25.8
     - +31.7
     - ``g_lane[0].u_lane.low_row[1][22]$_DFF_P_/D`` (``g_lane[0].u_lane.operand[1][1]$_DFF_P_/QN``)
   * - func setup SS
     - +32.8
     - +23.1
     - +28.7
     - ``g_lane[4].u_lane.high_sum[0][24]$_DFF_P_/D`` (``g_lane[4].u_lane.high_row[0][7]$_DFF_P_/QN``)
   * - func hold FF
     - +3.0
     - +8.3
     - +6.6
     - ``g_lane[2].u_lane.active[46]$_SDFF_PP0_/SI`` (``scan_in[14]``)
   * - func hold FF
     - +7.7
     - +8.1
     - +7.7
     - ``g_lane[5].u_lane.shadow[62]$_SDFF_PP0_/SI`` (``g_lane[5].u_lane.operand[3][7]$_DFF_P_/QN``)
   * - func hold FF
     - +8.6
     - +8.6
     - +8.6
     - ``u_input.g_stage[5].window_value[11]$_SDFF_PP0_/SI`` (``u_input.g_stage[5].next_value[12]$_SDFF_PP0_/QN``)
   * - func hold FF
     - +8.7
     - +9.1
     - +8.6
     - ``g_lane[7].u_lane.low_row[2][11]$_DFF_P_/SI`` (``g_lane[7].u_lane.sum[8]$_DFF_P_/QN``)
   * - func hold FF
     - +8.7
     - +8.7
     - +8.7
     - ``u_input.g_stage[5].window_value[12]$_SDFF_PP0_/SI`` (``u_input.g_stage[5].next_value[9]$_SDFF_PP0_/QN``)
   * - shift setup SS
     - +665.2
     - +643.5
     - +648.1
     - ``u_cfg_cdc.request_data[3]$_SDFFE_PP0P_/D`` (``u_cfg_stream.send_data[3]$_SDFFE_PP0P_/QN``)
   * - shift setup SS
     - +667.1
     - +654.0
     - +658.9
     - ``u_cfg_cdc.request_data[5]$_SDFFE_PP0P_/D`` (``u_cfg_stream.send_data[5]$_SDFFE_PP0P_/QN``)
   * - shift setup SS
     - +679.0
     - +670.8
     - +679.0
     - ``u_cfg_stream.send_data[4]$_SDFFE_PP0P_/D`` (``u_cfg_cdc.request_data[4]$_SDFFE_PP0P_/QN``)
   * - shift setup SS
     - +681.9
     - +679.5
     - +681.4
     - ``u_cfg_cdc.request_data[4]$_SDFFE_PP0P_/D`` (``u_cfg_stream.send_data[4]$_SDFFE_PP0P_/QN``)
   * - shift setup SS
     - +687.6
     - +682.4
     - +687.5
     - ``u_cfg_cdc.request_data[1]$_SDFFE_PP0P_/D`` (``u_cfg_stream.send_data[1]$_SDFFE_PP0P_/QN``)

In shift mode the five worst hold paths are the same scan paths with the
same slack (hold does not depend on the period), and the five worst setup
paths are the handshake words between the two clocks, 665 to 688 ps at
sign-off and 2 to 22 ps less in the flow.

Two causes show in the columns:

- Extraction. The flow's extraction reads register paths 6 to 10 ps worse
  for setup than sign-off's, and hold within 0.5 ps either way. With
  sign-off's SPEF the flow's timer agrees with sign-off to 0.3 ps on eight
  of the ten functional paths. Setup margin is therefore lost in the flow,
  not at sign-off.
- Port budgets. The one input path among them, ``scan_in[14]`` into a lane
  flop, reads 5.3 ps better in the flow than at sign-off, and still 3.6 ps
  better on sign-off's SPEF. The constraints count port budgets from the
  register whose clock arrival is nearest the mean (``at_mean_arrival``).
  Sign-off times each corner in a session of its own and takes the register
  nearest that corner's mean, while the flow's session holds SS, TT and FF
  and takes one register for all three. At FF the flow's reference arrived
  at 127.1 ps and sign-off's at 123.5 ps, so each input's data starts 3.6
  ps earlier at sign-off, which is that much less hold.

The ECO stage now holds the margin on its extracted wires that sign-off
needs: 6 ps of hold on every endpoint (``ECO_HOLD_MARGIN``, from the 0.5 ps
of the register paths) and 11 ps on the paths from each data and scan
input (from the 5.3 ps of the input path), with a delay cell put between a
short input and its loads where its setup at SS keeps 100 ps. Each repair
in a round now runs only for what misses, because the router's hold repair
also pads every endpoint that meets hold narrowly (455 buffers in a trial
round that ran it unasked). The round also cuts the port pins back to the
die before routing (``12_eco_round.rst``).

On run 13's routed database (``make eco finish gds`` on a copy, then
``signoff run ... --only slack,electrical,routing,lvs``), the stage ran one
round:

.. list-table::
   :header-rows: 1

   * - 
     - Run 13
     - Run 13 with the ECO round
   * - cells added
     - 
     - 3 delay cells on inputs, 0 hold buffers
   * - nets routed afresh
     - 
     - 6, router violations 0
   * - sign-off setup, SS
     - +27.8
     - +27.8
   * - sign-off hold, FF
     - +3.0 (``scan_in[14]``)
     - +7.7 (a scan path inside the lanes)
   * - sign-off routing, LVS
     - pass
     - pass

The cost is three cells; the power ratios of the final run are in the
record of runs 11 to 13. A register-path margin of 6 ps costs nothing on this layout, whose
worst register hold in the flow is +8.1 ps.

For setup (+27.8 ps at sign-off), the five worst paths all end on the
lanes' stage-6 row sums (``*_sum[0][24]``), a carry-save tree over the taps
and a 25-bit carry-propagate adder. On the worst path the launching row
registers' clock arrives 12.5 ps after the capturing sum registers' once
the common path's pessimism (23.2 ps) is taken off, because the row gate
and its leaf buffer carry 46 registers (83 ps from the shared buffer,
against 71 ps on the sum gate's branch). What would be tried next, in
order: repair
setup in the flow against sign-off's extraction (the flow now gives away 6
to 10 ps), balance the lanes' row and sum gate branches or give the sum
registers useful skew (insert_buffer on their leaf nets after the tree),
then move the row adders' full adders (LVT now) to SLVT, whose share of
cells is 12.7%.

Commands: ``signoff run signoff/viana_tsc.toml --only
slack,power,ir,clocks,electrical --out build/sig_base``; ``make correlation
CORRELATE_SIGNOFF=build/sig_base``; the trial round on a copy of the build.
