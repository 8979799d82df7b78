viana_tsc interface
===================

viana_tsc corrects the timing skew, gain and offset of the eight sub-ADCs of
one time-interleaved ADC. Every core clock cycle it takes one word of eight
12-bit samples and one reference sample, and delivers one word of eight
14-bit corrected samples a fixed number of cycles later. A background
estimator measures one channel at a time against the reference sub-ADC and
updates that channel's correction. A 257-bit transmit bus passes through the
block in two register stages. Configuration travels as packets on a 32-bit
valid/ready stream in its own clock domain.

This document gives what is seen at the ports and registers. The floorplan,
clocking and the derivation of sizes are in the viana_tsc plan.

Conventions
-----------

Every sample, tap and register field is two's complement unless it is called
unsigned. The following integer operations are used throughout, on
unbounded integers:

``rnd(a, k)``
   ``a`` divided by ``2**k`` and rounded to the nearest integer, with ties
   away from zero. For ``k >= 1`` this is ``(a + 2**(k-1) - (1 if a < 0 else 0)) >> k``
   with an arithmetic shift. ``rnd(a, 0)`` is ``a``.

``sat(a, w)``
   ``a`` clamped to the range of a signed ``w``-bit number,
   ``-2**(w-1)`` to ``2**(w-1) - 1``.

``a >> k``
   arithmetic shift right, which rounds toward minus infinity.

Cycles are counted on the core clock ``clk``. Word ``n`` is the ADC word
captured by the port register at the ``n``-th rising edge after the core
leaves reset (the first captured word is word 0). "Cycle ``n``" is the clock
period that ends with that edge, so the ADC drives word ``n`` during cycle
``n``. Every cycle is counted, whether ``adc_valid_i`` is high or not.

``TAPS`` is the number of FIR taps per lane, a parameter of the design with
the values 3, 5 and 7. The chosen value is given in the plan. ``H = (TAPS-1)/2``.

Ports
-----

All ports of the ADC, DSP and through-bus interfaces are registered at the
pin, with no logic between the pin and its register, except for the two
config-stream outputs that a config reset forces low.

.. list-table::
   :header-rows: 1

   * - Port
     - Dir
     - Width
     - Clock
     - Function
   * - ``clk``
     - in
     - 1
     -
     - core clock, 1.0 GHz
   * - ``rst_n``
     - in
     - 1
     - async
     - core reset, active low
   * - ``adc_sample_i``
     - in
     - 96
     - clk
     - sample ``k`` of the word in bits ``12k+11:12k``, from sub-ADC ``k``
   * - ``adc_ref_i``
     - in
     - 12
     - clk
     - reference sub-ADC sample, taken at the instant of the channel that
       ``adc_ref_sel_o`` names
   * - ``adc_valid_i``
     - in
     - 1
     - clk
     - the word on ``adc_sample_i`` and ``adc_ref_i`` is valid
   * - ``adc_ref_sel_o``
     - out
     - 3
     - clk
     - channel that the reference sub-ADC is to sample beside
   * - ``adc_trim_o``
     - out
     - 48
     - clk
     - analog skew trim of sub-ADC ``k`` in bits ``6k+5:6k``, unsigned
   * - ``dsp_sample_o``
     - out
     - 112
     - clk
     - corrected sample ``k`` in bits ``14k+13:14k``
   * - ``dsp_valid_o``
     - out
     - 1
     - clk
     - the word on ``dsp_sample_o`` is valid
   * - ``cfg_clk``
     - in
     - 1
     -
     - config clock, 250 MHz, asynchronous to ``clk``
   * - ``cfg_rst_n``
     - in
     - 1
     - async
     - config reset, active low
   * - ``cfg_in_data_i``
     - in
     - 32
     - cfg_clk
     - request stream data
   * - ``cfg_in_valid_i``
     - in
     - 1
     - cfg_clk
     - request stream valid
   * - ``cfg_in_last_i``
     - in
     - 1
     - cfg_clk
     - last word of a request packet
   * - ``cfg_in_ready_o``
     - out
     - 1
     - cfg_clk
     - request stream ready
   * - ``cfg_out_data_o``
     - out
     - 32
     - cfg_clk
     - response stream data
   * - ``cfg_out_valid_o``
     - out
     - 1
     - cfg_clk
     - response stream valid
   * - ``cfg_out_last_o``
     - out
     - 1
     - cfg_clk
     - last word of a response packet
   * - ``cfg_out_ready_i``
     - in
     - 1
     - cfg_clk
     - response stream ready
   * - ``dac_in_data_i``
     - in
     - 256
     - clk
     - through-bus data from the north
   * - ``dac_in_valid_i``
     - in
     - 1
     - clk
     - through-bus valid from the north
   * - ``dac_out_data_o``
     - out
     - 256
     - clk
     - through-bus data to the south
   * - ``dac_out_valid_o``
     - out
     - 1
     - clk
     - through-bus valid to the south
   * - ``scan_en``
     - in
     - 1
     -
     - scan shift enable; 0 in functional operation
   * - ``test_mode``
     - in
     - 1
     -
     - test mode, bypasses the reset synchronizers; 0 in functional operation
   * - ``scan_in``
     - in
     - 16
     -
     - scan chain inputs
   * - ``scan_out``
     - out
     - 16
     -
     - scan chain outputs; 0 in the RTL, driven by the chains after scan insertion

