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

Every register except the reset synchronizers has a synchronous reset,
because no ASAP7 scan flop has an asynchronous one. Each domain's reset is
asserted asynchronously and released by a two-stage synchronizer
(``tsc_reset_sync``), which ``test_mode`` bypasses. While a domain's reset is
asserted every clock-gate enable in it is forced on, so that registers
behind closed gates still take their reset. The through-bus stages have no
reset.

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
     - offset-corrected 13-bit samples ``x'``, zero for invalid words and disabled channels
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
     - multiplier stage one: partial products reduced to two rows
   * - 6
     - n+5
     - ``tsc_lane``
     - multiplier stage two: 31-bit products
   * - 7
     - n+6
     - ``tsc_lane``
     - carry-save sum of the products and one carry-propagate add (two stages at seven taps)
   * - 8
     - n+7
     - ``tsc_lane``
     - rounding, saturation and the output register at the east edge

The DSP captures the corrected word at edge ``n+8``, so the latency is eight
cycles, or nine at seven taps, within the limit of ten.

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
   * - ``half_rate``
     - ``tsc_regs``
     - MODE.half_rate; ``tsc_input`` takes it with each word at stage 1
   * - ``shadow_we`` (8), ``shadow_taps`` (TAPS x 18)
     - ``tsc_loader``
     - writes one lane's shadow tap registers
   * - ``apply`` (8), ``apply_offset`` (10)
     - ``tsc_loader``
     - ``apply[c]`` is high in cycle ``m+K`` (the cycle that ends with edge ``m+K``); with it, ``apply_offset`` is ``rnd(OFFSET_c, 7)``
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

Memories
--------

.. list-table::
   :header-rows: 1

   * - Instance
     - Macro
     - Size (um)
     - Use
   * - ``u_history0`` to ``u_history3``
     - ``fakeram_256x64``
     - 16.72 x 42
     - per-visit words, two channels each
   * - ``u_coef``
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
