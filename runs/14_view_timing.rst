Run 15: hand-off timing models against flat timing
==================================================

The hand-off views were written by ``make views`` from the final layout in
the build folder, which was made from the layout scripts and RTL of run 13
(unchanged up to commit fd0bf48). Each corner's Liberty model comes from a
router session that has only that corner loaded, with the functional
constraints less the ports' driving cells. ``make view-timing`` (commit
c740281, ``flow/view_timing.py``) then compared the SS and FF models with
flat timing::

   make views PNR_THREADS=2
   make view-timing PNR_THREADS=2

At each corner OpenSTA 3.1.0 (the Makefile's ``STA``) read the project's
functional constraints three times: on the hand-off netlist with that
corner's SPEF (flat), on the corner's model in a wrapper netlist (model),
and on the model once more without the constraints' derates and clock
uncertainty (bare model). Every figure is in ps from the rising clock edge
at its source, ahead of the clock port's driving cell. Setup is how long
before the capturing edge an input must be stable at its pin, hold how long
after the launching edge it must stay, and an output's latest and earliest
change after the edge is its clock-to-output. Each row gives the worst port
of its group, and the last column the largest model-to-flat difference of
any one port. The output is ``build/flow/taps5/view_timing/comparison.txt``.

.. list-table::
   :header-rows: 1

   * - Port group
     - Figure
     - SS model
     - SS flat
     - FF model
     - FF flat
     - Largest port gap, SS / FF
   * - ADC samples
     - setup
     - 10.8
     - 12.5
     - -4.5
     - -2.7
     - -1.6 / -1.8
   * - ADC samples
     - hold
     - 172.7
     - 170.6
     - 110.4
     - 108.1
     - +2.2 / +2.3
   * - ADC reference and valid
     - setup
     - -1.6
     - 0.0
     - -8.9
     - -7.1
     - -1.6 / -1.8
   * - ADC reference and valid
     - hold
     - 150.3
     - 148.2
     - 102.0
     - 99.7
     - +2.1 / +2.3
   * - ADC trim and reference select
     - output max
     - 568.9
     - 566.3
     - 288.0
     - 285.4
     - +2.7 / +2.7
   * - ADC trim and reference select
     - output min
     - 340.8
     - 339.1
     - 185.1
     - 183.3
     - +1.7 / +1.8
   * - DSP samples and valid
     - output max
     - 589.0
     - 586.2
     - 316.4
     - 313.6
     - +2.8 / +2.8
   * - DSP samples and valid
     - output min
     - 329.3
     - 327.6
     - 188.4
     - 186.7
     - +1.8 / +1.9
   * - through bus in
     - setup
     - 11.3
     - 12.9
     - -8.3
     - -6.5
     - -1.6 / -1.8
   * - through bus in
     - hold
     - 157.1
     - 155.0
     - 108.0
     - 105.7
     - +2.1 / +2.3
   * - through bus out
     - output max
     - 385.5
     - 383.0
     - 213.8
     - 211.3
     - +2.6 / +2.6
   * - through bus out
     - output min
     - 302.7
     - 301.2
     - 170.4
     - 168.6
     - +1.7 / +1.8
   * - config stream in
     - setup
     - 557.4
     - 557.2
     - 265.9
     - 266.3
     - +8.4 / +3.4
   * - config stream in
     - hold
     - 66.6
     - 56.8
     - 45.3
     - 37.1
     - +17.5 / +9.5
   * - config stream out
     - output max
     - 387.0
     - 385.0
     - 193.8
     - 192.1
     - +2.1 / +1.8
   * - config stream out
     - output min
     - 234.7
     - 233.4
     - 127.8
     - 126.6
     - +1.3 / +1.2
   * - core reset
     - setup
     - -89.8
     - 102.5
     - -58.8
     - 57.2
     - -192.2 / -116.0
   * - config reset
     - setup
     - -30.9
     - 47.0
     - -23.0
     - 26.6
     - -77.9 / -49.6
   * - config reset
     - through max
     - 125.4
     - 125.3
     - 64.8
     - 64.7
     - +0.1 / +0.1
   * - scan in, core chains
     - setup
     - 7.8
     - 9.4
     - -11.1
     - -9.4
     - -1.7 / -1.8
   * - scan in, core chains
     - hold
     - 177.3
     - 175.2
     - 120.8
     - 118.5
     - +2.2 / +2.3
   * - scan in, config chain
     - setup
     - 193.2
     - 194.6
     - 90.6
     - 91.8
     - -1.3 / -1.2
   * - scan in, config chain
     - hold
     - -75.5
     - -77.1
     - -9.7
     - -11.3
     - +1.6 / +1.6
   * - scan out, core chains
     - output max
     - 508.2
     - 505.5
     - 280.5
     - 277.9
     - +2.8 / +2.6
   * - scan out, core chains
     - output min
     - 301.1
     - 299.4
     - 172.2
     - 170.4
     - +1.7 / +1.8
   * - scan out, config chain
     - output max
     - 390.1
     - 388.0
     - 198.1
     - 196.3
     - +2.1 / +1.8
   * - scan out, config chain
     - output min
     - 322.5
     - 321.2
     - 167.7
     - 166.6
     - +1.3 / +1.1

Neither side has an arc for the reset holds (the constraints declare the
reset pins asynchronous for hold) or for ``scan_en`` and ``test_mode``,
which the functional mode holds at 0.

What the models hold
--------------------

The bare model shows what the arcs carry by themselves:

.. list-table::
   :header-rows: 1

   * - Group, figure, SS
     - Bare model
     - Model
     - Flat
   * - ADC samples, setup
     - -20.1
     - 10.8
     - 12.5
   * - ADC samples, hold
     - 163.8
     - 172.7
     - 170.6
   * - DSP samples and valid, output max
     - 561.0
     - 589.0
     - 586.2
   * - DSP samples and valid, output min
     - 346.6
     - 329.3
     - 327.6
   * - config reset, through to the stream outputs
     - 119.4
     - 125.4
     - 125.3

The models carry no clock uncertainty. Outside the resets bare setup lies
30.4 to 32.6 ps under flat, and outside the config stream bare hold lies 6.1
to 7.0 ps under it. These are the constraints' 30 ps and 8 ps of
uncertainty, moved by the same 2 ps as in the next paragraph. The setup and
hold arcs appear to include the block's derated internal paths, since the
gap is no larger than the uncertainty. The clock-to-output and reset arcs
carry no derate either. Bare clock-to-output is about 4% under flat's latest
and 6% over its earliest, which are the constraints' 5% late and early
derates. The top must therefore apply its own uncertainty and OCV derates to
the block, as it does to any cell.

With the constraints applied to the model as at the top, every group but the
config stream inputs and the resets lies within 3 ps of flat timing, and
always the same way. The model asks 1.2 to 1.8 ps less setup and 1.6 to 2.3
ps more hold, and gives a latest change 1.7 to 2.8 ps later and an earliest
change 1.1 to 1.8 ps later, as if its clock arrived about 2 ps late. That
residue was not traced further.

What differs
------------

Config stream inputs. The model asks up to 17.5 ps more hold than flat
timing at SS (``cfg_in_data_i[31]``) and 9.5 ps at FF, and up to 8.4 ps more
setup. A report of the worst hold path from ``cfg_in_data_i[31]`` in the
router's own timer, read by hand on the same layout and SPEF, gave the
AO332x1 ahead of ``u_cfg_stream.send_data[63]`` 33.6 ps, where OpenSTA gives
the same cell 54.0 ps at the same input slew (89 ps) and load (0.65 fF).
The router's flat timing then asks -43.5 ps of hold at the pin, the model
-42.0 and OpenSTA's flat timing -59.5. The model thus follows the timer that
wrote it, and the gap lies between the two timers on this cell. It is
pessimistic, so the top may spend hold buffers that sign-off would not ask
for.

Resets. The constraints bound each reset pin's path to the first stage of
its synchronizer by one period from the pin without clock latency
(``set_max_delay -ignore_clock_latency``), so flat timing asks the pin to be
stable 102.5 ps (``rst_n``) and 47.0 ps (``cfg_rst_n``) before the clock edge
at SS. The models turn the bound into an ordinary setup check against the
synchronizer's clock, which credits the first stage's clock latency, and ask
-89.8 and -30.9 ps. The models are thus 192 ps and 78 ps more lenient than
the block's own constraint at SS (116 and 50 ps at FF). The top must keep
the bound on both resets with its own constraint. The reset's path through
to ``cfg_in_ready_o`` and ``cfg_out_valid_o`` agrees within 0.1 ps. In flat
timing both resets also reach the test-mode bypass of their synchronizers
(``u_core_reset.u_bypass/A2`` and ``u_config_reset.u_bypass/A2``), which has
no clock in the functional mode, and the models have no arc there.

The router warns that a model leaves out exceptions given with ``-through``
or ``-to``. In this block those are the bounds and false hold paths between
``clk`` and ``cfg_clk``. In the flat runs at SS and FF the paths of every
port are timed against one clock only, so no arc compared here depends on
them.

Hand-off constraints
--------------------

The first hand-off SDC files were written by the router. Read back by
OpenSTA on the hand-off netlist, the shift-mode file left 21,101 endpoints
unconstrained against 15,404 with the project's constraints, because its
port budgets counted from ``u_history.g_channel[0].offset[22]``, a register
behind the clock gate ``u_history.g_channel[0].u_gate.u_cell``. OpenSTA sees
that register unclocked in shift mode (a gate whose enable is held passes no
edge there), so every budget that counted from it was lost. The files are
now written by OpenSTA, and ``make views-sdc-check``
(``flow/views_sdc_check.py``, part of ``make views``) reads each back at SS
against the project's constraints. It fails on the router-written shift
file::

   shift  unconstrained endpoints                       15404      21101
   views_sdc_check: the hand-off SDC times differently

and passes on the files written by OpenSTA (commit 173171d):

.. list-table::
   :header-rows: 1

   * - Mode
     - Setup worst slack
     - Hold worst slack
     - Setup TNS
     - Unconstrained endpoints
   * - func
     - 21.547
     - 21.038
     - 0.000
     - 0
   * - shift
     - 770.471
     - 40.295
     - 0.000
     - 15,404

The slacks are OpenSTA's on the router's extraction (sign-off extracts its
own). Both sides give these figures, and the 15,404 unconstrained endpoints
of shift mode come from the project's own constraints. This run did not look
into them. The reference registers are those nearest the mean clock arrival
at SS (``g_lane[6].u_lane.high_sum[0][22]`` for ``clk`` in the functional
file). At FF OpenSTA picks other registers, so at FF the hand-off budgets
count from a register that is not the one nearest the mean there.

Not compared
------------

- The TT model, and any model for shift mode (the models are functional
  only).
- The models at input slews and output loads other than the constraints'
  driving cells and loads.
- Pin capacitances, transition limits, the minimum period and pulse width
  arcs and the clock latency attributes of the models.
- LEF, GDS and netlist against each other, and the hand-off SPEF against
  sign-off's own extraction.

The script stopped once while it was written, on a reset bound that ends at
a pin without a clock (the bypass inputs above). Such ends are now listed
beside the table instead of being timed as setup.
