Power at full load, on extracted parasitics, and idle as specified
==================================================================

Three changes to how power is measured, each made on run 13's layout (commit
c876e0f, rebuilt unchanged at fd0bf48: sign-off gave run 13's setup and
hold slack, +27.8 and +3.0 ps) so that only the method differs between the columns below.

Sign-off power and IR drop took the whole first bench run, start-up and
configuration included, because ``signoff/viana_tsc.toml`` named no
workload. It now names the ``full_load`` run and the window that the run
prints (``window_start_ns`` to ``window_end_ns``), the same window that the
project's power ratios use. Sign-off's full-load figure and its static IR
drop now rest on the full-load current:

.. list-table::
   :header-rows: 1

   * - sign-off on run 13
     - whole first run (run 13's record)
     - full-load window (rebuild)
   * - window
     - 0 to 44,317 ns
     - 18,379 to 35,019 ns
   * - power
     - 21.59 mW
     - 36.23 mW
   * - of which SRAMs (Liberty plus 1.5 mW a macro, estimate)
     - 8.26 mW
     - 8.17 mW
   * - standard cells
     - 13.33 mW
     - 28.05 mW
   * - static IR drop, worst rail
     - 0.84% (5.88 mV)
     - 0.89% (6.26 mV)

The drop rose by less than the current did; its distribution over the grid
was not examined.

``make power`` measured the workloads with parasitics estimated from
placement, although the routed layout has extracted ones. ``own-checks``
now passes the final layout's TT parasitics (``views/viana_tsc_TT.spef``,
written by the flow's extraction) with ``--spef``. The bench's idle run
also wrote MODE.adc_stop, which the specification's idle (sample valid low,
estimation paused) does not include. The idle run now measures a first
window with valid low and estimation paused alone, then writes
MODE.adc_stop and measures a second window; ``power_ratio.py`` judges the
first and prints the second beside it.

.. list-table::
   :header-rows: 1

   * - ``make power`` on run 13, TT
     - placement parasitics, idle with adc_stop (run 13 record)
     - extracted parasitics, idle as specified
   * - full load
     - 27.91 mW
     - 28.58 mW
   * - partial load
     - 15.08 mW (54.0%)
     - 15.45 mW (54.1%)
   * - idle
     - 3.37 mW (12.1%)
     - 3.65 mW (12.8%)
   * - idle with MODE.adc_stop
     -
     - 3.43 mW (12.0%)
   * - clock tree, full load
     -
     - 4.92 mW
   * - SRAMs by their Liberty, full load (estimate)
     -
     - 0.67 mW

Both ratios pass on extracted parasitics and with idle as specified, so no
RTL change was needed. The port registers' clock while valid is low costs
0.22 mW (0.8 points of the idle ratio): 109 flops on a gated branch whose
gate stays open, with constant data (the bench holds the samples at zero
while valid is low). An ADC that drives changing data with valid low would
add their data toggles, which the bench does not measure.

The two full-load figures now differ by 0.53 mW (28.58 against 28.05 mW of
standard cells, 1.9%). Both take the same window of the same run with zero
cell delays, so glitches are left out of both. The remaining differences
are the parasitics (the flow's extraction for ``make power``, sign-off's
own from the DEF, which differ by up to 7 ps of setup on the same paths;
see the timing correlation) and the activity's source (sign-off simulates
the final netlist, ``make power`` replays the RTL run's ports on it). They
were not separated further.

Commands: ``signoff run signoff/viana_tsc.toml --only
slack,power,ir,clocks,electrical --out build/sig_base`` before and after
the ``[power]`` entry; ``make power POWER_DEF=build/flow/taps5/final.def
POWER_SPEF=build/flow/taps5/views/viana_tsc_TT.spef``.
