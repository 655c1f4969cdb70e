r02: first placement
====================

Floorplan and placement of the r01 netlist on the designed floorplan: four
lane columns under their north pins, SRAM pairs along the south, scan flops
swapped in after the floorplan and sixteen chains stitched after global
placement.

.. list-table::
   :header-rows: 1

   * - figure
     - guides kept as fences
     - guides for the first pass only
   * - WNS at SS
     - -47 ps
     - -34.2 ps
   * - TNS
     - -1,060 ps
     - -222 ps
   * - registers inside their column
     - 100%
     - 94.5 to 99.2%

Every one of the 40 worst paths is the reduce stage (E4), from a
``product_*`` register to ``dot[18]`` or ``dot[19]`` inside one lane, with 17
to 23 stages. They are logic paths, not wire paths. Global route showed 3
gcell edges over capacity by one track in the fill band, beside the pins of
``u_bank2_hi``, and none in the columns. M6 keeps 90% of its tracks for the
global router in the band (a reserve of 0.10 instead of 0.25); at 0.25 thousands of
edges over the SRAMs were over capacity.

Decision: the column guides hold the first placement pass only, and the
timing-driven pass runs free. The E4 paths are left to timing repair after
the clock tree.
