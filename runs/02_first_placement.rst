Run 2: first placement at 5 taps
================================

The first full placement (floorplan, macros and pins, grid, scan swap,
global placement, scan stitching, detailed placement) at ``TAPS = 5`` missed
setup at SS by 125 ps, with ideal clocks, placement parasitics, scan flops,
clock gates, 5% derates (10% on the SRAMs) and 30 ps of uncertainty.

The worst paths were::

   -125 ps  g_lane[*].u_lane.operand / active -> low_row / high_row   22-26 levels
            u_lms.config_channel -> offset_value                      20 levels
            u_loader.product_high -> scaled                           23 levels

Multiplier stage one is the limiting stage of the lanes. The paths were
long in logic, not in wire, and most of the misses were small, so a setup
repair step was added after detailed placement rather than a new pipeline
stage, which the 10-cycle latency limit would have had to pay for.

.. list-table::
   :header-rows: 1

   * - Figure
     - Before
     - After the repair step
   * - setup WNS at SS
     - -125 ps
     - +25.3 ps
   * - hold WNS (ideal clocks)
     -
     - +0.8 ps
   * - placed cells
     -
     - 50,750
   * - SLVT share
     -
     - 14.9%
   * - global route overflow
     -
     - 216 tracks first pass, 0 at the end

The die is 141.05 x 169.29 um at 53.0% utilization. The placed netlist was
proved equivalent to the RTL, and ``signoff run --early`` on the placed DEF
ended PARTIAL with lock, placement, sdc, constrained and exceptions passing.
