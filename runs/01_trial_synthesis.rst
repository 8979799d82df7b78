Run 1: trial synthesis at 3, 5 and 7 taps
=========================================

The whole design was synthesized at SS for a 1.0 ns clock at each value of
``TAPS`` (``make trial``), before the scan flops were swapped in, to set the
sizing parameter as review finding R11 asks.

.. list-table::
   :header-rows: 1

   * - TAPS
     - Cells
     - Registers
     - Clock gates
   * - 3
     - 34,783
     - 7,943
     - 162
   * - 5
     - 46,811
     - 9,984
     - 162
   * - 7
     - 60,423
     - 12,606
     - 172

Each pair of taps moves the block by about 12,000 cells, close to the plan's
12,800. Synthesis met the clock by its own layout estimate at all three
values. At 5 taps the placed design came to 50,750 cells before the clock
tree (run 2), the nearest of the three to the 50,000 target, so ``TAPS = 5``
was chosen; 3 taps would place at about 38,000 and 7 at about 65,000.

Not run: placement at 3 and 7 taps. Their placed counts above are the
synthesized count plus the 5-tap run's growth.
