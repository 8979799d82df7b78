Run 5: ECO stage, GDS and the first full sign-off
=================================================

The ECO stage reads the routed database with extracted parasitics and
repairs what still fails. Its first version extracted without
``-for_timing``, so its timing saw no wire load (hold -21 ps at FF by pin
loads alone) and repair ran on placement estimates; it now extracts for
timing. On the extracted routed wires nothing failed (setup WNS
+31.9/+226/+288 ps, hold +16.4/+11.3/+5.4 ps at SS/TT/FF, no slew or
capacitance miss), so the routed database went on unchanged to fill, the
views and the GDS: 54,088 standard cells with 3,067 hold buffers, 5 macros,
55.7% utilization, 344,475 um of wire and 527,108 vias.

The whole sign-off on that layout (32 minutes) ended SIGNOFF FAIL with 23
checks passed. Its report lines::

   FAIL  slack  setup/shift/SS: -2.9985 ns, rst_n to u_lms.offset_step[17]/D; 5502 of 20548 endpoints miss
   FAIL  slack  output_setup/shift/SS: -2.444 ns, cfg_rst_n to cfg_out_valid_o
   FAIL  slack  recovery/shift/SS: -2.3663 ns, rst_n to u_core_reset.second/RESETN
   FAIL  gatesim  synth/test=core_reset, final/test=core_reset
   FAIL  coverage, mutants (the same core_reset and Yosys-reading failures)
   FAIL  record   runs/signoff.csv has no row for viana_tsc
   PASS  power    19.82 mW on test=full_load, TT (8.26 mW of it macros, an estimate)
   PASS  ir       0.84% VDD, 0.77% VSS (limit 3%)

Every functional-mode timing item passed: setup +37.3 ps at SS, hold +5.2 ps
at FF, port skew 7.0 ps, register skew 18.6 ps, clock slew 28.5 ps at TT,
clock latency 199 ps at SS. Routing, DRC, LVS, grid, placement, macros,
crossings, equivalence, the RTL check and the electrical checks passed.

Diagnosis and fixes:

- Shift mode: the reset pins kept their functional bounds (1 ns and 4 ns)
  while shift mode gives them a 3 ns input delay, and ``test_mode`` routes
  ``rst_n`` to every register. The constraints now bound each reset pin by
  its clock's period in each mode, unchanged in func.
- ``core_reset``: a three-edge core reset just after a write's last word
  re-ran the write with the ABORTED response's data, because the core's
  request synchronizer was itself reset and its low output let the core
  leave its wait state early. The crossing now waits until the config side
  has seen the reset flag. The same run's mutant failure came from a
  variable 32-bit part-select in the packet parser, now written as cases.

An ECO trial that forced repair on this database (271 hold buffers for a
3 ps margin) left 689 port nets open after rerouting, although the same
session without the new cells rerouted clean. The cause was not found; the
ECO script now stops with an error when its route does not close, so no
open layout goes on.
