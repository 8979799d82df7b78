viana_tsc plan
==============

viana_tsc is the background timing-skew, gain and offset calibrator of one
8-lane 8 GS/s time-interleaved ADC. It is built as one flat ASAP7 hard macro
clocked at 1.0 GHz, with about 50,000 placed cells and five SRAM macros. The
ports, packets and registers are specified in the viana_tsc interface
document; this plan gives the structure that implements them, the clocking,
the floorplan and the derived sizes and margins.

The estimator and its averaging follow "Background calibration of timing
mismatch in time-interleaved ADCs" (Sections III.B and V). Its variable-delay
filter is not used: each lane runs a fixed-coefficient FIR reloaded from a
table.

Clocks and resets
-----------------

.. list-table::
   :header-rows: 1

   * - Clock
     - func
     - shift
     - Drives
   * - ``clk``
     - 1.0 ns
     - 10 ns
     - lanes, estimator, register file, SRAMs, through bus
   * - ``cfg_clk``
     - 4.0 ns
     - 10 ns
     - packet parser and packer only

The two clocks are asynchronous. Clock uncertainty is 30 ps for setup and
8 ps for hold in both modes. Setup is signed off at SS (0.63 V, 100 C) and
hold at FF, with every mode timed at SS, TT and FF and 5% OCV derates.

Every register that the ports or the register map show has a synchronous
reset, because no ASAP7 scan flop has an asynchronous one; pipeline data
registers whose contents are replaced before use have none. Each domain's reset is
asserted and released by a two-stage synchronizer of plain flops
(``tsc_reset_sync``), which ``test_mode`` bypasses. An asynchronous assertion
would reach the data inputs of the synchronously reset registers and the
clock-gate enables at any point of the cycle, so that one edge could see some
of them reset and others not, and an SRAM could be written at an address
half cleared. While a domain's reset is asserted every clock-gate enable in
it is forced on, so that registers behind closed gates still take their
reset; the SRAM gates are the exception, their enables are blocked in reset.
Only ``cfg_in_ready_o`` and ``cfg_out_valid_o`` are forced low by the
``cfg_rst_n`` pin directly, which drives nothing else in functional mode. The
through-bus stages have no reset.

