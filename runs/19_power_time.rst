Run 19: the time of make power
==============================

The release run of 1.0 took 86 minutes, about 43 of them in ``make power``.
This run times each step of ``make power`` on run 17's layout, the layout
of release 1.0 (``final.def`` MD5 7b3126a2, with its TT parasitics
``views/viana_tsc_TT.spef``), first with the script as released (unchanged
since 83120dd) and then with 13d7b46. The build folder held copies of run
17's final files and stage stamps, so nothing was rebuilt. The bench ran on
release 1.0's RTL, taken from 4ba5fa2 into ``build/release-1.0``, because
the checkout holds release 1.1's ``tsc_lms.sv``. Each run started with
``build/power/bench`` and its output folder empty::

   make power FLOW=build/flow/taps5 POWER_DEF=build/flow/taps5/final.def \
     POWER_SPEF=build/flow/taps5/views/viana_tsc_TT.spef \
     RTL="$(ls build/release-1.0/rtl/*.sv)" POWER_OUT=build/power/before

The second run was the same command with ``POWER_OUT=build/power/after``.
The step times come from the times at which each step wrote its files. The
machine was shared, with a load average of 8 to 13 during the first run
and of 15 to 25 during the second, so the times carry a few percent of
noise.

Cause
-----

Three candidate causes were checked. The replay does not dump to the end of
the stimulus beyond the window: the stimulus already stops 10 ns after the
window's end, so each trace holds the window and nothing more. The VCD
reader was the cause. ``vcd.py`` is pure Python and read the 2.8 GB
full-load trace (550 million lines) in 13 minutes, on the critical path,
while the other traces were done. The third was the number of runs side by
side. At ``POWER_THREADS=3`` the fourth workload's report waited for a slot,
and each OpenROAD report takes 3 to 3.5 minutes, almost all of it in
``report_power`` (169 s of the idle report's 200 s in a timed session).

Fix
---

``scripts/vcd_count.c`` counts toggles and time high by the rules of
``read_activity``, line by line. ``power_ratio.py`` compiles it into its
build folder (``cc -O2``) and reads its counts back into the same activity
file. It reads the full-load trace in 30 s. Each workload now goes from its
replay to its activity and its report without waiting for the others, and
``POWER_THREADS`` is 4, so the four reports run side by side. The workloads,
windows, netlist replay, parasitics and power engine are unchanged.

A replay built with ``-O0`` was also tried. It wrote the same traces byte
for byte and built in 412 s instead of 630 s, but ran the full load in
214 s instead of 65 s, which leaves about a minute. It was not taken.

Results
-------

.. list-table::
   :header-rows: 1

   * - Step
     - before (released script)
     - after (13d7b46)
   * - netlist from the DEF, read back
     - 21 s
     - 24 s
   * - bench build and runs on the RTL
     - 60 s
     - 63 s
   * - replay build (Verilator, 3 and 4 jobs)
     - 10 min 30 s
     - 8 min 38 s
   * - replays, full load being the longest
     - 65 s
     - 77 s
   * - activity, full load
     - 12 min 58 s
     - 30 s
   * - activity, partial load
     - 5 min 47 s
     - 15 s
   * - OpenROAD power reports
     - 7 min 13 s (three, then one)
     - 3 min 12 s (four side by side)
   * - whole ``make power``
     - 33 min 11 s
     - 15 min 12 s

Both runs printed the same figures to the last digit::

   workload               window ns   cells mW   clock mW  macros mW  annotated
   full_load         18379-35019       28.5767     4.9171     0.6742     100.0%
   partial_load      18467-35107       15.4506     2.8770     0.6485     100.0%
   idle                523-16907        3.6505     0.6889     0.6445     100.0%
   idle_adc_stop     17231-33615        3.4297     0.6056     0.6445     100.0%
   PASS idle/full_load: 12.8% of full-load standard-cell power, at most 15%
   PASS partial_load/full_load: 54.1% of full-load standard-cell power, at most 55%
   INFO idle_adc_stop/full_load: 12.0% (idle with MODE.adc_stop also written; not a limit)

Run 17 printed 28.5769, 15.4508, 3.6506 and 3.4298 mW. These are the same
to the printed precision of the README and the integration notes of commit
286647c (28.58, 15.45 = 54.1%, 12.8%, 12.0%), and the cause of the last
digit was not looked for. The activity files of all four workloads, written by ``vcd.py``
in the first run and by ``vcd_count`` in the second, are byte-identical, and
so are the OpenROAD power logs and the kept partial-load trace. The two
readers also gave identical toggles and time high for every name of the
case traces of ``make script-cases`` and of a hand-written trace with x, z
and padded vectors, and the same message for an unreadable line. ``make
script-cases`` passes with both versions and prints the same power lines.

Not checked
-----------

The whole release run was not timed again, so the saving there is
estimated from this run at about 18 minutes. The isolation check reads the
kept partial-load trace with ``vcd.py`` and took 86 s, and it was left as it
is. Nothing checks in CI that ``vcd_count`` keeps to ``vcd.py``'s rules, so a
change to one reader must be made in both.
