r30: spare-cell base, stage and sign-off
========================================

The base of release 1.4 was built on the release 1.1 routed layout as
``make eco-layout`` rebuilds it (DEF 239572e8...). The first stage runs
were trials on the stage script; the layout below is the one that the
configuration signs off, and later runs of the stage gave it byte for byte
(DEF sha256 65bd46ff... on 5f8b11d and after).

Goals
-----

The configuration's goals were set from the plan before the stage was
committed: 40 islands of 18 cells, so 720 cells added; no start cell removed
or moved, since every 1.1 cell stays locked; the 80 tie nets (two an island)
routed new, and at most one routed start net moved off its track for each of
them, so 80 to 160 nets routed again. Cells resized is recorded with no
bound.

Trials
------

* The plan's 38 islands, with the channel islands at the middle of the
  upper and lower halves, left 98 cells of the design more than 20 um from
  any island: repair buffers of the fill bus in the two 1.14 um gaps between
  neighbouring SRAM pairs (x 39.4 to 40.5 um and 123.7 to 124.8 um), up to
  25.4 um away. Moving the channel islands side by side did not reach the
  ends of the gaps either. One island in each gap (40 in all) brought the
  worst reach to 18.9 um.
* With every cell of an island legalized from the planned point, seven
  cells went 12 to 31 um away: the flop (1.35 um) fits neither a gap nor a
  free run of the west fill port strip. The stage now places each island's
  flop first, in the nearest run of free sites that holds it clear of the
  SRAM halos, and the gates follow into a window around the planned point.
* The router's database takes no ``FIXED`` placement status, so the
  spares are ``LOCKED`` like the start's fixed cells (DEF ``FIXED``).

Stage
-----

``make spare-layout`` on 5f8b11d: the stage took 19 s and the final stage
12 s. Its report (``build/spare/layout/reports/8_spare.txt``):

::

  routed: setup 25.25 ps, hold 12.16 ps
  40 islands of 18 cells, each 6.966 um of row
  fill and decap: 2326 removed in the islands' windows, free sites filled again
  cells added: 720
  cells removed: 0
  cells moved: 0
  cells resized: 0
  new nets: 80

The detailed router ended with no violation. ``make spare-layers`` counts 127
nets whose wiring differs from the 1.1 DEF: the 80 tie nets, and 47 routed
1.1 nets that the router moved beside them, among them two clock leaf nets
(``clknet_leaf_47_clk`` and ``clknet_leaf_2__07427_``). Route statements
changed: M1 1,432, M2 3,071, M3 1,113, M4 97, M5 99, M6 85, M7 17.

Island table (``make spare-islands``), the five islands of largest reach
and the four whose flop stands apart:

::

  island  region             move  gates outline  flop   reach  farthest cell
  col32   column 3           0.32  3.456 x 1.620   0.76  18.90  input2886
  col11   column 1           0.13  3.780 x 2.160   1.24  18.79  hold7516
  col35   column 3           0.47  3.564 x 2.430   1.59  18.71  input2887
  col12   column 1           0.34  3.024 x 2.160   1.62  18.68  input2533
  col15   column 1           0.20  3.510 x 1.890   0.11  18.68  input2534
  west    west fill ports    0.69  1.026 x 2.700  12.61  14.66  input3355
  gap0    gap between pairs  0.10  0.918 x 2.970  14.26  15.44  hold6678
  gap1    gap between pairs  0.24  0.918 x 2.160  12.29  13.26  rebuffer858
  east    east fill ports    0.60  0.972 x 1.890  13.15  14.61  output3727

  islands 40 of 40 planned, 720 spare cells, 36730 design cells
  largest move 0.799 um (col00)
  worst reach 18.900 um from input2886 to island col32, limit 20.0 um

Sign-off
--------

A first run without ``--record``, on the working tree before the base's
first commits (the stage, views and configuration that 99c6c5c and 5f8b11d
then committed, with the bench fault alone), ended SIGNOFF FAIL with 31
checks passed and only ``record`` failed, since ``runs/signoff.csv`` had no
row for the base yet. ``signoff run signoff/mdp_slice-spare.toml --record -j 4``
on 8e488a1 gave
every check a pass but faults (13 of 14): the fault on the abstract against
release 1.1 failed without its damage, because ``make check-spare-views``
wrote every hand-off view first and the fault's copy lacks the routed
database. The target now runs the ECO's view comparison on the base's
folders, which holds the layout and writes only the abstract and the pin
table, and ``--only faults`` then caught all 15 (with the flat abutment
fault added). The figures went into ``runs/signoff.csv``.

.. list-table::
   :header-rows: 1

   * - figure
     - spare-cell base
     - release 1.1
   * - setup, func, SS
     - +31.55 ps
     - +31.55 ps
   * - hold, func, FF
     - +11.68 ps
     - +11.94 ps
   * - setup and hold, shift
     - +1,531.1 ps (SS), +11.68 ps (FF)
     - +1,531.6 ps, +11.94 ps
   * - frozen against the 1.1 DEF (ports, pins, pin order, outline,
       placement, clock tree, logic but ``spare_*``)
     - 7 of 7, 0 changes
     -
   * - cells added, removed, moved, resized; nets routed again
     - 720, 0, 0, 0; 127
     -
   * - cell area, utilization final, placed cells
     - 5,706.4 um2, 58.2%, 37,450
     - 5,631.1 um2, 57.6%, 36,730
   * - wire length, vias
     - 281.06 mm, 362,103
     - 280.52 mm, 359,404
   * - static IR drop, VDD and VSS
     - 1.25%, 1.23%
     - 1.25%, 1.23%
   * - power at TT, leakage at TT
     - 87.55 mW, 1.063 mW
     - 87.55 mW, 1.063 mW
   * - DRC, LVS, routing
     - 0 violations
     - 0 violations

The worst setup path is 1.1's, ``product_low[0]`` to ``dot[19]`` of lane 0
in column 2, at the same slack. The worst hold path is 1.1's too,
``n_op_data[570]`` to ``north_operand[90]`` of column 3, 0.25 ps closer;
none of its nets or clock nets is among those routed again, and the cause
was not traced further. The spares add
0.07 uW of leakage at TT; regular-threshold x1 cells leak little there.

Own checks
----------

``make spare-project-checks`` passed every step in 161 s beside the sign-off
run: islands, layers, mapping (512 cases, 0 differ), equivalence of the
routed netlist with the 1.1 RTL (EQUIVALENT in 23 s), the floorplan check on
1.0's placement (55.3%, 0 spare flops), the clock check (40 spare clock
pins held low and left out, insertion 149.4 to 211.2 ps, skew 61.8 ps, as
1.1), SLVT 6.3%, ports, the scan shift through the sixteen chains, flat
abutment (setup +18.5 ps at SS and hold +13.0 ps at FF inside the pair),
Liberty arcs within 1.1 ps, abutment by models (+364.7 ps, +107.7 ps), the
62 hand-off items, the abstract and pin table equal to release 1.1's, the
reset X check and the model test.

Before the change to the clock check, the released check read the base and
failed "clock reaches every sink" with the 40 spare clock pins
(``spare_cfg0_sdff_0/CLK`` and on), as the review found (B3).

CI
--

``make ci`` from a clean clone of 8e488a1 (``env -i``, empty HOME), the
first with the spare steps in the standard line, passed in 1,086 s beside
the ``--record`` run.

DRC
---

The deck draws 36 of the 153 windows a run. Draws of seeds 2 to 5 passed
with no violation and together covered 91 windows; later draws are in the
release record.