The estimator's root gate opens at once for a request from outside the
estimator (EST_CTRL.run set while the visit sequence is in a slot's first
part, or a register, history or coefficient access in execution) and stays
open for 127 cycles after the last work inside it, so that its pipelines
drain. With estimation paused and no access in execution its clock therefore
stops at most 127 cycles after the last work. The visit sequence itself
(its counters, the settings it started with and the tag registers) has a gate
on ``clk`` ahead of the root gate, because it counts words in every part of a
slot. In the slot's later parts (VISIT.D greater than 0) the root gate
therefore closes 127 cycles after a visit's work has drained, and in
partial load (one visit in eight) it is open for the visits and their drain
only. With
VISIT.D = 0, as in full load, it stays open while estimation runs. Registers
below it that copy a setting or a sample in every open cycle (the LMS context
and the correlator's head reference register) hold between visits and are
refilled at the gate's first open edge, before a visit reads them. Concurrent
assertions in the RTL hold the gate to this, also between visits. They
also hold the history SRAMs to one read at each visit end, one write after
it and one read for each HIST_READ, and keep every memory request away from an access that
failed its checks. Another keeps a parameter write off the LMS unit's add
and trim edges, where the shared next values would also load the fields of
the channel being updated. Synthesis ignores the assertions, and every bench run
evaluates them.

Pipeline
--------

The sample path is eight register stages from ADC word to corrected word
(nine at seven taps). With word ``n`` captured at edge ``n``:

.. list-table::
   :header-rows: 1

   * - Stage
     - Captured at edge
     - Unit
     - Contents
   * - 1
     - n
     - ``tsc_input``
     - port registers: samples, reference, valid
   * - 2
     - n+1
     - ``tsc_input``
     - offset-corrected 15-bit samples ``x'`` in quarter LSBs, zero for invalid words and disabled channels
   * - 3
     - n+2
     - ``tsc_input``
     - sample window: word ``n`` while stage 2 holds ``n+1``; a copy of ``n-1`` beside it
   * - 4
     - n+3
     - ``tsc_lane``
     - each lane's own operand registers, through the full/half-rate neighbour select
   * - 5
     - n+4
     - ``tsc_lane``
     - multiplier stage one: each product as three rows, on five-bit parts of the operand
   * - 6
     - n+5
     - ``tsc_lane``
     - multiplier stage two: each row summed over the taps
   * - 7
     - n+6
     - ``tsc_lane``
     - the three row sums joined by one three-input add (two stages at seven taps)
   * - 8
     - n+7
     - ``tsc_lane``
     - rounding, saturation and the output register at the east edge

The DSP captures the corrected word at edge ``n+8``, so the latency is eight
cycles, or nine at seven taps, within the limit of ten.

Half rate stops more than the odd lanes' own stage gates. The odd lanes hang
on a gate below the lane array's root gate, which follows the full-rate
words as the root follows every word and opens at once for a shadow write or
a swap to an odd lane. In the input stage the odd sub-ADCs' port registers
are not captured for a half-rate word, and the odd channels' stage 2 and 3
registers, which hold zeros at half rate, skip every edge that would load
zeros over zeros.

Units
-----

.. list-table::
   :header-rows: 1

   * - Unit
     - Function
   * - ``viana_tsc``
     - top: units, clock gates at the subtree roots, reset synchronizers
   * - ``tsc_input``
     - stages 1 to 3, ``adc_trim_o`` and ``adc_ref_sel_o`` registers
   * - ``tsc_lane`` x 8
     - stages 4 to 8 of one lane, with its shadow and active tap registers
   * - ``tsc_correlator``
     - reference delay, ``d``, ``e``, the three products and visit sums, history word
   * - ``tsc_history``
     - four history SRAMs, clear after reset, running sums, visit counts
   * - ``tsc_lms``
     - visit sequencer, LMS update, trim sequencer, channel parameter registers
   * - ``tsc_loader``
     - coefficient SRAM, tap scaling by gain, shadow writes, update-cycle timer
   * - ``tsc_cfg_stream``
     - packet parser and response packer (``cfg_clk``)
   * - ``tsc_cfg_cdc``
     - four-phase request/acknowledge crossing with held command and response words
   * - ``tsc_regs``
     - register file and request execution (``clk``)
   * - ``tsc_through``
     - the two through-bus stages
   * - ``tsc_sram_256x64``, ``tsc_sram_256x128``
     - SRAM wrappers with clock gating on the access request
   * - ``tsc_clock_gate``
     - integrated clock gate with a test enable
   * - ``tsc_sync``
     - two-stage synchronizer
   * - ``tsc_reset_sync``
     - reset synchronizer with test bypass

Between the sample path and the estimator
-----------------------------------------

The sample path (``tsc_input``, ``tsc_lane``) and the estimator
(``tsc_correlator``, ``tsc_history``, ``tsc_lms``, ``tsc_loader``,
``tsc_regs``) meet at these signals, all on ``clk``.

.. list-table::
   :header-rows: 1

   * - Signal
     - From
     - Meaning
   * - ``word_valid``, ``word_ref`` (12)
     - ``tsc_input``
     - stage 1 valid and reference sample of word ``n``, in the cycle after edge ``n``
   * - ``out_valid``, ``out_sample`` (112)
     - lanes
     - the output registers (stage 8), the same values as ``dsp_valid_o`` and ``dsp_sample_o``
   * - ``mode_switch``, ``switch_half_rate``
     - ``tsc_lms``
     - the rate of a MODE change, high in the cycle that also swaps every lane's taps; ``tsc_input`` takes it at the next edge
   * - ``shadow_we`` (8), ``shadow_taps`` (TAPS x 18)
     - ``tsc_loader``
     - writes one lane's shadow tap registers
   * - ``apply`` (8), ``apply_offset`` (12)
     - ``tsc_loader``
     - ``apply[c]`` is high in cycle ``m+K`` (the cycle that ends with edge ``m+K``); with it, ``apply_offset`` is ``rnd(OFFSET_c, 5)``
   * - ``trim`` (48), ``ref_sel`` (3)
     - ``tsc_lms``
     - next values of ``adc_trim_o`` and ``adc_ref_sel_o``, registered at the pins by ``tsc_input``
   * - ``lane_run``
     - ``tsc_regs``
     - running flag for the port-register clock gate

On ``apply[c]`` the sample path retimes the change to its own stages:
``tsc_input`` loads the channel's offset at edge ``m+K`` so that stage 2 of
word ``m+K`` uses it, and lane ``c`` moves its shadow taps into its active
registers at edge ``m+K+3``, so that its multipliers see the new taps from
word ``m+K`` on. The loader writes the shadow registers at least two cycles
before ``apply``.

A MODE write that changes the rate runs the loader once for each lane with
the new rate's entry index. These jobs are held: they write the shadow
registers but raise no ``apply`` and no trim. ``tsc_lms`` issues them one at a
time while the visit sequence is stopped, and then raises ``mode_switch`` for
one cycle. Every lane swaps on it as on ``apply``, and ``tsc_input`` takes the
new rate at the same edge at which it would load an offset, so the rate and
the taps change on one word. The register file answers the write in that
cycle.

Memories
--------

.. list-table::
   :header-rows: 1

   * - Instance
     - Macro
     - Size (um)
     - Use
   * - ``u_history.g_memory[0..3].u_sram.u_macro``
     - ``fakeram_256x64``
     - 16.72 x 42
     - per-visit words, two channels each
   * - ``u_loader.u_sram.u_macro``
     - ``fakeram_256x128``
     - 16.72 x 84
     - fractional-delay taps by delay code

The kit's simulation model of these macros ORs each write into the old word,
so simulation uses the project's own model (``sim/fakeram_256x64.v`` and
``sim/fakeram_256x128.v``): a write replaces the word, a read returns the
old word one cycle after the request, and the read data are unknown after a
cycle without a request. The macros' Liberty is typical only (218 ps clock
to output), so it is derated by 10%, and every read is registered before
use. Each wrapper gates the macro's clock with its access request, because
the Liberty charges energy on every clock edge. Sign-off adds 1.5 mW per
macro for power and IR drop.

Sizing
------

``TAPS`` was set from the first synthesis of the whole design at each
value (synthesis at SS, 1.0 ns, scan flops not yet swapped in):

.. list-table::
   :header-rows: 1

   * - TAPS
     - Synthesized cells
     - Registers
     - Clock gates
     - Placed cells
   * - 3
     - 34,783
     - 7,943
     - 162
     - not placed
   * - 5
     - 46,811
     - 9,984
     - 162
     - 50,750
   * - 7
     - 60,423
     - 12,606
     - 172
     - not placed

Each pair of taps moves the block by about 12,000 cells, so 5 taps is the
value nearest 50,000 placed cells, and ``TAPS = 5`` is the design's value.
The placed count is before the clock tree and hold repair, which the plan
expects to add about 4,500 cells.

The frozen RTL is larger than the first synthesis. Run 13 (commit c876e0f)
built it from synthesis to the final layout, and its logs give these counts
of standard cells, without taps, fill and the five macros:

.. list-table::
   :header-rows: 1

   * - Stage
     - Standard cells
     - Registers
     - Clock gates
   * - synthesis
     - 50,637
     - 10,545
     - 168
   * - detailed placement
     - 54,771
     -
     -
   * - final layout
     - 57,240
     -
     -
   * - final layout, release (run 16)
     - 57,243
     -
     -
   * - synthesis, release 1.1 (run 20)
     - 50,995
     - 10,545
     - 168
   * - final layout, release 1.1 ECO (run 20)
     - 58,147
     -
     -
   * - synthesis, release 1.2 (run 24)
     - 50,479
     - 10,545
     - 168
   * - final layout, release 1.2 (run 24), 864 spare cells among them
     - 58,835
     -
     -
   * - synthesis, release 1.3 (run 29), against which the ECO is proved
     - 50,619
     - 10,545
     - 168
   * - final layout, release 1.3 metal-only ECO (run 29), 11 of the spares taken
     - 58,835
     -
     -

