r08: RTL freeze and frozen outline
==================================

The flow at the frozen RTL (6a9bfa3) and outline, with the reworked grid and
scan chains that start and end on ungated flops.

.. list-table::
   :header-rows: 1

   * - stage
     - setup (SS)
     - hold (FF)
   * - placement
     - -12.5 ps, TNS -20.5 ps
     -
   * - after clock tree and repair
     - +10.5 ps
     - +10.0 ps
   * - routed, extracted
     - +22.5 ps
     - +5.1 ps

The worst routed path runs from a multiplier operand register of column 1
through the E3 multiply into ``product_high[12]``: 17 cells, 827 ps of data
delay, launched at 194 ps of clock latency and captured at 164 ps, so 30 ps
of skew work against it. Global route leaves 5 gcell edges one track over
the derated capacity, all in the fill band at SRAM edges; detailed route
ends with no violation.

The project's own checks all pass on this layout: clock insertion 134 to
212 ps with 77.6 ps of skew at SS (limits 350 and 80), SLVT 7.9% of cells,
every west and east port on an ungated flop through port buffers, sixteen
chains of 427 and 428 flops shifted end to end, Liberty arcs within 1 ps of
the extracted macro at SS, TT and FF, and two abutted slices with at least
95 ps of hold and 353 ps of setup slack at every corner.
