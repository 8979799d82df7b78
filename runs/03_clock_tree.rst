Run 3: clock tree and the SRAM clock gates
==========================================

The first clock tree (SRAM clock pins off the register tree, an LVT tree on
M5 wire values, a 40 ps skew bound and a 60 ps sink slew bound) left the
five SRAM clock pins at 379 to 390 ps at SS against a mean latency of 214
ps, with a slew of 406 ps against the 320 ps limit:

::

   clk latency mean 214/158/128 ps (SS/TT/FF), skew 183/121/89 ps
   hold repair: 263 + 3,057 buffers, nearly all on SRAM inputs

The cause was in the layout, not in the tree settings: each SRAM wrapper's
clock gate (an ICGx1) had been placed far from its macro, so one weak cell
drove a long wire to the macro's clock pin, and the SRAMs saw their clock
160 to 190 ps after the registers that launch their inputs. Each wrapper's
gate is now placed beside its macro's clock pin and sized to ICGx4.

.. list-table::
   :header-rows: 1

   * - Figure
     - Run 3a
     - Run 3b (gates at the macros)
   * - mean clk latency SS/TT/FF (ps)
     - 214/158/128
     - 225/169/138
   * - skew with the SRAM pins SS (ps)
     - 183
     - 73
   * - SRAM clock pin slew SS (ps)
     - 406
     - 78
   * - hold buffers
     - 3,320
     - 2,017
   * - setup WNS SS/TT/FF (ps)
     - +25.5/+195/+255
     - +26.6/+219/+271
   * - hold WNS SS/TT/FF (ps)
     - +10.4/+9.2/+5.8
     - +20.4/+12.9/+6.0

The port registers (799 on ``clk``, 205 on ``cfg_clk``) lie within 9 ps of
the mean arrival at every corner, inside the 30 ps window.