Placement added 890 port buffers and the buffers of timing and slew repair.
The clock trees added 588 buffers and hold repair 1,830 hold cells. The
release layout (run 16, the same scripts with the ECO stage's input hold
margin) adds three delay cells on inputs in the ECO round, and is otherwise
run 13's placement.

The estimator's sums are sized from the 14-bit corrected words. ``d`` and
``e`` are 15 bits, ``d*e`` 30 bits and ``d*r`` 27 bits, so a visit of 4,096
words needs 42, 39 and 27 bits for the skew, gain and offset sums. The
history fields (24, 24 and 16 bits) saturate, and the 128-visit running sums
fit in 31, 31 and 23 bits; they are kept as 32 bits each.

Step exponents
--------------

The reference model (``model/convergence.py``) ran the closed loop with
injected skew, gain and offset on several channels, with a half-scale
multitone. The running sums cover 128 visits, so the loop's time constant is
at least about 84 visits of a channel, and the estimates settle within about
290 visits. The stable and converging exponents were the same at
``L = 256`` and ``L = 4096``:

.. list-table::
   :header-rows: 1

   * - Step
     - Unstable at
     - Converges within tolerance in 900 visits
     - Reset value
   * - mu_skew
     - 16 and below
     - 18 to 20
     - 19
   * - mu_gain
     - 13 and below
     - 14 to 17
     - 16
   * - mu_off
     - 10 and below
     - 11 to 13
     - 12

The tolerances were one delay code, 0.5% of gain and 1 LSB of offset. The
skew and gain loop gains scale with signal power, so the best exponents rise
by about one per 3 dB above half scale; a full-scale signal wants 21 and 18.
The offset is applied to the samples rounded to a quarter LSB, the
resolution of the corrected word, so the corrected output keeps at most an
eighth of an LSB of offset. With whole LSBs, as first planned, a channel
whose offset lies halfway between two codes never settles: the loop moves
the subtracted value back and forth by one LSB.

Each update is rounded to the nearest step (release 1.1), so an estimate
comes to rest where its running sum lies within half a step of zero, on
either side of its true value. Release 1.0 shifted with ``R >> mu``, which
is zero only for running sums from zero up to one step, so OFFSET and DELAY
rested below their true values and GAIN, which subtracts its step, above.

The reference model (``model/rounding_sweep.py``, run 18 on commit ccf4b5f)
ran the loop from the reset values on 48 channels whose true skews, gains
and offsets lie between codes. It took the reset exponents and both ends of
the range that converges within tolerance, 18, 14 and 11 together and 20, 17
and 13 together. Smaller exponents do not converge within tolerance, and
larger ones settle too slowly for a run of 900 visits. A channel's settled
error is its mean error over the last quarter of 900 visits. DELAY is
counted as the entry in use, ``D[15:8]``, because the loop sees nothing of
the register's low byte. Worst is the largest magnitude over the channels,
and mean is the signed mean:

.. list-table::
   :header-rows: 1

   * - Exponents
     - Estimate
     - 1.0 worst
     - 1.0 mean
     - 1.1 worst
     - 1.1 mean
   * - 19, 16, 12 (reset)
     - DELAY (codes)
     - 0.57
     - -0.29
     - 0.28
     - -0.02
   * -
     - GAIN (``2**-16``)
     - 113
     - +61.7
     - 60
     - -1.9
   * -
     - OFFSET (LSB)
     - 0.55
     - -0.26
     - 0.35
     - -0.004
   * - 18, 14, 11
     - DELAY (codes)
     - 0.28
     - -0.16
     - 0.15
     - -0.002
   * -
     - GAIN (``2**-16``)
     - 36.3
     - +15.9
     - 18.8
     - +1.4
   * -
     - OFFSET (LSB)
     - 0.27
     - -0.12
     - 0.12
     - -0.002
   * - 20, 17, 13
     - DELAY (codes)
     - 1.16
     - -0.64
     - 0.57
     - -0.06
   * -
     - GAIN (``2**-16``)
     - 219
     - +103.7
     - 121.6
     - -8.5
   * -
     - OFFSET (LSB)
     - 0.95
     - -0.47
     - 0.45
     - -0.016

Under ``rnd(R, mu)`` the errors are symmetric about zero, and the worst is
0.44 to 0.64 times release 1.0's. At the reset exponent an
offset rests within 0.35 LSB (45 OFFSET units): the update stops within a
quarter LSB of the true offset, and the register can lie up to an eighth of
an LSB beyond that, half the step of the applied offset. At the smallest
exponents the gain and offset loops still ring at the end of the run, so
their means are small while single visits reach 264 GAIN units and 1 LSB of
offset. Read as an 8.8 time, the DELAY register lies on average half a code
above the entry in use, because ``D[15:8]`` truncates and the loop stops
anywhere inside a code.

At half rate the entry index ``(D + 32768) >> 9`` truncates as well. Over 24
channels at the reset exponents, the specified floor and an index rounded to
the nearest entry settle on the same entries: the worst error is 0.51 codes
with both and the mean -0.02 and -0.01 codes, against an entry two codes
wide. Only the register's resting place moves, from 0.87 codes above the
entry in use on average to 0.09 below. The floor
therefore costs no accuracy beyond the table's resolution, and the index is
unchanged.

Floorplan
---------

The outline is a rectangle 1.2 times taller than wide, sized so that the
standard cells, with every register counted as its scan flop, the taps and
the macros fill 53% of the core. ``flow/floorplan.py`` recomputes it from
each synthesized netlist. For run 13's netlist the cells take 8,617.7 um2,
the taps 148.4 um2 and the macros 4,213.4 um2, which gives a die of
144.882 x 173.88 um (25,192 um2) and, with a 1.08 um margin, a core of
142.722 x 171.72 um (24,508 um2). The utilization check (``make
utilization``) measures run 13's DEFs:

.. list-table::
   :header-rows: 1

   * - Stage
     - Standard cells and taps (um2)
     - Macros (um2)
     - Utilization
   * - floorplan, registers not yet swapped for scan flops
     - 8,710.4
     - 4,213.4
     - 52.7%
   * - final layout
     - 9,307.5
     - 4,213.4
     - 55.2%

