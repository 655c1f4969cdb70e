r01: trial synthesis
====================

The first synthesis of the full RTL at sixteen lanes, against the flow's
constraints at 941 ps with the SS libraries of all three thresholds, a late
derate of 10% during mapping and the layout's 5% in the reports.

.. list-table::
   :header-rows: 1

   * - figure
     - value
   * - cells
     - 30,351 (8 SRAMs)
   * - flops, clock gates
     - 6,835, 116
   * - SLVT share
     - 5.7%
   * - area
     - 6,451 um2, of which SRAMs 1,835
   * - worst setup slack, plain report
     - -19.9 ps, 11 endpoints
   * - run time
     - 25 s

The worst path runs from the shared multiplier register of a column half into
``product_high`` at E3, through fanouts of 15 to 20. Placement buffers such
nets, so the RTL was kept.

The cell count is well below the plan's estimate of about 50,000 cells and
8,000 to 12,000 flops. Sixteen lanes is the top of the allowed range and
the throughput target needs them, so the lane count stays at sixteen and the
outline is sized from this netlist (specification, Size).
