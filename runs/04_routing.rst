Run 4: detailed routing and the SRAM pin grid
=============================================

The first detailed route stopped at once with DRT-0073: no access point on
any of the 823 SRAM pins. The macros stood flush with the core's top edge at
y = 126.21 and 84.21 um, which put their M4 pins 18 nm off the M4 tracks
(48 nm pitch), and the router enters a macro pin only on a track. The
floorplan script now puts each macro's y on a multiple of the M4 pitch
(126.192 and 84.192 um).

The second route finished in 8 rounds with one router violation and 220 more
that the router does not count, all M4 metal spacing in the 20 nm gap
between the back-to-back history SRAMs 1 and 2, whose obstructions are wide
metal with a 72 nm rule. The floorplan now leaves 74 nm between the pairs,
and the floorplan check allows up to 100 nm there.

.. list-table::
   :header-rows: 1

   * - Figure
     - Run 4a
     - Run 4b
     - Run 4c
   * - stage reached
     - global route
     - detailed route
     - detailed route
   * - global overflow (final)
     - 0
     - 0
     - 0
   * - router violations
     - stopped (DRT-0073)
     - 1 + 220 uncounted
     - 0
   * - setup WNS SS (ps, global routes)
     - +16.2
     - +28.4
     - +25.2
   * - hold WNS FF (ps)
     - +8.3
     - +7.3
     - +6.0