.. image:: images/placement.png
   :width: 600

The picture shows release 2.0's final layout (runs 33 to 36), with each
standard cell coloured by its unit, drawn from ``build/flow/taps5/final.def``
by ``flow/unit_picture.py`` (``make placement-picture``). Registers keep their
unit in their names. Every other cell takes the unit that most of the cells
it drives belong to, or failing that the unit of its drivers, so repair and
hold buffers count with the unit whose registers they feed. The legend gives
the number of cells in each colour, and no cell is left without a unit. The
configuration colour covers the packet parser, the crossing and the register
file, and the last colour the clock buffers, the root clock gates, their
enable registers and the reset synchronizers. The tap and fill cells are
not drawn.

Data flow west to east. The ADC pins are on the west edge in lane order,
lane 0 in the north, with the reference and valid pins above them. Most of
the port registers, the offset subtraction and the sample window stand in a
column along that edge. The corrected samples leave on the east edge in the same
lane order. The four history SRAMs stand along the north edge in two pairs,
each pair a ``MY`` macro and an ``R0`` macro with their pins facing a shared
5.94 um channel, which leaves room for hold buffers. The coefficient SRAM
stands in the north-east corner in ``R0``, pins facing west. The estimator
fills the space below the history row and the band east of it, and the
configuration logic lies between the band and the coefficient SRAM. The
config pins are on the east edge below that macro.

No fence holds the lanes, and the placer gathered each lane into a compact
block of its own. The eight blocks lie in three rows below the
estimator: lanes 4, 3 and 0 from west to east, then lanes 5 and 1 at the two
edges, then lanes 6, 7 and 2 along the south edge. Each lane's output
registers sit at the east side of its block, so the corrected samples of the
western lanes run more than 100 um to their pins. Run 13's sign-off met setup
on these paths within the DSP port budget.

The through bus enters on the north edge and leaves on the south edge in one
30 um band between the history row and the coefficient SRAM. Stage one is
fenced in an 8.1 um strip just inside the north pins and stage two in one
just inside the south pins, so the run between the stages has a whole
cycle. In the final layout that run holds 787 repeaters, nearly all
``INVx1``, spread along the band. The scan and test pins are on the south
edge.

Power grid
----------

M1 and M2 carry the rails, M5 and M6 the straps (with M5 straps over the
SRAMs' M4 pins), and M8 and M9 a mesh that carries the block's supply pins.
The grid tool builds no via stack through a layer without straps, so narrow
M7 straps (0.544 um at a 21.6 um pitch, under the M9 straps) join M6 to M8.
Signals route on M1 to M7.

Timing of the resets and test ports
-----------------------------------

In functional mode each reset pin reaches only its synchronizer's first
stage, and ``cfg_rst_n`` also the two handshake outputs. In test mode the pins
drive every register's reset directly, so the path from ``rst_n`` is bounded
to one ``clk`` period and that from ``cfg_rst_n`` to one ``cfg_clk`` period,
with no hold check. The scan ports carry no functional data: bits 0
to 14 of ``scan_in`` and ``scan_out`` are timed against ``clk``, bit 15
against ``cfg_clk``, and ``scan_en`` and ``test_mode`` against both.

Timing exceptions
-----------------

The constraints (``constraints/viana_tsc.sdc``) hold seven timing
exceptions and no multicycle path. Every exception is read in both modes.
The endpoint counts are sign-off's own record of what each exception covers,
at SS, from ``signoff run signoff/viana_tsc.toml --only
sdc,constrained,exceptions`` on run 13's layout (constraints of commit
c876e0f), in which the three checks passed. The endpoints named in the table
come from ``make exception-endpoints``, which lists the endpoints of each
exception in the router's timer on the same layout and gives the same counts.

.. list-table::
   :header-rows: 1

   * - No.
     - Command
     - From
     - To
     - Endpoints, func
     - Endpoints, shift
     - Reason
   * - 1
     - ``set_max_delay``, one functional ``clk`` period (1000 ps, 909 ps in the 1,100 MHz grade), ``-ignore_clock_latency``
     - response word, status, acknowledge and core reset flag in ``tsc_cfg_cdc`` (``clk``)
     - response and status registers of ``tsc_cfg_stream`` (136) and the first stage of the config-side synchronizer (2), on ``cfg_clk``
     - 138
     - 138
     - The clocks are asynchronous. The handshake holds the word while the request is up, so word and request must only arrive within one core period, ahead of the synchronizer.
   * - 2
     - ``set_false_path -hold``
     - as 1
     - as 1
     - 138
     - 138
     - No hold relation exists between asynchronous clocks. Exception 1 keeps the setup side.
   * - 3
     - ``set_max_delay``, one functional ``clk`` period, ``-ignore_clock_latency``
     - command data, address and operation in ``tsc_cfg_stream``, request and config-side reset flag in ``tsc_cfg_cdc`` (``cfg_clk``)
     - held command registers of ``tsc_cfg_cdc`` (144) and the first stage of the core-side synchronizer (2), on ``clk``
     - 146
     - 146
     - as 1, from the config side
   * - 4
     - ``set_false_path -hold``
     - as 3
     - as 3
     - 146
     - 146
     - as 2
   * - 5
     - ``set_max_delay``, one ``clk`` period, ``-ignore_clock_latency``
     - pin ``rst_n``
     - In func the first stage of the core reset synchronizer and the pin input of its bypass gate. In shift 5,421 register data inputs, 164 clock-gate enables and the 5 SRAM enables of the ``clk`` domain.
     - 2
     - 5,590
     - The pin is asynchronous. In functional mode it reaches only its synchronizer. In shift mode ``test_mode`` bypasses the synchronizer and the pin drives every reset of the domain, bounded to one period (10 ns).
   * - 6
     - ``set_max_delay``, one ``cfg_clk`` period, ``-ignore_clock_latency``
     - pin ``cfg_rst_n``
     - In func the first stage of the config reset synchronizer, the pin input of its bypass gate, ``cfg_in_ready_o`` and ``cfg_out_valid_o``. In shift 217 register data inputs of the ``cfg_clk`` domain, 3 clock-gate enables and the two outputs.
     - 4
     - 222
     - as 5. The two outputs are forced low by the pin with no register between, so the bound is one config period, which leaves the stream's output budget.
   * - 7
     - ``set_false_path -hold``
     - pins ``rst_n`` and ``cfg_rst_n``
     - the endpoints of 5 and 6
     - 6
     - 5,812
     - Both edges of each reset are synchronized in functional mode, so no hold check applies to the pins.

