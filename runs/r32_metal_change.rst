r32: metal-only change, mapping, stage and sign-off
===================================================

Release 1.5's change was designed on the release 1.4 netlist before any
layout run, then routed on the 1.4 routed layout as ``make spare-layout``
rebuilds it (DEF 65bd46ff...). The first stage runs were trials of the
route; the layout below is the one that the configuration signs off (DEF
sha256 6ffe5cad... on 9e61b28 and after, and from the clean clone of the
CI run).

Cone and mapping
----------------

Synthesis of the 1.5 RTL gave 30,324 cells. The equivalence check of the
1.4 netlist (65bd46ff...'s) against the 1.5 RTL, run without hints, ended
NOT-EQUIVALENT in 183 s with a difference at ``n_ext_data[1]``, one golden
register without a partner (the new bit), and 17 points resting on it, the
next states of the 16 counter bits and of ``read_data_e2[1]``. Tracing those
back in the 1.4 netlist placed the change at three nets: ``_08757_`` (reset or a write of register 2, whose
one load, the inverter ``_54720_``, drives the clear of all 16 counter
bits), ``_21273_`` (read value bit 1 into ``read_data_e2[1]``) and release
1.1's write strobe ``eco_issue_write``. The mapping takes 12 gates and the
flop of islands cfg1 and col01 (``make check-metal-mapping``, 1,024 cases,
0 differ). Distances are Manhattan between cell middles in the 1.4 DEF:

::

  island instance               pin  net                     was                   um
  cfg1   spare_cfg1_aoi22_0     A1   eco_issue_write         spare_cfg1_tie_high   10.39
  cfg1   spare_cfg1_aoi22_0     A2   _31477_                 spare_cfg1_tie_high   10.26
  cfg1   spare_cfg1_aoi22_0     B1   eco_issue_write_n       spare_cfg1_tie_high   10.39
  cfg1   spare_cfg1_aoi22_0     B2   metal_read_clear        spare_cfg1_tie_high   2.40
  cfg1   spare_cfg1_aoi22_0     Y    metal_hold_n            -                     1.51
  cfg1   spare_cfg1_nand2_0     A    _06770_                 spare_cfg1_tie_high   11.20
  cfg1   spare_cfg1_nand2_0     Y    metal_reset             -                     1.30
  cfg1   spare_cfg1_nor2_0      A    metal_reset             spare_cfg1_tie_low    1.30
  cfg1   spare_cfg1_nor2_0      B    metal_hold_n            spare_cfg1_tie_low    1.51
  cfg1   spare_cfg1_nor2_0      Y    metal_read_clear_next   -                     0.57
  cfg1   spare_cfg1_sdff_0      CLK  clknet_leaf_75_clk      spare_cfg1_tie_low    6.10
  cfg1   spare_cfg1_sdff_0      D    metal_read_clear_next   spare_cfg1_tie_low    0.57
  cfg1   spare_cfg1_sdff_0      SE   net1523                 spare_cfg1_tie_low    1.40
  cfg1   spare_cfg1_sdff_0      SI   _00329_                 spare_cfg1_tie_low    3.83
  cfg1   spare_cfg1_sdff_0      QN   metal_read_clear_n      -                     1.46
  cfg1   spare_cfg1_inv_0       A    metal_read_clear_n      spare_cfg1_tie_high   1.46
  cfg1   spare_cfg1_inv_0       Y    metal_read_clear        -                     0.94
  cfg1   spare_cfg1_nand2_1     A    net94                   spare_cfg1_tie_high   9.26
  cfg1   spare_cfg1_nand2_1     B    _21267_                 spare_cfg1_tie_high   8.91
  cfg1   spare_cfg1_nand2_1     Y    metal_register3_n       -                     2.02
  cfg1   spare_cfg1_inv_1       A    metal_register3_n       spare_cfg1_tie_high   2.02
  cfg1   spare_cfg1_inv_1       Y    metal_register3         -                     1.11
  cfg1   spare_cfg1_aoi21_0     A1   metal_register3         spare_cfg1_tie_high   1.11
  cfg1   spare_cfg1_aoi21_0     A2   metal_read_clear        spare_cfg1_tie_high   0.94
  cfg1   spare_cfg1_aoi21_0     B    _21273_                 spare_cfg1_tie_high   9.26
  cfg1   spare_cfg1_aoi21_0     Y    metal_read_value_n      -                     1.00
  cfg1   spare_cfg1_inv_2       A    metal_read_value_n      spare_cfg1_tie_high   1.00
  cfg1   spare_cfg1_inv_2       Y    metal_read_value        -                     11.50
  col01  spare_col01_nand2_0    A    _08752_                 spare_col01_tie_high  4.91
  col01  spare_col01_nand2_0    B    _08754_                 spare_col01_tie_high  7.07
  col01  spare_col01_nand2_0    Y    metal_select_stalls_n   -                     2.02
  col01  spare_col01_inv_0      A    metal_select_stalls_n   spare_col01_tie_high  2.02
  col01  spare_col01_inv_0      Y    metal_select_stalls     -                     1.54
  col01  spare_col01_aoi21_0    A1   metal_select_stalls     spare_col01_tie_high  1.54
  col01  spare_col01_aoi21_0    A2   metal_read_clear        spare_col01_tie_high  12.39
  col01  spare_col01_aoi21_0    B    _08757_                 spare_col01_tie_high  8.80
  col01  spare_col01_aoi21_0    Y    metal_clear_n           -                     1.59
  col01  spare_col01_inv_1      A    metal_clear_n           spare_col01_tie_high  1.59
  col01  spare_col01_inv_1      Y    metal_clear             -                     10.61
  -      _54720_                A    metal_clear             _08757_               10.61
  -      u_config.read_data_e2[ D    metal_read_value        _21273_               11.50
  -      column[0].u_column.lan SI   metal_read_clear_n      _00329_               3.83

The first mapping stored the bit's inverse in the flop, as 1.4's reference
mapping did, so that ``QN`` gave the bit with no inverter. With the stages
of the 1.5 synthesis as hints, the equivalence check of the edited 1.4
netlist against the 1.5 RTL did not settle on that mapping (INCONCLUSIVE
after 646 s, "no relation between the registers was found"). The flop now
stores the bit itself, so that it pairs with the RTL register in polarity
too: its next state comes from an AOI22 and a NOR2, with the reset inverted
by a NAND2 whose second input stays on its tie, and an inverter gives the
bit (13 spares in all). The hinted check did not settle on this mapping
either (653 s), and the same check without hints proved the routed netlist
in 104 s; ``make metal-equiv`` runs without them. The first mapping was not
tried without hints.

Layers of the touched nets in the 1.4 DEF, route statements by layer (the
table that set the prediction of M1 to M4 and V1 to V3):

::

  _00329_ _06770_ _08752_ _08757_ _21267_ _31477_   M1 to M3
  eco_issue_write net94 clknet_leaf_75_clk          M1 to M3
  spare_cfg1_tie_high/low spare_col01_tie_high      M1 to M3
  _21273_ eco_issue_write_n                         M1 to M4
  _08754_                                           M1 to M5
  net1523 (scan enable)                             M1 to M6
  net1699 (first choice of scan enable)             M1 to M4

Goals were set from the table after the first trial routes and before the
configuration's first run: no cell added, removed, moved or resized, and
29 nets routed again (13 design nets that gain or lose a pin, 3 tie nets,
13 new nets), widened to 58 for one moved neighbour each.

Stage trials
------------

Every trial started from the same 1.4 database and mapping:

.. list-table::
   :header-rows: 1

   * - trial
     - route
     - nets changed, layers above M4
   * - 1
     - global and detailed route on M2 to M4
     - stopped: the detailed router routes anew every net with wire above
       its top layer (5,528 nets, 47,929 violations at the first pass)
   * - 2
     - global route on M2 to M4, detailed route on the base's M2 to M7
     - 30 (``net3357`` moved); M5 on 5 nets, M6 on ``_06770_``
   * - 3
     - as 2, every other net held, touched nets routed first without
       timing
     - 29; M5 on ``net94`` and ``net1699``
   * - 4
     - as 3, the used islands' tie nets routed anew
     - 29; M5 on ``net1699``
   * - 5
     - as 4, scan enable from ``net1523``, which runs beside the flop
     - 29; none

Stage
-----

``make metal-layout`` on 9e61b28: the stage took 15 s and the final stage
13 s. Its report (``build/metal/layout/reports/9_metal.txt``):

::

  routed: setup 25.25 ps, hold 12.16 ps
  pins connected: 42
  cells added: 0
  cells removed: 0
  cells moved: 0
  cells resized: 0
  new nets: 13
  nets whose pins changed: 29

The detailed router ended with no violation. ``make metal-layers`` compares
the 1.4 and 1.5 layouts: the XOR of the GDS is empty on every layer but M2
(0.37 um2, 76 polygons), M3 (1.30 um2, 74), M4 (2.18 um2, 27) and V1 to V3;
the DEF changes 29 nets, with route statements on M1 75 (all of them V1
vias, no M1 wire), M2 297, M3 250, M4 87, and vias V1 75, V2 98, V3 56.
Components, pins, vias and power wires are equal. The mask list is
M1 to M4 and V1 to V3 as predicted; M1 stands in it from the DEF alone.

Timing through the new logic, on the routed layout (the router's timer,
``constraints/flow.sdc``):

::

  setup SS  u_port_regs.inst_idx[1] -> u_issue.stall_count[11]   +101.24 ps  (through metal_clear)
  setup SS  u_issue.pending_index[1] -> read_data_e2[1]          +513.27 ps  (through metal_read_value)
  setup SS  u_port_regs.inst_idx[1] -> spare_cfg1_sdff_0/D       +343.30 ps
  hold FF   pending_write_data[1] -> spare_cfg1_sdff_0/D          +48.49 ps
  hold FF   spare_cfg1_sdff_0 -> read_data_e2[1]                  +63.46 ps
  hold FF   spare_cfg1_sdff_0 -> product_high[10]/SI (chain)      +16.77 ps

No hold repair was needed, so no spare buffer was used for it.

The flop joins chain 10 at position 1 (0 um longer): chain 10 grows from
427 to 428 flops and its bit at ``e_scan_out[10]`` turns from inverted to
true; every other chain is as in 1.4.

Sign-off
--------

A run of the layout checks alone (without function, faults and record) on
9e61b28's layout passed every check it ran, with the goals failing only
for want of the frozen check's figures, which it left out.
``signoff run signoff/mdp_slice-metal.toml --record -j 4`` on 87e99bb, beside
CI and the project checks, ended SIGNOFF PASS with 31 checks, record not
applicable as it wrote the 14 figures into ``runs/signoff.csv`` (36 min).

.. list-table::
   :header-rows: 1

   * - figure
     - release 1.5
     - release 1.4 (r30)
   * - setup at SS, hold at FF, ``func``
     - +31.55 ps, +11.76 ps
     - +31.55 ps, +11.68 ps
   * - setup and hold, ``shift``
     - +1,531.0 ps (SS), +11.76 ps (FF)
     - +1,531.1 ps, +11.68 ps
   * - frozen against the 1.4 DEF (ports, pins, pin order, outline,
       placement, base layers, clock tree but the used flop; M5 to M9 and
       V4 to V8)
     - 18 of 18
     -
   * - cells added, removed, moved, resized; nets routed again
     - 0, 0, 0, 0; 29 (goal 29 to 58)
     -
   * - cell area, utilization final, placed cells
     - 5,706.4 um2, 58.2%, 37,450
     - 5,706.4 um2, 58.2%, 37,450
   * - wire length, vias
     - 281.20 mm, 362,194
     - 281.06 mm, 362,103
   * - static IR drop, VDD and VSS
     - 1.25%, 1.24%
     - 1.25%, 1.23%
   * - power at TT, leakage at TT
     - 87.55 mW, 1.063 mW
     - 87.55 mW, 1.063 mW
   * - faults, bench, coverage, mutants
     - 18 of 18; 12 runs; 100% of lines and branches; 29 of 30 and 19 of 20
     - 15 of 15; 11 runs; 100%; as 1.1
   * - DRC, LVS, routing
     - 0 violations
     - 0 violations

The worst setup and hold paths are the base's endpoints: ``product_low[0]``
to ``dot[19]`` of lane 0 in column 2 at the same slack, and ``n_op_data[570]``
to ``north_operand[90]`` of column 3, 0.08 ps further from its limit than on
the base (none of its nets is among the 29). The new logic's paths are
above. Cell leakage in the TT Liberty model fell by 0.2 nW against the
base's. The equivalence and RTL
checks of the sign-off command pass (the RTL check leaves 243 dot-product
compare points to random runs, as for 1.1).

Own checks
----------

``make metal-project-checks`` on 87e99bb passed every step in 4.5 min: the
island table (13 of 720 spares used, cfg1 9 and col01 4, worst reach
18.9 um), the mask list, the mapping, the routed netlist EQUIVALENT to the
1.5 RTL in 83 s, the clock check (6,853 sinks with the used flop, 39 spare
clock pins held low, 149.4 to 211.2 ps, skew 61.8 ps), SLVT 6.3%, ports,
scan shift through the sixteen chains of the new table, flat abutment
(+18.5 ps at SS, +13.0 ps at FF inside the pair), Liberty arcs within
1.1 ps, model abutment, the hand-off views (62 items), the abstract and pin
table equal to release 1.1's, the 1.5 bench, the reset X check and the
model test (285 checks).

DRC draws
---------

The deck draws 36 of the 17 x 9 windows a run, and a seed draws the same
windows on 1.5 as on 1.4. The change lies in windows (0, 5), (1, 5), (0, 6)
and (1, 6); seeds 11, 12 and 13, which drew them on the base, drew them on
1.5 and passed with no violation. Seeds 2 to 4, 14 to 17, 26, 27, 30 and
31 followed, in the main build folder beside and after the release run r33,
and every draw passed with no violation. The 15 distinct draws (with the
default seed's) cover 134 of the 153 windows. These 19 were in no draw:

::

  (0, 3) (3, 0) (3, 1) (4, 3) (7, 0) (7, 1) (8, 6) (8, 7) (9, 0) (9, 1)
  (10, 3) (11, 5) (12, 0) (13, 0) (13, 1) (15, 4) (16, 1) (16, 3) (16, 4)

None of them holds a used spare or a wire of the 29 nets, which all lie
within x 3 to 19 um and y 46 to 60 um. Seeds 5, 18, 28 and 32 were stopped
unfinished to close the session; they judged nothing.

CI
--

``make ci`` from a clean clone of 87e99bb with ``env -i`` and an empty HOME
passed in 1,193 s, beside the sign-off run above. Its standard line now
builds the change and runs its mapping, island tables, masks and
equivalence; its metal DEF equals the one above (6ffe5cad...).
