r03: first pass to GDS
======================

The placed design through clock tree, repair at SS and FF, global and
detailed routing, extraction and GDS, in 2.5 minutes on four threads. The
loop's result register had lost its hold mux in the RTL before this run.

.. list-table::
   :header-rows: 1

   * - stage
     - setup (SS)
     - hold (FF)
   * - placement
     - -32.8 ps, TNS -183 ps
     -
   * - after clock tree and repair
     - +0.3 ps
     - +10.0 ps
   * - routed, extracted
     - +15.3 ps
     - +2.4 ps

The clock tree has insertion delays of 148 to 220 ps and 72 ps of skew at SS,
SRAM clock pins included. The SRAM clock pins were taken off the tree before
it was built and hung afterwards on the branch nearest the registers' middle
arrival (195 ps). The router ended with no violations.
