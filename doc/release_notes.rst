Release notes
=============

Release 1.0
-----------

Release 1.0 hands the MDP slice to chip integration: the hard block of
164.214 x 82.080 um that the chip places 64 times, with its views and the
record of what was run on it. It is commit 3cc5957; the repository keeps no
tags, so releases are named by their commit. Its layout
is the one of commit 8e2fd3c, which ``make gds`` rebuilds exactly from the
committed files, and ``make signoff`` from a clean checkout of the release
commit signs it off (run r17).

Contents
^^^^^^^^

.. list-table::
   :header-rows: 1

   * - part
     - where
   * - RTL, 13 modules, sixteen lanes, eight 64 x 64 two-port SRAMs
     - ``rtl/``, with the SRAM and clock-gate models in ``sim/``
   * - specification, interface, design review table, integration notes
     - ``doc/``
   * - reference model, testbench (ten runs), reset X check, scan shift bench
     - ``model/``, ``tb/``, ``tests/``
   * - constraints of the ``func`` and ``shift`` modes
     - ``constraints/``
   * - floorplan, power grid, scan, placement, clock tree, routing, ECO,
       GDS and view scripts
     - ``flow/``, with the tool layer in ``tools/``
   * - the project's own checks and the planted faults
     - ``scripts/``, ``tests/faults/``
   * - abstract LEF, Liberty models at SS, TT and FF, pin table
     - ``views/``, held to the rebuilt views by every sign-off run
   * - GDS, netlist, SPEF and the SDC of each mode
     - ``make handoff``, into ``build/handoff/``
   * - sign-off configuration, locked limits, run records
     - ``signoff/``, ``runs/``

Targets
^^^^^^^

The figures are those of the release layout (run r16, which r17 repeats from
a clean checkout).

.. list-table::
   :header-rows: 1

   * - target
     - limit
     - release
   * - setup at SS, ``func`` at 941 ps
     - >= 0
     - +31.5 ps
   * - hold at FF
     - >= 0
     - +12.5 ps
   * - setup at SS, ``shift`` at 4.0 ns
     - >= 0
     - +1,531 ps
   * - throughput, groups per 1,000 cycles
     - >= 990
     - 1,000
   * - die area
     - 13,478 to 13,479 um2
     - 13,478.7 um2
   * - cells
     - <= 60,000
     - 30,192
   * - clock insertion and skew at SS, derated
     - <= 350 ps, <= 80 ps
     - 149.4 to 211.2 ps, 61.8 ps
   * - static IR drop per rail
     - <= 3%
     - 1.25% VDD, 1.23% VSS
   * - SLVT share of cells
     - <= 32%
     - 6.4%
   * - Liberty arcs against the extracted block
     - <= 10 ps
     - 1.1 ps
   * - two abutted slices at every corner
     - >= 0
     - setup +364.7 ps, hold +107.6 ps
   * - line and branch coverage, mutants caught
     - >= 90%, >= 85% and >= 70% (control)
     - 100%, 29 of 30 and 19 of 20
   * - DRC, LVS, routing
     - clean
     - 0 violations
   * - power at TT, bench workload
     -
     - 87.5 mW, of which the SRAMs 58.9 mW

Known limits
^^^^^^^^^^^^

* The kit gives the SRAM a typical view only. Every slack, power and drop
  figure through the SRAMs uses it at every corner with a 10% derate, and is
  an estimate.
* DRC is sampled. The sign-off command runs the deck on 36 of the die's 153
  windows of 10 um; the release run and further draws with other seeds were
  clean, but the report does not name its windows, so the part of the die
  that they covered together is not known.
* LVS traces the GDS's metal and vias to the cells' pins, since the kit has
  no LVS deck; no device is extracted.
* Two mutants survive, one bank's operand clock gate forced open by its
  enable or by its override. They change power only, and the bench sees the
  ports only.
* The sign-off command's RTL check leaves 242 of 22,144 compare points (the
  lanes' dot-product registers) to 20,000 random cycles; the equivalence run
  of ``make ci`` proves the placed netlist equal to the RTL.
* Global route leaves two gcell edges over an SRAM one track over the
  router's derated capacity; detailed routing is clean.
* The lane count is sixteen and is not a parameter.

Not run
^^^^^^^

* Flat timing of abutted netlists with their SPEF; the abutment check times
  two slices with the Liberty models.
* A DRC run over the whole die at once.
* Electromigration, dynamic IR drop and signal integrity.
* Test pattern generation and fault coverage; the scan chains are shifted
  by simulation only.
