viana_tsc design review
=======================

The first plan was reviewed against the requirements before any design work,
in three independent passes: ordinary operation; limits, errors and mode
changes; and the budgets. Each finding below gives the failing case that was
shown, its severity, the fix now in the plan and the specification, and the
test or run that covers it. A row whose cover has not landed says so.

.. list-table::
   :header-rows: 1
   :widths: 5 35 8 30 22

   * - ID
     - Failing case
     - Severity
     - Fix
     - Covered by
   * - R1
     - Open-loop estimator: with ``d`` taken from raw samples, a channel 3 LSB
       above the reference gave a constant running sum, and offset, gain and
       delay code integrated until they saturated.
     - high
     - The correlator reads the corrected lane outputs, with the reference
       delayed to match the pipeline.
     - no cover yet
   * - R2
     - Offset update sign: subtracting the offset's running sum is positive
       feedback once the loop is closed; rounding the per-visit mean to whole
       LSBs left a 0.5 LSB residue.
     - high
     - Each update's sign drives its running sum to zero (offset adds, gain
       subtracts); OFFSET keeps 7 fraction bits; stable step range given.
     - no cover yet
   * - R3
     - Synchronous reset behind closed clock gates: a reset in idle gave no
       edge to gated registers, so outputs and trims could be unknown.
     - high
     - Every gate enable is forced on while its domain's reset is asserted;
       lanes reset to the pass-through set.
     - no cover yet
   * - R4
     - Core reset during a config handshake: a reset value went out as a
       normal response, and a short reset could re-run the request.
     - high
     - Response register resets to ABORTED; the core's reset state is held
       toward the config side until seen; the core waits for the request
       line to fall after reset.
     - no cover yet
   * - R5
     - Power ratios against the through bus: about 2 mW of bus power in
       every workload put idle near 20% and partial load near 59%.
     - high
     - Root-level gates for the lane array and the estimator, gated SRAM
       clocks, port registers behind a running flag, SLVT only where needed.
     - no cover yet
   * - R6
     - No packet framing: a truncated packet or unknown operation misaligned
       the parser, and later words landed as writes.
     - medium
     - ``last`` on both streams; a malformed packet is discarded up to its
       ``last`` word and answered with an error.
     - no cover yet
   * - R7
     - Ports accepting transfers in reset: ``cfg_in_ready_o`` stayed high one
       edge into a config reset; a core reset dropped through-bus traffic.
     - medium
     - Ready and valid forced low by the asynchronously asserted internal
       reset; the through-bus stages have no reset.
     - no cover yet
   * - R8
     - Valid gaps: lanes next to a gap took neighbours from an invalid or
       stale word, and no rule let a model match.
     - medium
     - Valid-low words enter the window as zeros; each output carries its own
       word's valid.
     - no cover yet
   * - R9
     - Update cycle not fixed: trim step, offset change and tap swap of one
       channel landed on different cycles.
     - medium
     - Every change of a channel takes effect ``K`` cycles after the visit's
       last word; the trim leads by a programmable latency.
     - no cover yet
   * - R10
     - Two writers: the LMS and a configuration write could change the same
       register in one cycle, with an OK response for a lost write.
     - medium
     - Writes of channel parameters are accepted only for a frozen channel
       or with estimation paused, and start the loader; else REFUSED.
     - no cover yet
   * - R11
     - Sizing step: a tap costs about 800 cells per lane, so a pair of taps
       moves the block by about 12,800 cells; tree and repair add about 4,500.
     - medium
     - All three TAPS values are synthesized before TAPS is set.
     - no cover yet
   * - R12
     - Sum stage at 7 taps came to about 1,015 ps at SS against 1,000.
     - medium
     - Two sum stages at 7 taps, latency nine cycles.
     - no cover yet
   * - R13
     - Through-bus stage one gated by its own valid would put a port on a
       clock-gate enable and break the port-register skew window.
     - medium
     - Stage one ungated; stage two's data gated by stage one's valid.
     - no cover yet
   * - R14
     - SRAM power: the macros' Liberty charges energy on every clock edge, so
       free-running SRAM clocks showed about 2.8 mW each.
     - medium
     - SRAM clocks gated in the wrappers on the access request.
     - no cover yet