``set_case_analysis`` holds ``scan_en`` and ``test_mode`` at 0 in func and
at 1 in shift. The constraints hold the seven exception commands above in
each mode, and sign-off reports eight exceptions without listing them, so
which entry it counts once more was not found (the case analysis, or a
bound whose value differs between the modes, are the likely ones). Sign-off counts an endpoint once for each exception and mode
that covers it, 580 in func and 12,192 in shift, so its figure of 12,772
excepted endpoints stands against 44,302 timed ones.

No exception covers a functional path within one clock, so none needs a
proof or a testbench assertion. Exceptions 1 to 4 name one clock at the
start and the other at the end, and every path that they cover runs from a
register of one domain to a register of the other, within ``tsc_cfg_cdc`` and
``tsc_cfg_stream``. Exceptions 5 to 7 start only at the two reset pins, which
are asynchronous inputs. In functional mode these reach only the
synchronizers' first stages, the bypass gates' pin inputs, which
``test_mode`` = 0 blocks, and the two handshake outputs. The shift-mode
paths from the pins exist only with ``test_mode`` high, and while the chains
shift every register loads its scan input, so these paths carry no
functional data.

Release 1.1 ECO
---------------

Release 1.1 changes only the rounding of the three LMS steps
(``eco/lms_rounding.patch``), and it is built as a functional ECO on
release 1.0's routed layout. The release has no spare cells, so the ECO
places new cells in free sites of the rows and routes them on every layer
that signals use. It is an all-layer ECO, not a metal-only one.

The RTL keeps release 1.0's floor shift and adds a round-up bit and an
increment, so the old shifter stays in the layout. Written as the
Conventions' sum-first formula, the same function took 1,592 new gates in a
trial ECO on the release 1.0 layout, against 584 in this form.

The flow rebuilds release 1.0's layout from ``rtl/`` with release 1.2's
changes (``releases/rtl-1.2.patch``) and this patch taken back, in
``build/flow/release-1.0``, and requires its final DEF to equal the
released one byte for byte (MD5 7b3126a2). The ECO then runs in these
steps:

1. Synthesis of ``rtl/`` as for release 1.0.
2. ``flow/eco_target.py`` writes the target netlist: the synthesized
   netlist with every register given the layout's scan flop, scan enable and
   scan input, and each scan output driven by the end of its chain, so that
   the chains stay as stitched.
3. The ECO stage (``flow/patch.tcl``) removes the fill and brings the target
   netlist into the routed database. The router's netlist update keeps every
   cell whose output it proves equal to a net of the target, removes the
   released gates that nothing reads any more, and gives each new gate a
   place near its nets.
4. With every released cell held, slew and setup are repaired on the
   placement's estimate. The new logic loads the released buffer trees of the
   step exponents and running sums, which then needed buffering.
5. The new cells are legalized into free sites with every released cell
   locked, and only the nets on new cells lose their wires and are routed
   again.
6. Up to three repair rounds follow on extracted wires. Released cells on a
   path below 10 ps of setup at SS take the SLVT cell of the same footprint in
   place, and new cells are sized and buffered.
7. The finish stage fills the rows again and writes the views, as in
   release 1.0.

Outline, ports, pin shapes and order, the power grid, the SRAM placement and
the clock tree are unchanged, and no released cell moves. Sign-off's
``[frozen]`` section keeps all of these against release 1.0's final DEF. The
removed gates are listed there as exceptions, generated from the ECO stage's
own list (``make eco-frozen``). The change adds no register, so the clock
tree keeps its cells and sinks.

Sign-off counts 1,045 cells added, 141 removed, 54 resized (the SLVT swaps)
and none moved, and 1,772 nets rerouted (run 19). Release 1.1 has 58,147
placed cells against release 1.0's 57,243, and a standard-cell area of
9,308.4 um2 against 9,214.7 (sign-off's figures); the final layout's utilization is 55.6%.

Release 1.2
-----------

Release 1.2 recovers power at release 1.1's outline, ports, pin shapes and
order and power grid, so the block's LEF is byte for byte release 1.1's
(``make lef-check``). It is a new implementation of the RTL, not an ECO: the
RTL change below moves the estimator's visit sequence to a clock gate of its
own, and the through bus's wires and the spare cells are placement and
routing choices, so placement and clock tree are built anew. The SRAMs stay
where release 1.1 placed them, which the power record gave no reason to
change. Sign-off's ``[frozen]`` section holds ports, pins, pin order and
outline against release 1.1's layout, which the flow rebuilds from this
checkout in ``build/flow/release-1.1`` (the ECO on the rebuilt release 1.0)
and holds to its released DEF.

Three changes stand, each judged by ``make power`` on a whole layout:

1. The estimator's root gate closes between visits (Clocks and resets).
   On release 1.1, its own level of the tree and the clock pins of its 82
   leaf gates took 0.49 mW of partial load, as much as at full load.
2. The through bus's nets between the two stages are routed at twice the
   layers' spacing (``flow/through_rule.tcl``), which lowered the bus by
   0.12 mW in every workload.
3. Spare cells for metal-only changes.

The layout scripts keep each release's steps: ``LAYOUT_VERSION`` (1.0, 1.1
or 1.2) selects them, so that releases 1.0 and 1.1 are rebuilt byte for
byte by the same scripts. The ECO stage holds 10 ps of hold at FF in release
1.2, against 6 ps before, so that sign-off's hold stays above release 1.1's.

Spare cells
~~~~~~~~~~~

After global placement ``flow/spares.tcl`` counts the logic cells in tiles of
24 um. A tile with at least 150 cells gets one spare group at the centre of
its cells, and a tile whose registers are mostly the estimator's (correlator,
history, LMS, loader) gets two, at the centres of its west and east halves,
because the estimator's update rules are the likeliest to change. Each group
is 18 RVT cells named ``spare_gNNN_KIND_I``:

