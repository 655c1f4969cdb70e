Project checks
==============

The sign-off command judges most of the block. The checks below cover the
targets that it does not measure, and run in ``make project-checks`` (all of
them) and ``make ci`` (the floorplan check). Each exits non-zero on a miss and
on anything it cannot read, and each was seen to fail on a damaged input
before it was trusted. The figures are those of run r11.

.. list-table::
   :header-rows: 1
   :widths: 16 30 22 32

   * - check
     - what it holds
     - r08
     - seen to fail on
   * - ``check-floorplan``
     - outline 2:1, utilization 53% (-1.5 to +4 points at placement),
       1 um keep-outs, pin sides and layers, identical west and east
       offsets, SRAMs along the south in facing pairs, layers M1 to M7,
       sixteen balanced chains
     - all pass; utilization 55.2%
     - a DEF with ``e_fill_data[0]`` moved by 0.256 um (offset check), and
       one with ``n_op_data[0]`` moved to the south edge (side and layer
       checks)
   * - ``check-clock``
     - insertion delay at most 350 ps and skew at most 80 ps at SS over
       every register clock pin and both clock pins of each SRAM
     - 134.2 to 211.9 ps, skew 77.7 ps
     - a SPEF with one leaf clock net's resistance 200 times higher
       (745 ps, 610 ps of skew), and one with a gated clock net removed
       (unannotated net)
   * - ``check-vt``
     - SLVT at most 32% of standard cells (fill, decap and taps left out)
     - 7.6%
     - a netlist with every RVT logic cell renamed to SLVT (79.6%)
   * - ``check-ports``
     - every west and east port meets only a flop through port buffers, on
       the ungated clock; scan ports meet the first and last flop of their
       chain
     - pass
     - the r05 layout, whose chains started and ended on gated flops
       (24 faults), and a port buffer swapped for an AND gate
   * - ``check-scan``
     - shift through all sixteen chains of the routed netlist at 4 ns,
       with the inverting scan flops; chain lengths and every stored bit
     - 16 chains of 427 and 428
     - a netlist with one flop skipped in chain 7, and a chain report with
       two positions swapped
   * - ``check-views``
     - every port arc of the Liberty models at SS, TT and FF within 10 ps of
       the extracted macro timed flat at the same corner
     - worst 0.9 ps
     - a model with 20 ps added to one setup table, and one with a hold arc
       removed
   * - ``check-abutment``
     - two slices abutted east to west, timed with the models alone at
       every corner, with slews and loads inside the models' limits
     - setup 353.7 ps, hold 104.6 ps at worst
     - a model with 700 ps added to one setup arc, one with a hold arc
       removed, and one with a tightened slew limit
   * - ``xcheck``
     - four-state reset: no control output unknown after an 8-cycle reset
     - pass
     - the same run with no reset cycle
   * - ``model-test``
     - the reference model against known answers typed from the
       specification
     - 192 checks pass
     - one corrupted lane sum, and separately one corrupted stream value
