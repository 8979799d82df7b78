Mutant survivors: assertions on the estimator gate and the memory accesses
==========================================================================

Sign-off's function group on commit fd0bf48 passed, with two mutants of its
draw surviving the bench::

   signoff run signoff/viana_tsc.toml --only lock,design,bench,coverage,mutants --out build/sig_mutants

   PASS  mutants      2 of 2 items passed, 178 s
           note: survivor 7 (all): rtl/viana_tsc.sv:287: 'est_run | sequence_restart' stuck at 1, in the logic of estimator_request
           note: survivor 102 (control): rtl/viana_tsc.sv:302: 'estimator_hold != '0' stuck at 1, in the logic of u_estimator_gate.enable

The third survivor, a history read request raised for an invalid address,
came from an earlier draw and is not in the present one. It was rebuilt by
hand as ``check_status == OK`` stuck at 1 in ``hist_request``
(``rtl/tsc_regs.sv``), and the bench of fd0bf48 passed all twelve runs on
it.

None of the three changes a port. Mutants 7 and 102 keep the estimator's
root gate open, so the estimator is clocked in idle. The third makes one
SRAM read whose word no output uses, and the request is still answered
BAD_ADDR. The bench sees only the ports, so no bench run could fail on them.

Checks
------

Concurrent assertions were added to the RTL and no logic changed. The plan
(Clocks and resets) states the gate's behaviour that they hold.

.. list-table::
   :header-rows: 1

   * - Module
     - Assertion
   * - ``viana_tsc``
     - with EST_CTRL.run clear and no configuration access in execution, no
       request reaches the estimator gate
   * - ``viana_tsc``
     - under the same condition and with no work inside the estimator, the
       gate's hold counts down by one each cycle
   * - ``viana_tsc``
     - under the same condition and with the hold out, the gate's enable is
       low, so the clock stops at most 127 cycles after the last work
   * - ``tsc_regs``
     - a history read request only for a HIST_READ with address bits 11:10
       zero, and a coefficient request only for a COEF_WRITE or COEF_READ
       with bits 11:8 zero
   * - ``tsc_history``
     - one read of one SRAM at a visit end, one write after it, one read for
       a configuration read, and no request otherwise once the clear is done

Verilator, which builds the bench for sign-off, evaluates concurrent
assertions by default. A failed assertion stops the run with an error. The
synthesized netlist did not change: ``make synth`` gave a
``build/flow/taps5/synth.v`` byte-identical to that of the main build
(sha256 6e1af1b9...), with the same warnings. The equivalence reference that
synthesis writes from the RTL is also identical.

Each survivor and six more mutants were applied by hand to a copy of the
RTL outside the repository. The bench was built with Verilator and
sign-off's options, with the kit's cell models, and all twelve runs were
run. The unchanged RTL passed every run.

.. list-table::
   :header-rows: 1

   * - Mutant
     - Change
     - Runs failed
     - First message
   * - survivor 7
     - ``est_run | sequence_restart`` stuck at 1
     - 12
     - estimator clock requested with estimation paused and no access pending
   * - survivor 102
     - ``estimator_hold != '0`` stuck at 1 in the gate's enable
     - 8
     - estimator gate open with estimation paused, no access pending and its
       hold out
   * - earlier survivor
     - ``check_status == OK`` stuck at 1 in ``hist_request``
     - 2 (config, sequence)
     - history read requested for op 5 at address 405
   * - hold
     - the hold no longer counts down
     - 12
     - estimator gate hold not running down with estimation paused and no
       work pending
   * - coefficient
     - ``check_status == OK`` stuck at 1 in ``coef_request``
     - 1 (config)
     - coefficient access requested for op 3 at address 107
   * - visit read
     - all four SRAMs read at a visit end
     - 8
     - visit end of channel 0: memory requests 1111, writes 0000
   * - visit write
     - all four SRAMs written after a visit end
     - 8
     - visit write of channel 0: memory requests 1111, writes 1111
   * - configuration read
     - all four SRAMs read for a HIST_READ
     - 5
     - configuration read: memory requests 1111, writes 0000
   * - stray read
     - every SRAM read in every cycle after the clear
     - 12
     - memory requests 1111 with no visit end or configuration read

Sign-off figures
----------------

The same command with ``--out build/sig_mutants_after`` on commit 7360c69:

.. list-table::
   :header-rows: 1

   * - Figure
     - fd0bf48
     - 7360c69
   * - mutants caught, all (bar 85%)
     - 29 of 30, 96.7%
     - 29 of 30, 96.7%
   * - mutants caught, control logic (bar 70%)
     - 19 of 20, 95%
     - 19 of 20, 95%
   * - survivors
     - 7, 102
     - 7, 102
   * - bench simulation, sign-off's figure
     - 17.2 s
     - 15.2 s

The score did not move. Sign-off simulates each mutant in a netlist that it
writes from the RTL without assertions, and that netlist was byte-identical
in the two runs. The assertions therefore fail the bench's own runs on these
mutants but cannot appear in sign-off's mutant runs, where 7 and 102 stay
listed as survivors. Both bars still pass. The draw was left as the tool
makes it.

The bench's user CPU time, summed over the twelve runs as built above, was
22.4 s on fd0bf48, and 19.9 s and 24.0 s in two runs on 7360c69. The figure
varies with the load of the shared machine, and the convergence run takes 13
to 15 s of it.

Survivors 7 and 102 and the rebuilt third one are also kept as patches in
``tests/faults/``. ``make assertion-faults``, part of ``make test``, runs the
bench's idle and config runs in the project's simulator on the unchanged RTL,
which pass, and on a patched copy for each, which must fail on the
assertion's message. It takes about 6 s.

Open
----

The three survivors are answered by assertions in the project's own bench
runs, not in sign-off's mutant score, where 7 and 102 will stay listed as
long as the draw holds them. No bench change was needed, because the idle,
config and sequence runs already pause estimation for longer than the hold
and send HIST_READ and COEF requests with invalid addresses. The four-state
reset simulation and its fault (``make reset-x reset-x-fault``) pass on the
new RTL. Gate-level simulation, equivalence on a placed netlist and the rest
of sign-off were not run, because the synthesized netlist is unchanged. No
finding against the design resulted.

Release 1.3: survivor 11
------------------------

Release 1.3's bench adds the trim case to the configuration run, and
sign-off's draw of mutants follows the bench and the RTL. Run 28's draw
left two survivors: 102, as in release 1.2, and 11::

   survivor 11 (all): rtl/viana_tsc.sv:222: 'word_valid | next_valid | (|flight)' stuck at 1 in
   'word_valid | next_valid | (|flight) | (|lane_apply)', in the logic of lanes_enable

The mutant keeps the lane array's root gate open on every edge, so the lanes
compute on stale words that nothing reads. The ports do not change, which no
bench run can see, but idle power rises. The better test counts the lane
array's gated clock in the idle run with a module bound into the RTL
(``tests/lanes_clock_idle.sv``): on ``rtl/`` it runs on 0 of 33,763 core
clock edges after reset, and on a copy with the mutant planted
(``tests/faults/lanes_enable_stuck.patch``) on 33,762, against a bar of one
in a hundred. ``make lanes-clock-idle``, part of ``make test``, runs both.
The RTL and the draw were left as they are, so sign-off still lists 11 and
102 (29 of 30 mutants caught, 96.7%, and 19 of 20 in control logic, 95%; both bars passed).
