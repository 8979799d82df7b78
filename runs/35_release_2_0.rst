Runs 32 and 34 to 36: release 2.0
==================================

Run 32: release 1.3 rebuilt from its commit
-------------------------------------------

``make release-1.3`` extracts release 1.3's commit df96700 into
``build/release-1.3``, builds it from an empty build folder, signs it off
and holds its final DEF to the released one. Its first start (05:10) was
killed at about 06:00 (exit 137) while the machine's memory was taken by
other sign-off runs. The second start, at 06:07 on commit 7906b20's
Makefile, ended at 07:25 (78 minutes beside other runs)::

   PASS  frozen       7 of 7 items passed, 376 s
   PASS  power        4 of 4 items passed, 1032 s
   PASS  gatesim      24 of 24 items passed, 1394 s
   PASS  record       21 of 21 items passed, 0 s
   SIGNOFF PASS viana_tsc: 29 passed; not applicable: lock, antenna, rebuilt, levels, faults
   OWN CHECKS PASSED
   build/release-1.3/build/flow/taps5/final.def: OK

Lock is not applicable there, because the extracted tree has no
specification lock beside it. The own checks gave release 1.3's figures
(partial load 54.1%, idle 12.5%, SLVT 9.80%), and the scan target's planted
broken chain failed as it must.

Run 34: the release layout in the main checkout
-----------------------------------------------

The main checkout's flow (commit 21e86d7, ``make finish gds views scan``)
rebuilt run 33's a3 exactly: synthesized netlist MD5 51865aec and final DEF
MD5 93887ade, as did the two clean clones of run 35. Its own checks
(``make own-checks``, commit 21e86d7) all passed::

   PASS vt mix: 12.20% SLVT, at most 32%
   PASS clock gating: 98.65% of own flops behind a clock gate, at least 90%
   PASS utilization: 53.64%, target 53% within 1 points
   OWN CHECKS PASSED

.. list-table::
   :header-rows: 1

   * - Workload (TT, extracted), mW
     - Release 1.3 at 1.0 GHz (run 32)
     - Release 2.0 at 1.0 GHz
     - Release 2.0 at 1.1 GHz
   * - full load, standard cells
     - 27.49
     - 28.13
     - 30.90
   * - partial load
     - 14.86 (54.1%)
     - 15.23 (54.1%)
     - 16.73 (54.1%)
   * - idle
     - 3.45 (12.5%)
     - 3.68 (13.1%)
     - 4.03 (13.0%)

Operand isolation found no toggle at the disabled lanes' multiplier inputs
in either grade, and the LEF is byte for byte release 1.3's (``make
lef-check``). ``make check``, CI's floorplan check, failed there on the
fill of the frozen core (run 33) until commit 3fba5e5.

A clean clone of commit 3fba5e5 passed ``.ci/run`` with an empty HOME in
14 min 18 s beside the other runs, exit 0.

Run 35: the record of each grade
--------------------------------

Two clean clones of commit 21e86d7, each with an empty build folder, built
release 2.0's layout (final DEF MD5 93887ade in both, as run 34), its
views and scan check, and release 1.3's rebuilt layout for the frozen
check. The first pair of ``signoff run ... --record`` runs, started side by
side at 06:38 beside other sign-off runs, and a second pair at 07:22 were
ended by the machine's memory limit (exit 137, the kernel's out-of-memory
report naming the sign-off processes at 8 to 9 GB each, with their timing
sessions at 1.5 GB each). The third start ran the grades one after the
other: ``signoff/viana_tsc.toml --record`` from 08:05 to 08:31 and
``signoff/viana_tsc_1100.toml --record`` from 08:31 to 08:52::

   SIGNOFF PASS viana_tsc: 29 passed; not applicable: antenna, rebuilt, levels, faults, record
   SIGNOFF PASS viana_tsc_1100: 29 passed; not applicable: antenna, rebuilt, levels, faults, record

Each wrote its grade's 19 rows of ``runs/signoff.csv`` in its own clone.
The 1.0 GHz rows of the first and the 1,100 MHz rows of the second were
joined into the file of commit caa22c6, which is release 2.0.

