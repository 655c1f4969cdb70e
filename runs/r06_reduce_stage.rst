r06: reduce stage at placement
==============================

The first CI run from a clean checkout placed the slice with a worst slack of
-61.4 ps and a total of -894 ps at SS, against -34 ps in r02 on the same
RTL. Placement differs between runs on the same netlist by about 20 ps, and
every worst path was again the reduce stage (E4) of a lane.

The reduce stage was written as two four-term sums and a final add.
Synthesis of one lane alone showed two carry-propagate adds in series on the
path to ``dot[19]``. Written as a single eight-term sum it maps to one
compressor tree and one add:

.. list-table::
   :header-rows: 1

   * - reduce stage of one lane, synthesis alone
     - worst slack to ``dot``
   * - two four-term sums and an add
     - +19.6 ps
   * - one eight-term sum
     - +39.0 ps

With the change (6a9bfa3) the whole slice placed at -12.5 ps and -20.5 ps
total (r08), and the worst routed path moved to the multiply stage (E3).