.. list-table::
   :header-rows: 1

   * - Cells of a group
     - Count
   * - NAND2x1, NOR2x1
     - 2 each
   * - AND2x2, OR2x2, XOR2x2, AOI22x1, OAI21x1
     - 1 each
   * - AO22x1 (a two-input multiplexer with an inverter on its select: the kit has no multiplexer cell)
     - 1
   * - INVx2, BUFx2
     - 2 each
   * - DFFHQNx1 (no scan, clock tied low)
     - 2
   * - TIELOx1, each tying at most 17 inputs
     - 2

Every input is tied low through the group's own tie cells and every output
is open, so the spares draw only leakage. The gates and tie cells are
``dont_touch``; the flops are left free, because a ``dont_touch`` flop stops
the tree builder. Legalization spreads each group over the free sites near
its place. The release layout has 48 groups (864 cells): 22 over the
estimator in 11 tiles and 26 elsewhere: 24 over the lanes and the input
stage and 2 over the configuration logic. The places are in the
placement stage's log (``spares: group ...``), and the placement picture
above shows them in black. They count in the cell count, the Vt mix, the
area and the leakage as any other cell; they add 864 cells and 96.6 um2.

Release 1.3
-----------

Release 1.3 fixes R32 as a metal-only ECO on release 1.2's spare cells.
Release 1.2's base layers are taken as taped out: from this release on the
block changes only in its metal and via layers until a new base is planned.
Every cell keeps its master and place, the fill and the clock tree are
untouched, and only the nets whose pins change are routed again. Sign-off's
``[frozen]`` section holds ports, pins, pin order, outline, placement, base
layers and clock tree against release 1.2's layout, which the flow rebuilds
from this checkout in ``build/flow/release-1.2`` and holds to its released
DEF (MD5 906c0c98). The LEF is byte for byte release 1.2's.

The ECO runs in these steps (``LAYOUT_VERSION`` 1.3, the Makefile's spare
section):

1. Synthesis of ``rtl/`` as for release 1.2. This netlist is sign-off's
   ``files.synth``, against which the patched netlist is proved.
2. ``flow/spare_patch.py cones`` simulates release 1.2's final netlist and
   the new one on the same 8,192 random values at every register, port and
   SRAM output, with the scan enable and test mode held low, and lists each
   register whose next state or clock enable differs. Where every changed
   register's new input is its old input AND one signal (or OR one
   signal), and an old net gives that signal, the difference is that gate
   alone. Otherwise the new netlist is followed back from the changed
   registers to nets that equal an old net, and the logic between is the
   difference. The difference is written as a small module.
3. ``flow/spare_timing.tcl`` times release 1.2's layout at SS and writes the
   difference's constraints: each input's arrival, and each output's
   required time less 150 ps for the spares' wires.
4. Synthesis maps the difference onto the spare gates' functions alone.
5. ``flow/spare_patch.py assign`` places each gate of the mapped difference
   at the mean of the pins it joins and takes the nearest free spare of its
   cell. A gate with no free spare within 30 um of that place is refused,
   and the stage stops. Over the estimator two groups stand in each 24 um
   tile, so 30 um reaches the groups of a gate's own tile and of those
   around it; a spare farther out makes the wire, not the gate, the larger
   delay at SS. The old netlist with the edits is simulated again against the new
   one, and every register and output must agree. The edits are written as
   a script of pin connections (``spare_edits.tcl``).
6. The ECO stage (``flow/spare_eco.tcl``) unhooks each spare input that is
   needed from its tie net, connects the spares and the changed registers'
   inputs, and routes again only the nets whose pins changed. Every other
   net keeps its wires as fixed wire, and the rerouted nets take twice the
   layers' spacing, so that the clock tree's and the through bus's rule is
   kept from their side. ``flow/spare_wires.py`` then compares every net's
   wiring with release 1.2's and stops the flow if a net that kept its pins
   was routed again.
7. The finish stage writes the views as in release 1.2, without filling the
   rows again.