.. list-table::
   :header-rows: 1

   * - Figure
     - 1.0 GHz
     - 1.1 GHz
   * - setup at SS / TT / FF (ps)
     - +112.6 / +255.5 / +303.3
     - +21.6 / +164.5 / +212.3
   * - hold at FF / SS / TT (ps)
     - +9.5 / +27.5 / +15.8
     - +9.5 / +27.5 / +15.8
   * - IR drop at full load, VDD / VSS
     - 0.84% / 0.69%
     - 0.93% / 0.76%
   * - sign-off power at TT (SRAMs an estimate)
     - 35.82 mW (8.17 SRAMs)
     - 38.55 mW (8.18 SRAMs)
   * - mutants, all / control
     - 30 of 30 (survivor 11 set aside by rule) / 19 of 20
     - 29 of 30 (survivor 11) / 19 of 20 (survivor 102)
   * - coverage, lines / branches
     - 99.64% / 98.24%
     - 99.64% / 98.24%
   * - frozen, DRC, LVS
     - 4 of 4, 0, pass
     - 4 of 4, 0, pass

Mutant 11 (the lane array's gate held open, power only) was set aside at
1.0 GHz by one of sign-off's rules, without proof and redrawn (its note),
and stays a survivor at 1.1 GHz, within the bars of both; ``make
lanes-clock-idle`` in ``make test`` answers it, as since release 1.3.

Run 36: the release run
-----------------------

``make signoff SIGNOFF_FLAGS=--release`` on a clean clone of commit caa22c6,
release 2.0, whose ``build/`` started empty. A first start at 08:52 stopped
when the machine's disk filled (build folders of earlier trials, since
removed); the clone was made anew and the run started again at 08:58, after
run 35 had ended. It rebuilt release 2.0's layout (final DEF MD5 93887ade)
and release 1.3's (MD5 20763679 checked), then ran the own checks beside
the 1.0 GHz sign-off and then the 1.1 GHz sign-off, ending at 10:14 with
exit 0 (OWN CHECKS PASSED)::

   PASS  lock         3 of 3 items passed, 0 s
   PASS  slack        36 of 36 items passed, 352 s
   PASS  frozen       4 of 4 items passed, 372 s
   PASS  mutants      2 of 2 items passed, 491 s
   PASS  lvs          7 of 7 items passed, 546 s
   PASS  drc          3 of 3 items passed, 1168 s
   PASS  power        4 of 4 items passed, 1323 s
   PASS  ir           2 of 2 items passed, 1481 s
   PASS  gatesim      24 of 24 items passed, 1598 s
   PASS  record       21 of 21 items passed, 0 s
   SIGNOFF PASS viana_tsc: 30 passed; not applicable: antenna, rebuilt, levels, faults
   PASS  lock         3 of 3 items passed, 0 s
   PASS  slack        36 of 36 items passed, 313 s
   PASS  frozen       4 of 4 items passed, 347 s
   PASS  lvs          7 of 7 items passed, 502 s
   PASS  mutants      2 of 2 items passed, 519 s
   PASS  power        4 of 4 items passed, 1200 s
   PASS  drc          3 of 3 items passed, 1218 s
   PASS  ir           2 of 2 items passed, 1347 s
   PASS  gatesim      24 of 24 items passed, 1531 s
   PASS  record       21 of 21 items passed, 0 s
   SIGNOFF PASS viana_tsc_1100: 30 passed; not applicable: antenna, rebuilt, levels, faults

The own checks gave run 34's figures in both grades (partial load 54.1%
and idle 13.1% at 1.0 GHz, 54.1% and 13.0% at 1.1 GHz, operand isolation 0
toggles, SLVT 12.20%, clock gating 98.65%, utilization 53.64%, LEF the
same as release 1.3's), and every sign-off figure equals run 35's, except
that mutant 11 stays a survivor at 1.0 GHz too (29 of 30, within the bar of
26). A clean clone of commit ac24a77 (README and records after caa22c6)
passed ``.ci/run`` with an empty HOME in 10 min 6 s, exit 0.