Sample path
-----------

Normal operation
~~~~~~~~~~~~~~~~

The interleaved input stream is ``x[8n+k]``, sample ``k`` of word ``n``. A
valid-low word is replaced by zeros after offset subtraction, so that the
corrected samples next to a gap use zeros as neighbours. For word ``n`` and
channel ``k``:

``x'[8n+k] = 4 * x[8n+k] - rnd(offset_k, 5)`` if word ``n`` is valid and channel ``k`` is enabled, else ``0``

where ``offset_k`` is the OFFSET register value of channel ``k`` that applies
to word ``n`` (see `Update cycle`_). ``x'`` is in units of a quarter input
LSB and fits in 15 bits, so an offset is subtracted to a quarter LSB and the
offset loop can settle between whole input codes.

Lane ``k`` computes, for ``j = 0 .. TAPS-1``:

``y[8n+k] = sat(rnd(sum_j s_k[j] * x'[8n + k + step*(j - H)], 16), 14)``

where ``step`` is 1 at full rate and 2 at half rate, and ``s_k`` is the
scaled tap set of lane ``k`` that applies to word ``n``. Indices below
``8n`` or at or above ``8n+8`` reach into words ``n-1`` and ``n+1``. The
corrected word keeps the two fraction bits of ``x'``, so a pass-through lane
outputs ``4x - rnd(offset, 5)``.

``dsp_sample_o`` carries ``y`` for word ``n`` in cycle ``n + LATENCY``, with
``dsp_valid_o`` high where word ``n`` counts as valid. ``LATENCY`` is 8 cycles
for ``TAPS`` of 3 and 5, and 9 for 7: the DSP captures the corrected word at
the eighth (ninth) rising edge after the edge that captured the ADC word.
While ``dsp_valid_o`` is low, every field of ``dsp_sample_o`` is zero. In
half-rate mode the fields of the odd lanes are zero in every cycle.

Throughput is one word of eight corrected samples per cycle. The sample path
cannot be stalled.

MODE.adc_stop stops the ADC port registers, to save their clock power while
the ADC is off. From the second word captured after the write, every word
counts as invalid, whatever ``adc_valid_i`` says, until a write clears the
bit; words captured from the second cycle after that write count again.
A write that also changes ``half_rate`` changes ``adc_stop`` on the word that
switches the mode, so that the bit acts from the third word in the new mode.

Taps and gain
~~~~~~~~~~~~~

The coefficient SRAM holds 256 entries, indexed by a channel's delay code
(see below). An entry is 128 bits wide and holds seven 18-bit
fields; field ``f`` is bits ``18f+17:18f``. Bits 127:126 are not used by
the loader and read back as written. Field
``f`` is the tap for stream offset ``f - 3``, in units of ``2**-16``. A lane
with ``TAPS`` taps uses fields ``3-H`` to ``3+H``: lane tap ``j`` is field
``3 - H + j``.

Entry ``c`` is expected to hold a fractional-delay filter whose output
approximates the channel's input delayed by ``(c - 128)/256`` of the lane's
tap spacing (one stream sample period at full rate, two at half rate), so
codes above 128 delay the channel. DELAY is a time in both modes: the code
``D`` asks for a delay of ``(D/256 - 128)/256`` of the full-rate sample
period. The entry index is therefore

- ``D[15:8]`` at full rate, and
- ``(D + 32768) >> 9`` at half rate, which is ``128 + (D/256 - 128)/2``
  rounded down and lies between 64 and 191.

Every load of a lane uses the index of the mode in force when its taps take
effect. The estimator's skew update follows this convention.

The loader forms each scaled tap from the entry's tap ``t`` and the
channel's GAIN value ``g`` (16 bits, units of ``2**-16``):

``s = sat(rnd(t * (65536 + g), 16), 18)``

After a core reset every lane holds the pass-through set: the tap for offset
0 is 65536 and the others are 0. Offsets and gains are zero, so the output
is ``4x`` from the first valid word.

Half-rate mode
~~~~~~~~~~~~~~

With MODE.half_rate set, only the even sub-ADCs (0, 2, 4, 6) carry samples.
Odd channels count as disabled: their ``x'`` is zero, their lanes are
stopped and their output fields are zero. Lane ``k`` (even) uses samples
``k + 2(j - H)``. ``dsp_valid_o`` still marks the words that count as valid.

A write to MODE takes effect at a word boundary. Each input word's odd
samples are zeroed by that word's own mode, and each output word's tap
spacing follows the output word's mode, so every output word is computed
entirely in the old or entirely in the new mode, and the first word
in the new mode lies between the request's last word and the response's
first word.

A write that changes ``half_rate`` also changes the entry index of every
channel. The core performs it like a parameter write: it waits for the
loader and for a visit end's update, and does not start in a cycle ``s``
whose word ``s - 1`` is a visit's last word, but never waits for a valid
word. It stops the visit sequence, which abandons the coming visit, and
reloads the scaled taps of all eight lanes from their DELAY and GAIN with
the new mode's index. It then switches the sample path's mode and the taps
of all eight lanes on one word, and responds. The reload takes 145 cycles,
from cycle ``s`` to the switch, and ``adc_ref_sel_o`` is 0 from cycle
``s + 3`` until the sequence restarts.
Offsets and trims do not change. A write that leaves ``half_rate`` as
it is acts at once. The estimator restarts its visit sequence after either
(see `Visit sequence`_).

Estimation
----------

The estimator runs a closed loop on the corrected outputs. While
EST_CTRL.run is set it visits the channels in turn: 0 to 7 at full rate and
0, 2, 4, 6 at half rate.

Visit sequence
~~~~~~~~~~~~~~

The sequence is counted in valid words only. It starts with the first valid
word captured after EST_CTRL.run is set (or after the history clear ends,
whichever is later) and is made of slots, one per channel in order, wrapping
around. A slot for channel ``c`` is:

1. Settle: ``G`` valid words (VISIT.settle) that are not used.
2. Visit: ``L = 2**v`` valid words (VISIT.log2_len) that are accumulated.
3. Rest: ``D * (G + L)`` valid words (VISIT.duty), not used.

``adc_ref_sel_o`` names ``c`` from the slot's second word on, and stays
there until the next slot; the slot's first word may still be taken beside
the previous channel. The settle length ``G`` must therefore be at least 1,
and must also cover the reference sub-ADC's own switching time. With
``G = 0`` the first visit word is compared with the previous channel's
reference.

A visit end uses the freeze bits, STEP, TRIM_CTRL and ``T_lat`` as they were
in the cycle that captured the visit's last word ``m``. Clearing EST_CTRL.run, or
writing MODE or VISIT, abandons the current slot. With ``w`` the cycle in
which the core performs the write, a visit whose last word is word ``w`` or
earlier is completed. Otherwise the slot's sums are discarded, nothing is
written to the history and no visit is counted. The sequence restarts with
the first channel of the mode then in force at the first valid word from
``w + 1`` on, if the run bit is then set. A MODE write that changes
``half_rate`` stops the sequence in the cycle ``s`` in which the core starts
it, so that only a visit whose last word is word ``s - 1`` or earlier is
completed. The sequence then restarts at the first valid word after the word
that switches the mode, also where a config reset drops the write's response.

``adc_ref_sel_o`` is 0 while the sequence is stopped: in reset, during the
history clear, while EST_CTRL.run is clear (from cycle ``w + 1``, with the
write that clears it performed in cycle ``w``) and during a half-rate reload
(see `Half-rate mode`_).

Correlator
~~~~~~~~~~

For each word ``n`` in a visit of channel ``c``, with ``r`` the word's
``adc_ref_i`` sample:

- ``d = y[8n+c] - 4r``
- ``e = y[8n+c+step] - y[8n+c-step]``, where the neighbours may lie in words
  ``n+1`` and ``n-1`` (their ``y`` is zero if those words are not valid)
- ``S_skew += d*e``, ``S_gain += d*r``, ``S_off += d``

The sums start at zero with each visit. At the visit's end they are reduced
to one 64-bit history word:

.. list-table::
   :header-rows: 1

   * - Bits
     - Field
     - Value
   * - 63:40
     - skew
     - ``sat(rnd(S_skew, v), 24)``
   * - 39:16
     - gain
     - ``sat(rnd(S_gain, v), 24)``
   * - 15:0
     - offset
     - ``sat(rnd(S_off, v - 4), 16)``

History and running sums
~~~~~~~~~~~~~~~~~~~~~~~~

History SRAM ``j`` (``j`` = 0 to 3) holds channels ``2j`` and ``2j+1``. The
word of channel ``c`` for its visit count ``i`` (modulo 128) is at row
``{c[0], i[6:0]}``. Each channel has three running sums ``R_skew``,
``R_gain`` and ``R_off`` (32 bits each). At a visit's end the word at the
row is read, and each running sum gains the new field and loses the old
one, so the sums cover the channel's last 128 visits. The channel's visit
count then increments; when it first wraps to 0 the channel's bit of
STATUS.window_full is set.

After each core reset the four history SRAMs are written with zeros, one
row in each of cycles 0 to 255. STATUS.clearing is set meanwhile. Word 256
is the first word that the visit sequence can count, and a history read
reaches the SRAMs from cycle 256 on. Running sums and visit counts reset to
zero.

LMS update
~~~~~~~~~~

After the running sums of channel ``c`` are updated, and unless channel
``c`` is frozen (EST_CTRL.freeze), its parameters move by their running sums
scaled by the step exponents of STEP and rounded with ``rnd``:

- ``DELAY = min(max(DELAY + rnd(R_skew, mu_skew), 0), 65535)``
- ``GAIN = sat(GAIN - rnd(R_gain, mu_gain), 16)``
- ``OFFSET = sat(OFFSET + rnd(R_off, mu_off), 16)``

The visit end of a frozen channel leaves its lane's taps, offset and trim as
they are, even where its coefficient entry has been written since the lane
was loaded.

Release 1.1 changed these updates from ``R >> mu``, which rounds toward
minus infinity, to ``rnd(R, mu)``.

DELAY is an unsigned 8.8 code, GAIN a signed gain error in units of
``2**-16``, OFFSET a signed offset in units of ``2**-7`` of an input LSB.
The signs drive each running sum toward zero. The step exponents that the
reference model found stable with the 128-visit window are given in the
plan; the reset values lie inside that range.

Trim sequencer
~~~~~~~~~~~~~~

After each LMS update (so never for a frozen channel, and never after a
configuration write) the integer part ``i = DELAY[15:8]`` is compared with
the central range of TRIM_CTRL:

- ``i > hi``: if TRIM is above 0, TRIM decreases by 1 and DELAY becomes
  ``max(DELAY - back * 256, 0)``; else the channel's STATUS.trim_limit bit is
  set and nothing else changes.
- ``i < lo``: if TRIM is below 63, TRIM increases by 1 and DELAY increases
  by ``back * 256`` (not above 65535); else the trim_limit bit is set.

The rule for ``i > hi`` is applied first, so where ``lo`` is above ``hi`` a
code between them takes the step down.

A larger trim code is taken to sample later, so a large positive digital
delay is traded for an earlier analog sampling instant.

Any ``back`` from 0 to 255 may be set against any range. Releases 1.0 to 1.2
kept DELAY's low byte on a step down where ``back * 256`` exceeded DELAY
(finding R32 of the viana_tsc design review), which needs ``back`` of at
least ``hi + 2``; release 1.3 follows the rule above.

Update cycle
~~~~~~~~~~~~

Let ``m`` be the index of the last word of a visit of channel ``c``. Every
change that the visit makes to channel ``c`` takes effect on word
``m + K``, with ``K = 48``:

- the new OFFSET applies to ``x'[8n+c]`` for ``n >= m + K``;
- the new scaled taps (from the new DELAY and GAIN) apply to ``y[8n+c]`` for
  ``n >= m + K``;
- the new trim appears on ``adc_trim_o`` in cycle ``m + K - T_lat``, where
  ``T_lat`` is TRIM_CTRL.latency (0 to 15), so that an ADC whose trim acts
  ``T_lat`` cycles after it is seen changes its sampling on word ``m + K``.

Register reads of DELAY, GAIN, OFFSET and TRIM see the new values from the
LMS update on, before they take effect on the samples.

Configuration writes
~~~~~~~~~~~~~~~~~~~~

A write of DELAY, GAIN, OFFSET or TRIM of channel ``c`` is accepted only
while EST_CTRL.run is clear or channel ``c`` is frozen; otherwise it gets
REFUSED and changes nothing. An accepted write is applied like the end of a
visit whose last word is ``w - 1``, with ``w`` the cycle in which the core
performs the write: the sample path and ``adc_trim_o`` change on word
``w - 1 + K`` as above, using the channel's DELAY, GAIN and OFFSET after the
write. ``w`` lies between the request's last word and the response. A write
is never refused for a visit end that is in progress. The core performs it
once the loader is free and no visit end's update is under way, and never in
a cycle ``w`` whose word ``w - 1`` is the last word of a visit, so that two
channels never take effect on one word. None of this waits for a valid word:
the core performs the write at most 100 cycles after it takes the request,
whatever ``adc_valid_i`` does.

Configuration
-------------

Packets
~~~~~~~

A transfer on ``cfg_in`` or ``cfg_out`` happens at a rising ``cfg_clk`` edge
with valid and ready both high. A request packet is a header word followed
by ``count`` data words; ``last`` is high on its final word only. Every
request gets exactly one response packet. ``cfg_clk`` may stop while no
packet is being received and no response is pending; the core runs on.

.. list-table:: Request header
   :header-rows: 1

   * - Bits
     - Field
   * - 31:28
     - op
   * - 27:24
     - count of data words that follow
   * - 23:12
     - reserved, ignored
   * - 11:0
     - address

.. list-table:: Operations
   :header-rows: 1

   * - op
     - Name
     - count
     - Address
     - Response data
   * - 1
     - REG_WRITE
     - 1
     - register address
     - none
   * - 2
     - REG_READ
     - 0
     - register address
     - 1 word
   * - 3
     - COEF_WRITE
     - 4
     - bits 7:0 entry, bits 11:8 zero
     - none
   * - 4
     - COEF_READ
     - 0
     - bits 7:0 entry, bits 11:8 zero
     - 4 words
   * - 5
     - HIST_READ
     - 0
     - bits 9:8 SRAM, bits 7:0 row, bits 11:10 zero
     - 2 words

Multi-word data go least significant word first: COEF word 0 is entry bits
31:0 and word 3 is bits 127:96; HIST word 0 is bits 31:0.

.. list-table:: Response header
   :header-rows: 1

   * - Bits
     - Field
   * - 31:28
     - op of the request
   * - 27:24
     - count of data words that follow (0 unless the status is OK)
   * - 23:16
     - status
   * - 15:12
     - zero
   * - 11:0
     - address of the request

.. list-table:: Status codes
   :header-rows: 1

   * - Code
     - Name
     - Cause
   * - 0
     - OK
     - done
   * - 1
     - BAD_OP
     - op is not one of 1 to 5
   * - 2
     - BAD_LENGTH
     - ``last`` came before or after the word that ``count`` implies, or
       ``count`` is not the op's
   * - 3
     - BAD_ADDR
     - no such register, a write to a read-only register, or reserved
       address bits set
   * - 4
     - REFUSED
     - write of DELAY, GAIN, OFFSET or TRIM while the channel is estimated
   * - 5
     - BAD_VALUE
     - VISIT.log2_len outside 8 to 12
   * - 6
     - CORE_RESET
     - the core was in reset when the request was complete
   * - 7
     - ABORTED
     - the core was reset while it held the request; a write may or may not
       have been performed

Checks go in this order: op, then length, then the core's reset state, then
the address, the value and refusal. A failed request changes nothing.

Framing and flow control
~~~~~~~~~~~~~~~~~~~~~~~~

The first word after reset, and the first word after each ``last``, is a
header. A packet with an unknown op, or with more data words than its count,
is taken and discarded up to its ``last`` word. Its response (BAD_OP or
BAD_LENGTH) follows that word. A packet whose ``last`` comes early gets
BAD_LENGTH after that word. The next word is again a header.

``cfg_in_ready_o`` is high whenever the config side is out of reset and holds
no request, between packets as well as while one is being received. After a
packet's ``last`` word it is low until the last word of the response has
been taken, so the block holds one request at a time. The response header
and its data words go out on consecutive cycles while ``cfg_out_ready_i``
is high, and ``cfg_out_valid_o`` stays high with stable data until each
word is taken.

Resource order
~~~~~~~~~~~~~~

The register file and both memories are in the core. A configuration access
to the coefficient SRAM or a history SRAM waits while the loader or the
estimator uses it; those units never wait. Where a COEF_WRITE and a loader
read of the same entry fall in one cycle, the loader reads first and sees
the old entry. A HIST_READ sees the row as written by every visit end that
completed before it. Register writes by the LMS and by configuration never
meet, because of the refusal rule.

Registers
---------

Registers are 32 bits wide at word addresses. Unused bits read as 0 and are
ignored on write. Any address not listed gives BAD_ADDR.

.. list-table::
   :header-rows: 1

   * - Address
     - Name
     - Access
     - Fields (reset value)
   * - 0x000
     - ID
     - RO
     - 31:8 ``0x7A5C00``, 7:0 TAPS
   * - 0x001
     - MODE
     - RW
     - 0 half_rate (0); 1 adc_stop (0)
   * - 0x002
     - EST_CTRL
     - RW
     - 0 run (0); 15:8 freeze, one bit per channel (0)
   * - 0x003
     - VISIT
     - RW
     - 3:0 log2_len ``v``, 8 to 12 (8); 15:8 settle ``G`` (16); 18:16 duty ``D`` (0)
   * - 0x004
     - STEP
     - RW
     - 4:0 mu_skew (19); 12:8 mu_gain (16); 20:16 mu_off (12)
   * - 0x005
     - TRIM_CTRL
     - RW
     - 7:0 lo (64); 15:8 hi (192); 23:16 back (32); 27:24 latency ``T_lat`` (0)
   * - 0x006
     - STATUS
     - RO
     - 7:0 window_full (0); 15:8 trim_limit (0); 16 clearing (1)
   * - 0x007
     - STATUS_CLEAR
     - WO
     - 15:8 write 1 to clear trim_limit bits; reads 0
   * - 0x008
     - VISITS
     - RO
     - 31:0 completed visits, wrapping (0)
   * - 0x010 + 4c
     - DELAY c
     - RW
     - 15:0 unsigned 8.8 delay code (0x8000)
   * - 0x011 + 4c
     - GAIN c
     - RW
     - 15:0 gain error, ``2**-16`` units (0)
   * - 0x012 + 4c
     - OFFSET c
     - RW
     - 15:0 offset, ``2**-7`` LSB units (0)
   * - 0x013 + 4c
     - TRIM c
     - RW
     - 5:0 analog trim (32)
   * - 0x040 + 4c
     - RSUM_SKEW c
     - RO
     - 31:0 running sum (0)
   * - 0x041 + 4c
     - RSUM_GAIN c
     - RO
     - 31:0 running sum (0)
   * - 0x042 + 4c
     - RSUM_OFF c
     - RO
     - 31:0 running sum (0)

``c`` is the channel, 0 to 7. Reads of GAIN and OFFSET return the 16-bit
value in bits 15:0 with bits 31:16 zero. STATUS.clearing reads 1 from the
end of a core reset until the history SRAMs are cleared.

Through bus
-----------

``dac_in_data_i`` and ``dac_in_valid_i`` are captured by stage one at every
edge. Stage two captures stage one's valid at every edge and its data only
when stage one's valid is high. ``dac_out_valid_o`` is therefore the input
valid two cycles later, and ``dac_out_data_o`` holds the last valid word
while valid is low. The stages have no reset and are not affected by
either reset.

Resets
------

Both resets are asserted and released through a two-stage synchronizer in
their own domain, so a domain enters and leaves reset on a clock edge and
its clock must run while its reset pin is low. With ``test_mode`` high the
synchronizers are bypassed. A reset of one domain leaves the other running.

Core reset
~~~~~~~~~~

The synchronizer sees ``rst_n`` low at the second rising edge after it
falls, and the core's registers take their reset values at the third, so
``rst_n`` must be low for at least two ``clk`` edges. Words driven before
then are taken as usual, and may be lost with the pipeline. From the third
edge until the core leaves reset, every core register that the ports or the
register map show holds its reset value (pipeline data registers whose
contents are replaced before use have no reset): ``dsp_valid_o`` and
``dsp_sample_o`` are 0,
``adc_trim_o`` is 32 on every channel, ``adc_ref_sel_o`` is 0, the lanes hold
the pass-through set and every register of the map its reset value. Words in
the pipeline are lost. The sample window holds zeros after reset, so the
first valid word's lanes 0 and 1 see zeros as their earlier neighbours.

The core leaves reset at the second rising edge after ``rst_n`` rises: words
driven in the first two cycles after ``rst_n`` rises are not captured, and
the word driven in the third cycle is word 0. The history clear follows
(see `History and running sums`_). The through bus keeps running.

Seen from the config side, a core reset works as in the table below. Across
a core reset a request gets exactly one response and is never performed
twice. Its response depends on the rising ``cfg_clk`` edge at which its last
word is taken, counted from the fall of ``rst_n`` or from the edge at which
the core leaves reset (the first rising ``cfg_clk`` edge after either is the
first). The counts hold while three ``clk`` periods are shorter than one
``cfg_clk`` period, as with the clocks of the port table.

.. list-table:: Requests across a core reset
   :header-rows: 1

   * - Last word taken
     - Response
   * - before ``rst_n`` falls
     - the normal response if the core finished the request at least four
       ``cfg_clk`` cycles before the fall, ABORTED if it finished it less than
       two cycles before or not at all, and either in between
   * - at the first edge after the fall
     - ABORTED with the request not performed, or as at the second edge
   * - at the second edge after the fall
     - held through the core reset: the core performs the request after
       leaving reset and sends its normal response (a register write about
       50 ns after the core leaves reset)
   * - at the third edge after the fall
     - as at the second edge, or CORE_RESET
   * - from the fourth edge after the fall to the second after the core
       leaves reset
     - CORE_RESET
   * - at the third edge after the core leaves reset
     - CORE_RESET, or performed as usual
   * - from the fourth edge after the core leaves reset on
     - performed as usual

A write that is held takes effect after the reset, and a config master must
wait out the reset for its response. Where ``rst_n`` is low for less than
three ``cfg_clk`` cycles the rows can overlap, a request in two of them gets
a response that one of them allows, and requests are performed as usual only
from the sixth edge after the fall.

A core reset does not change the coefficient SRAM, including a word whose
write is in flight when the reset comes, which keeps its old or its new
value. Its contents are undefined after power-up until written.

Config reset
~~~~~~~~~~~~

While ``cfg_rst_n`` is low, ``cfg_in_ready_o`` and ``cfg_out_valid_o`` are
low, from the moment it falls. The rest of the config side takes its reset
values at the third rising ``cfg_clk`` edge after the fall. A packet being received is
discarded, even if its last word was offered after the fall, and a response
not yet sent is dropped. A request that the core is performing is
completed (a write may take effect) but its response is dropped. A request
whose last word was taken before the third edge, but which the core had not
begun, is performed whole or not at all, and its response is dropped: the
config side keeps the command words through its reset, and the core may
still take them within three core cycles of that edge. The config
side leaves reset at the second rising ``cfg_clk`` edge after ``cfg_rst_n``
rises; the first word taken after that is a header. The core is not
affected.