R32 changes the next state of the eight low DELAY bits of each channel (64
registers). Each takes its release 1.2 input AND one net of release 1.2
(``_056180_``, low in reset and where a step down is taken with the
integer part below back and no parameter write; release 1.2 uses it to
select DELAY's upper byte), so the difference is eight AND2 gates, and synthesis added three
inverters that keep the new loads off that net's path. Sign-off's
equivalence check proves the patched netlist against the new synthesis. The change adds no register and no cell. ``make gds-layers`` compares
the two releases' GDS files layer by layer and lists M2 to M7 and V1 to V6,
and no base layer; M1 keeps its geometry.

.. image:: images/spare_eco.png
   :width: 400

The picture (``make eco-picture``) shows the 30 rerouted nets in green over
the cells of the LMS and its neighbours, from 72 to 131 um in x and 80 to
136 um in y; every other wire is hidden. Spares taken by the ECO
(``build/flow/taps5/spare_assign.log``), all but one in groups over the
estimator:

.. list-table::
   :header-rows: 1

   * - Group
     - Kind
     - Taken
   * - ``spare_g026``, ``spare_g029``, ``spare_g037``, ``spare_g045``, ``spare_g046``
     - estimator
     - AND2x2
   * - ``spare_g027``
     - estimator
     - AND2x2, one INVx2
   * - ``spare_g035``
     - other
     - AND2x2
   * - ``spare_g036``
     - estimator
     - AND2x2, both INVx2

Spares left after release 1.3, by cell, of 48 groups:

.. list-table::
   :header-rows: 1

   * - Cell
     - Left
     - Of
   * - AND2x2
     - 40
     - 48
   * - INVx2
     - 93
     - 96
   * - NAND2x1, NOR2x1, BUFx2, DFFHQNx1
     - 96 each
     - 96 each
   * - OR2x2, XOR2x2, AOI22x1, AO22x1, OAI21x1
     - 48 each
     - 48 each

The tie cells stay, each with fewer loads.

Release 2.0
-----------

Release 2.0 adds a speed grade: the chip's faster receive variant pairs the
block with an 8.8 GS/s ADC, so it needs the core clock at 1.1 GHz (0.909 ns)
at SS, 0.63 V, 100 C. One RTL and one layout are signed off in both grades,
and the block stays a drop-in for release 1.3's place in the parent's
floorplan.

.. list-table::
   :header-rows: 1

   * - Grade
     - Core clock
     - Sign-off configuration
     - Limits
   * - 1.0 GHz (the requirements')
     - 1.0 ns
     - ``signoff/viana_tsc.toml``
     - ``signoff/viana_tsc.limits.toml``
   * - 1.1 GHz
     - 0.909 ns
     - ``signoff/viana_tsc_1100.toml``
     - ``signoff/viana_tsc_1100.limits.toml``

Every port budget keeps its absolute delay in the faster grade (west 400 ps,
east 450 ps, through bus 500 ps, the config stream 2.0 ns against the
unchanged 250 MHz ``cfg_clk``), and every other target is measured at the
grade's own clock. One constraints file serves both grades: it takes the
functional core period from ``TSC_CORE_PERIOD_PS`` (1000 unless set), and
the two crossings' bounds follow that period. The 1,100 MHz grade's
configuration gives it 909 and names ``designs/viana_tsc_1100.json``, which
differs from ``design.json`` only in the core clock, so that the bench runs
at ``+period_ns=0.909``.

Function and latency are release 1.3's. The only RTL change is an assertion
(R48): a parameter write never reaches the LMS unit at an update's add or
trim edge, which the register file's hold on ``update_busy`` prevents. It
adds no gate. The latency stays at 8 cycles at 5 taps (9 at 7), within the
limit of 10, and the throughput at 8 samples per cycle.

The layout is a new implementation (``LAYOUT_VERSION`` 2.0) at release
1.3's outline, pins, pin order, power grid and SRAM places, so the LEF is
byte for byte release 1.3's (``make lef-check``). Placement, clock tree and
every layer are new. Release 1.3's layout timed at 0.909 ns missed setup by
61 ps in five classes of paths, every one because synthesis and repair had
closed to 1,000 ps and had built ripple adders and small registers where
they met it (run 31). Synthesis and every repair stage now close to 909 ps
(``FLOW_PERIOD_PS``), which the Makefile derives from the layout version,
so the layout meets the faster grade and the 1.0 GHz grade with 91 ps
more. Synthesis also favours area beside the clock (``SYNTH_GOAL``), so
that the faster adder forms stand only on the paths that need them: at the
frozen outline the cells, taps and macros fill 53.6% of the core at the
floorplan, within the planned 53% and one point, where synthesis for the
clock alone gave 54.5% (run 33). The floorplan check (``make check``)
compared that fill with 53% to within half a point, which tested the sizing
only while the outline was computed from the netlist. At the frozen outline
it now holds the fill to the utilization check's band, 53% within one
point, and the die to the frozen one; release 2.0's netlist, with every
register counted as its scan flop, fills 53.9%. SLVT rises from 9.80% to
12.20% of the cells, against the limit of 32%. The lanes form one region each without fences, as before, and no
failing path crossed a lane's region, so R24 stays as it was.

The layout places 50 spare-cell groups of 18 cells (900 cells) from its own
global placement by the rule of release 1.2 (Spare cells): 24 over the
estimator and 26 elsewhere, where release 1.2's placement gave 48 groups. The through bus's nets keep twice the spacing
(``flow/through_rule.tcl``), and the fill is placed again.

Sign-off's ``[frozen]`` section holds ports, pins, pin order and outline
against release 1.3's layout, which the flow rebuilds from this checkout in
``build/flow/release-1.3`` (``make release-1.3-layout``: release 1.2's
layout and the metal-only ECO on it, held to release 1.3's final DEF, MD5
20763679). ``make signoff`` runs sign-off in both grades on the one layout,
and the project's own checks measure power and operand isolation at each
grade's clock.

The placement picture (Floorplan) is release 2.0's, with the spare cells in
black.

Release 3.0
-----------

Release 3.0 adds ``viana_tsc_compact``, a layout of release 2.0's RTL for
the chip's cost-down receive variant (8 GS/s, core clock 1.0 GHz), whose
slot leaves each of its four calibrators at most 85% of release 2.0's die.
It is signed off at 1.0 GHz only, with every other target the
requirements', by ``signoff/viana_tsc_compact.toml`` and its limits
``signoff/viana_tsc_compact.limits.toml``. Release 2.0's layout and its two
grades stay as they are, and ``make signoff`` signs off all three
configurations.

The compact outline
~~~~~~~~~~~~~~~~~~~

The floorplan script takes a share of the frozen outline's 25,192.1 um2
(``DIE_PERCENT``, 85 for ``LAYOUT_VERSION`` 3.0) and returns the widest die
on the 0.054 um site grid whose height, 1.2 times the width rounded up to
whole 0.27 um rows, keeps the area within it:

.. list-table::
   :header-rows: 1

   * - Figure
     - Release 2.0
     - Compact
   * - Die, um
     - 144.882 x 173.88
     - 133.488 x 160.38
   * - Die area, um2
     - 25,192.1
     - 21,408.8 (85.0%, limit 21,413.3)
   * - Height over width
     - 1.2001
     - 1.2015
   * - Core, um (1.08 um margin)
     - 142.722 x 171.72
     - 131.328 x 158.22
   * - Core area, um2
     - 24,508.2
     - 20,778.7
   * - Cells as scan flops, taps, macros at the floorplan, um2
     - 8,838.8 + 148.4 + 4,213.4
     - 8,638.6 + 136.7 + 4,213.4
   * - Fill at the floorplan
     - 53.6%
     - 62.5%

Run 37 broke release 2.0's die into its parts. Half of the sites beside the
macros held fill, global routing used 27% of the tracks that it may use,
and every grid cell over capacity lay in the through band. Two limits came
out of it. The through band keeps its 30 um (the bus needs 24.7 um of M5
tracks at its pins) and its cells, so the other cells must stand denser;
at release 2.0's densest bin this gives 85.3%. The north row is a hard
limit: the four history SRAMs with their two pin channels (78.9 um), the
band (30.0 um) and the coefficient SRAM with its channel (19.7 um) need
128.7 um of core, which an outline 1.2 times taller than wide reaches at
81.6%. Pin pitch binds nowhere: the south edge's 291 pins need 26.3 um of
M5 tracks.

Run 38 then laid out 90%, 85% and 82% through routing. Each routed with no
overflow and met 1,000 ps at global route, so the density estimate was
pessimistic and the north row is the binding limit. The outline is 85%:
the specification's goal, with the north row 2.6 um wider than it must be.
A die under 81.6% would need another macro arrangement, such as a history
pair moved to the west edge, which the block's users did not ask for.

Floorplan rules
~~~~~~~~~~~~~~~

The compact floorplan keeps release 2.0's rules, each derived from the
core's edges: the history SRAMs in two back-to-back pairs along the north
edge with 5.94 um pin channels, the coefficient SRAM in the north-east
corner with its pins west, the through band and its two fenced stages, the
lanes' pins in eight bands on the west edge and the corrected samples in
eight bands on the east edge. The band moves with the coefficient SRAM to
81.9 to 111.9 um, so the bus runs straight from its north pins to its
south pins as before. The scan and test pins of the south edge are placed
where they stand on the frozen outline and mapped piece by piece onto the
compact one, core edges to core edges and band edges to band edges, so
that no pin changes sides of the band. Every edge then keeps release 2.0's
pin order, which sign-off's ``[frozen]`` section checks against release
2.0's layout (ports and pin order; pins and outline move).

Synthesis closes to 1,000 ps with the area goal, the compact layout's only
grade, which gave 2% less cell area after routing than release 2.0's
netlist at the same slack at global route (run 38). Global placement aims
at a density of 0.70 (``PLACE_DENSITY``), against 0.60 for release 2.0,
since the cells, taps and macros fill 62.5% of the core at the floorplan
and 64% once placed. Placement did not share the density as run 37's
model did, which kept the band at release 2.0's 55.0% and put the rest at
65.2%. On the final layout the band's cells fill 62.9% of it, and the core
beside it, outside the macros and their channels, 59.0% (release 2.0: 55.0%
and 48.2%, design review R71). The band is therefore the densest region
and holds every congested grid cell, as it does in release 2.0. The floorplan check holds the compact floorplan's fill
to 62.5% within one point, and ``make utilization`` measures it on the
floorplan's DEF against the same band.

Shorter wires lower full-load standard-cell power by 3.1% (27.25 against
28.13 mW at TT, run 40), and partial load by the same share, so the
partial-load ratio stays at 54.1% with 0.9 point of margin, and idle is
12.9%.

The power grid keeps its layers, widths and pitches (M5 and M6 straps at
5.4 um, M7 to M9 at 21.6 um), laid over the smaller core, and IR drop is
computed again by sign-off: 0.91% on VDD and 0.70% on VSS at 34.88 mW of
full-load power (run 40), against release 2.0's 0.84% and 0.69%. Spare cells follow release 1.2's rule with
21 um tiles (``SPARE_TILE``) where release 2.0 uses 24 um: the compact core
has fewer tiles with 150 logic cells, and 24 um tiles gave 39 groups
against the plan's 48. The layout places 54 groups of 18 cells (972 cells),
26 over the estimator and 28 elsewhere. The floorplan check holds every
layout from release 1.2 on to at least 48 groups of 864 cells.

.. image:: images/placement_compact.png
   :width: 600

The compact layout's placement by unit, drawn as the picture in Floorplan.
The lanes again form one region each without fences, and the estimator
and configuration logic keep their places below and beside the SRAM row.
The congestion map of its global routes (``make congestion-picture``,
``doc/images/congestion_compact.png``) shows the same hot column in the
through band as release 2.0's. All 20 grid cells that cut into the router's
reserve lie in the band, and none at the lanes' boundaries (``make
area-breakdown`` on the compact layout, run 38).

``make signoff`` builds release 2.0's layout, release 1.3's (for release
2.0's frozen check) and the compact layout side by side, then signs off the
compact configuration, the 1.0 GHz grade and the 1,100 MHz grade one after
another, with the own checks of both layouts beside them. The compact
layout's hand-off views are written into ``build/flow/compact/views`` at
1.0 GHz only, and ``make lef-check`` on it compares its LEF with release
2.0's (``scripts/lef_compare.py``): pin names, directions, uses, layers,
edges and order must be equal, and the footprint and the pins' moves are
reported.

Release 3.1
-----------

Release 3.1 mends three faults of configuration requests (the viana_tsc
design review, R81 to R83) and implements both layouts again from the new
RTL. The change adds no register stage and moves no unit. A parameter
write and a half-rate MODE write are held on ``visit_end``, a visit end
seen in the current cycle, where they were held on the registered
``visit_ending`` while the position stood at a visit's last two words, so
the captured word's valid bit joins the register file's ready term through
one gate. The parameter write's loader job waits ``APPLY_LEAD`` cycles, one
less, so that it applies like a visit end on the word seen in the cycle
that performs it. The config stream's command registers (``send_op``,
``send_address``, ``send_data``) lose their reset. Latency stays at 8
cycles, and the floorplans, outlines, pins, power grids, macro places,
clock-tree settings and synthesis periods above are kept.

The one setting that changed is the full-size layout's spare tile. With
24 um tiles its new placement left 47 tiles with 150 logic cells, one group
under release 1.2's plan of 48, so ``FULL_SPARE_TILE`` is 23 um for
``LAYOUT_VERSION`` 2.0, which gives 51 groups of 18 cells (918 cells)
against release 2.0's 50 at 24 um. The compact layout keeps 21 um and
places 51 groups too.

The figures that the plan derives stay within their bands on the new
layouts (run 45): the full-size floorplan fills 53.48% of the core and the
compact one 62.07%; the partial-load ratio is 54.1% in both grades of the
full-size layout and 54.5% in the compact one, and idle is 12.8% and
13.2%; IR drop at full load is 0.89% (1.0 GHz), 0.97% (1,100 MHz) and
0.97% (compact) on VDD. The compact layout's partial-load ratio keeps half
a point of margin to its limit of 55%, where release 3.0's kept 0.9.
