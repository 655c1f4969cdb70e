Integration notes
=================

These notes are for the chip team that places the slice. The slice is a hard
block of 164.214 x 82.080 um, placed 64 times: four abutted slices form one
matrix unit, and each of the 16 core clusters has one unit. The figures below
are read from the hand-off views of the routed layout and from the sign-off
reports. Each table names its source, so that it can be read again after the
layout changes. ``make handoff`` writes the views into ``build/handoff/``, and
``make check-handoff`` reads them the way the chip does and prints what it
finds.

Release 1.1 is a functional ECO on the 1.0 layout. It keeps the outline, the
pins, the abutment and the clock tree, and adds configuration register 3
(issue control). ``make eco-handoff`` writes its views into
``build/eco/handoff/``, and the committed ones are in ``eco/views/``. The
section Release 1.1 below lists what the chip takes again. The 1.1875 GHz
grade, a second macro of the 1.1 function with the same abstract, has a
section of its own. Figures in these notes are those of release 1.0 unless a
table says otherwise.

Abutment
--------

Slices abut west to east with no gap. The west and east pins of a slice stand
at identical offsets and on identical layers (M4 and M6), so slice k's east
pins land on slice k+1's west pins and need no routing. A 1 um keep-out along
both edges keeps standard cells apart, so neighbours meet only at pins and at
the M1 and M2 rails, which run to both edges. No shape of the abstract lies
outside the die on any edge. Slice 0's west pins are driven by the unit
controller and the cluster's L2 fill-return bus, and slice 3's east pins
drive the bus on towards the cores.

Tie slice 0's ``w_inst_idx`` to 0. Each slice registers the index and passes
it on incremented, so the slices number themselves 0 to 3.

Size
----

The die is 164.214 x 82.080 um (13,478.7 um2), frozen with the RTL. The
slice holds about 30,000 standard cells at sixteen lanes and eight 64 x 64
two-port SRAMs. Synthesis gives 30,192 cells, and the routed layout places
36,723 once the clock tree and the buffers of the layout are added (taps,
fillers and decaps not counted, sign-off run r16). The plan's first estimate
of about 50,000 cells was the estimate's error, not a cut in function. The
chip's area budget for the 64 slices follows the die, not the cell count, and
the Liberty models give the die area as the cell area.

Unit controller
---------------

* Start with 8 credits after reset, count ``n_credit`` of slice 0 only, and
  send a command only while a credit is held. With a registered credit count
  the loop takes 5 cycles, so fewer than 5 credits lower the throughput
  (interface note, Credits).
* Present slice k's operands k cycles after slice 0's, in the cycle in which
  the command reaches slice k's west register.
* Returns on ``n_ext_*`` of slice k arrive k cycles after those of slice 0, so
  deskew them before assembling a 512-bit row.
* Hold ``n_rst_n`` low for at least 8 cycles, with ``w_cmd_valid`` low, and
  give all four slices the same reset in the same cycle.
* Write issue control (register 3, release 1.1) by broadcast, so that the four
  slices of a unit agree. A targeted write leaves them with different values
  of the pairing-disable bit. The credit count stays right, because every
  slice returns exactly one credit per command at that command's own issue
  edge, but a pairable command then issues at its E1 in one slice and at its
  E2 in another, so the credits of slices 1 to 3 are no longer slice 0's
  delayed by k cycles, and their stall counters differ. Operands, returns on
  ``n_ext_*`` and the array's contents keep their timing and values, because
  operands are captured at E0 and EXTRACT and CONFIG never pair.

Pins
----

The pin table, ``mdp_slice_pins.csv`` in ``views/``, holds one row per port:
direction, edge, layer, the offset of the pin's centre along its edge (from
the die's lower left corner), the pin's width and depth, the port budgets of
both modes from the locked limits (input delay for inputs, output delay for
outputs, in ns from the mean clock arrival at the slice's registers), and the
driver or load that the slice was closed against.
``make check-handoff`` holds it equal to the netlist, the LEF and the limits.

.. list-table:: Pins by edge and layer (pin table)
   :header-rows: 1

   * - edge
     - layer
     - pins
     - pin width x depth (um)
     - ports
   * - north
     - M3
     - 387
     - 0.018 x 0.400
     - half of ``n_op_data`` and ``n_ext_data``, ``n_scan_en``, ``n_ext_valid``,
       one bit of ``n_credit``
   * - north
     - M5
     - 388
     - 0.024 x 0.400
     - the other halves, ``clk``, ``n_rst_n``, ``n_op_valid``
   * - west
     - M4, M6
     - 187, 185
     - 0.024 x 0.400, 0.032 x 0.400
     - 372 inputs: fill, command, index and scan
   * - east
     - M4, M6
     - 187, 185
     - 0.024 x 0.400, 0.032 x 0.400
     - 372 outputs, each at the offset and layer of its west twin
   * - south
     -
     - 0
     -
     -

Along the west and east edges the fill bus (valid and 288 data bits) runs
from 1.05 to 26.97 um, the command stream from 40.12 to 55.53 um, the
instance index at 55.76 and 56.01 um and the sixteen scan chains from 56.27
to 59.90 um. On the north edge the reset, scan enable, operand valid, extract
valid and credit pins stand at the west end (2.1 to 3.1 um), ``clk`` in the
middle (82.092 um), and each lane's operand and extract pins over its column.

Port timing
-----------

The Liberty models give every port a check or an arc against ``clk``. Setup
and hold carry the slice's derates (5% on cells and nets, 10% on the SRAMs),
and clock-to-output does not, so the chip derates the models as it derates
its own cells. The models leave the scan enable free, so they hold the
functional and the shift paths alike, and one model serves both modes.

The tables below read the models at a 20 ps transition on ``clk`` and on the
data pins, with the limits' loads (3 fF on east outputs, 10 fF on north
outputs). Each figure is the worst over the bits of the group and over rising
and falling data, in ps, relative to the rising edge at the ``clk`` pin. Both
tables are printed by ``python3 scripts/port_timing.py views``, which reads the
three models and takes the loads from the pin table.

.. list-table:: Inputs, setup / hold (Liberty models, SS, TT, FF)
   :header-rows: 1

   * - ports
     - SS
     - TT
     - FF
   * - ``n_rst_n``
     - 4 / 90
     - -13 / 74
     - -18 / 65
   * - ``n_scan_en``
     - 162 / 94
     - 121 / 64
     - 100 / 48
   * - ``n_op_valid``
     - 167 / 92
     - 111 / 69
     - 87 / 56
   * - ``n_op_data``
     - 33 / 100
     - 5 / 83
     - -4 / 73
   * - ``w_fill_valid``
     - 12 / 76
     - -7 / 65
     - -17 / 58
   * - ``w_fill_data``
     - 49 / 123
     - 17 / 88
     - 1 / 68
   * - ``w_cmd_valid``
     - -21 / 89
     - -28 / 76
     - -27 / 67
   * - ``w_cmd_data``
     - 8 / 104
     - -8 / 81
     - -13 / 67
   * - ``w_inst_idx``
     - 10 / 84
     - -10 / 72
     - -15 / 63
   * - ``w_scan_in``
     - 10 / 85
     - -8 / 74
     - -15 / 67

.. list-table:: Outputs, clock to output, fastest to slowest (Liberty models, SS, TT, FF)
   :header-rows: 1

   * - ports
     - SS
     - TT
     - FF
   * - ``n_ext_valid``
     - 388 to 411
     - 271 to 285
     - 205 to 214
   * - ``n_credit``
     - 333 to 389
     - 236 to 271
     - 181 to 204
   * - ``n_ext_data``
     - 331 to 465
     - 236 to 320
     - 180 to 239
   * - ``e_fill_valid``
     - 385 to 415
     - 274 to 289
     - 209 to 217
   * - ``e_fill_data``
     - 366 to 514
     - 266 to 358
     - 202 to 268
   * - ``e_cmd_valid``
     - 456 to 480
     - 323 to 339
     - 245 to 256
   * - ``e_cmd_data``
     - 403 to 508
     - 284 to 357
     - 211 to 269
   * - ``e_inst_idx``
     - 400 to 465
     - 290 to 327
     - 223 to 251
   * - ``e_scan_out``
     - 380 to 510
     - 273 to 357
     - 210 to 268

Hold times reach 123 ps at SS (``w_fill_data``) because a west input meets its
flop through a port buffer and a wire, while the clock reaches the flops 154
to 208 ps after the pin. The unit controller and the fill bus must keep
``w_*`` stable that long after the edge at slice 0's ``clk`` pin. Between abutted slices this is
met by the neighbour's clock-to-output, as below.

Two abutted slices, timed east to west with the models alone and one clock
arriving at both ``clk`` pins (``make check-abutment``), leave these margins
in ``func``:

.. list-table:: Abutted slices, worst of 372 bits (check-abutment, ps)
   :header-rows: 1

   * - corner
     - setup
     - hold
   * - SS
     - 364.7
     - 222.2
   * - TT
     - 553.6
     - 150.7
   * - FF
     - 655.1
     - 107.6

In ``shift`` the period is 4.0 ns instead of 941 ps, so every setup margin
grows by 3,059 ps and the hold margins stay as they are.

Clock
-----

``clk`` enters on M5 in the middle of the north edge (offset 82.092 um). Its
pin load is 3.94 fF at SS, 4.03 fF at TT and 4.17 fF at FF (Liberty models),
and the slice was closed with a BUFx8 driving it. The pin load and the
models' insertion delay below are printed by ``python3 scripts/port_timing.py
views`` with the port tables.

.. list-table:: Insertion delay from the ``clk`` pin, earliest to latest sink (ps)
   :header-rows: 1

   * - source
     - SS
     - TT
     - FF
   * - Liberty models, clock tree paths at a 20 ps transition
     - 154 to 208
     - 114 to 153
     - 90 to 123
   * - clock tree report of the routed layout, derates counted, SRAM clock
       pins included
     - 149.4 to 211.2 (skew 61.8)
     -
     -

The earliest sink is a register of the dot-product lanes,
``column[1].u_column.lane[2].u_lane.dot[11]``, and the latest is the bank
register ``column[2].u_column.bank[2].u_bank_acc.last_write[25]`` (clock tree
report and ``make check-clock``). The sixteen SRAM clock pins arrive between
them, at 150.0 to 181.9 ps with the same derates, as their buffers are sized
to meet the middle of the register arrivals.

The chip balances the four ``clk`` pins of a unit to one arrival, as the
abutment check assumes. What it cannot balance comes out of the margins
above: a ``clk`` pin that is later than its west neighbour's eats the hold
margin (107.6 ps at FF), and one that is earlier eats the setup margin
(364.7 ps at SS in ``func``). The skew between neighbouring ``clk`` pins and the chip's own
clock uncertainty must together stay within these margins.

Between units nothing needs to match, since no path runs from one unit's
slices to another's. Each unit's west, east and north ports meet the chip's
own logic and are timed with the models against the chip's clock at that
unit.

Reset
-----

``n_rst_n`` is active low and registered at the north port. The unit
controller holds it low for at least 8 cycles, so that the instance index
(two stages a slice) and the pass-through valids (one stage a slice) settle
across the unit.

The first edge in reset is the edge after the one that first samples
``n_rst_n`` low. It discards every command in the queue and the pipeline, and
returns the configuration registers (issue control to 0, pairing enabled),
the stall counter, ``n_credit`` and ``n_ext_valid`` to their reset values. The accumulator array has no reset and
keeps its rows, except that the group due at that edge is still written. The
pass-through ports and the instance index keep running in reset, so a unit
reset does not disturb fill traffic to the cores.

A command presented at the first edge that samples ``n_rst_n`` high again is
accepted like any other. The unit controller starts again with 8 credits and
counts ``n_credit`` of slice 0 from that cycle on. The interface note's Reset
section gives the edge-by-edge rules.

Scan
----

Sixteen chains run from ``w_scan_in[c]`` to ``e_scan_out[c]`` of each slice.
Abutted slices chain naturally from west to east, so a unit has sixteen chains
that enter at slice 0 and leave at slice 3. ``n_scan_en`` high shifts every
flop on ``clk``, and shift runs at up to 250 MHz (4.0 ns, the ``shift`` mode).
Functional operation needs ``n_scan_en`` low.

.. list-table:: Chain lengths, release 1.1 (chain report of the ECO layout)
   :header-rows: 1

   * - chains
     - flops a slice
     - flops a unit
     - bit at ``e_scan_out`` of one slice
   * - 0 to 2, 9
     - 428
     - 1,712
     - true
   * - 3 to 8, 10 to 15
     - 427
     - 1,708
     - inverted

Release 1.1 puts its issue-control flop into chain 9, at position 13 between
``u_port_regs.next_inst_idx[1]`` and
``column[0].u_column.lane[1].u_lane.byte_lane[0].product_low[8]``. Chain 9
grew from 427 to 428 flops a slice (1,708 to 1,712 a unit), its bit at
``e_scan_out[9]`` changed from inverted to true, and every flop behind
position 13 moved one place down the chain and changed its polarity. In
release 1.0 chain 9 had 427 flops and delivered its bit inverted; the other
fifteen chains are unchanged.

Every scan flop inverts, so a chain of odd length delivers the shifted bit
inverted. Over a unit of four slices every chain has an even length and
delivers it true. Loading a unit takes 1,712 shift cycles (6.85 us at
250 MHz).

Power
-----

The slice's supplies are full-height M7 straps, brought out as block pins,
which the chip's M8 grid meets. The rails' ends at the west and east edges
join the neighbour's rails by abutment and are not pins of the abstract.

.. list-table:: Supply pins (LEF)
   :header-rows: 1

   * - net
     - straps
     - width (um)
     - pitch (um)
     - first strap's left edge (um)
   * - VSS
     - 15
     - 0.544
     - 10.8
     - 6.154
   * - VDD
     - 15
     - 0.544
     - 10.8
     - 11.554

The nets alternate every 5.4 um. At TT on the bench workload the slice draws
87.5 mW (SRAMs 58.9 mW, with 1.5 mW counted for each), which at 0.70 V is
125 mA into VDD and out of VSS, or about 8 mA a strap if the straps share it
evenly. Leakage is 1.25 mW at SS, 1.06 mW at TT and 1.05 mW at FF (Liberty
models), of which the SRAMs' typical view gives 1.03 mW at every corner.

The slice's own static drop from the M7 pins is 8.8 mV on VDD (1.25%) and
8.6 mV on VSS (1.23%), 42% and 41% of its 3% budget (21 mV at 0.70 V). The
drop of the chip's grid down to the M7 pins adds to it, so the chip's M8 and
M9 grid must leave the slice its 3%.

Power and current come from the report of run r16, the full sign-off of this
routed layout (the figures with power in their names), and the drop per rail
from the same run's static IR analysis.

Above the slice
---------------

M8 and M9 are free over the whole slice. The abstract has no shape on them,
and the routed layout has no wire there. The abstract closes M1 to M7 over the
whole outline, so the chip routes over the slice on M8 and M9 only and
reaches the supplies through M7 to M8 vias onto the straps. Every signal pin
lies on the die edge and is reached from outside the outline.

SRAM views
----------

The kit gives the SRAM a typical Liberty view only, which the slice uses at
every corner with a 10% derate. These figures rest on it and are estimates:

* every internal slack through the SRAMs, at every corner;
* the SRAM power (58.9 of 87.5 mW), and with it the current per net and the
  static drop;
* the leakage at every corner, of which 1.03 mW is the SRAMs' typical figure.

The west and east ports meet flops only, through port buffers (the port
structure check), so their arcs do not pass through an SRAM. The clock
insertion delay does not rest on the SRAM view either, because its earliest
and latest sinks are registers and the SRAM clock pins arrive between them.

Release 1.1
-----------

The ECO added seven cells (the issue-control flop and six gates), removed,
moved and resized none, and routed 18 nets again on M1 to M4. What the chip
takes again:

* the Liberty models in ``eco/views/`` (SS, TT, FF), written again from the
  ECO layout. Their leakage rose by 10.8 nW at SS, 0.8 nW at TT and 0.6 nW at
  FF, and the check of their port arcs against the flat ECO layout passes at
  every corner;
* the netlist, the SPEF and the GDS from ``make eco-handoff``;
* the scan chain table above. The unit's patterns for chain 9 must be
  generated again, since its length, its output polarity and the place of
  every bit behind position 13 changed;
* register 3 in the controller's configuration software.

The abstract LEF and the pin table of release 1.1 equal those of release 1.0
line for line below their generated-by line (``make check-eco-views``), so
the chip's floorplan, pin assignment and abutment stand as they are.

1.1875 GHz grade
----------------

The fast grade is a second hard macro of the release 1.1 function for the
chip's 1.1875 GHz part. It has the same module, ports, outline, pins and
abstract as release 1.0, so the chip places it in the same 64 slots without
touching its floorplan, pin assignment or abutment: its abstract equals
release 1.0's line for line below the generated-by line, and its pin table
equals release 1.0's in every column but the func budgets (``make
check-fast-views``). Its register map and function are release 1.1's,
register 3 included. The four slices of a unit must be of one grade, because
an east output and the next slice's west input share one cycle of the
grade's clock.

.. list-table:: Clock and func budgets of the fast grade
   :header-rows: 1

   * - item
     - fast grade
     - standard grade
   * - ``func`` period
     - 842 ps (1.1875 GHz)
     - 941 ps
   * - west inputs (55% of the period)
     - 463.1 ps
     - 518 ps
   * - east outputs (45%)
     - 378.9 ps
     - 423 ps
   * - north inputs (50%), outputs (45%)
     - 421.0 ps, 378.9 ps
     - 470 ps, 423 ps
   * - ``shift``
     - 4.0 ns, the same shares
     - the same

Uncertainty, derates, the SRAM derate, drivers and loads are the standard
grade's. The tables below are printed by ``python3 scripts/port_timing.py
fast/views``, read as the tables for the standard grade above.

.. list-table:: Inputs, setup / hold (fast grade, Liberty models, SS, TT, FF)
   :header-rows: 1

   * - ports
     - SS
     - TT
     - FF
   * - ``n_rst_n``
     - 8 / 72
     - -7 / 63
     - -15 / 59
   * - ``n_scan_en``
     - 119 / 100
     - 94 / 67
     - 84 / 52
   * - ``n_op_valid``
     - 151 / 97
     - 102 / 72
     - 81 / 58
   * - ``n_op_data``
     - 31 / 110
     - 5 / 88
     - -4 / 75
   * - ``w_fill_valid``
     - -4 / 86
     - -16 / 71
     - -19 / 61
   * - ``w_fill_data``
     - 49 / 118
     - 18 / 85
     - 6 / 71
   * - ``w_cmd_valid``
     - -10 / 80
     - -17 / 68
     - -24 / 63
   * - ``w_cmd_data``
     - 21 / 126
     - 0 / 90
     - -8 / 71
   * - ``w_inst_idx``
     - 0 / 77
     - -15 / 69
     - -19 / 61
   * - ``w_scan_in``
     - 7 / 79
     - -8 / 69
     - -15 / 62

.. list-table:: Outputs, clock to output, fastest to slowest (fast grade, Liberty models, SS, TT, FF)
   :header-rows: 1

   * - ports
     - SS
     - TT
     - FF
   * - ``n_ext_valid``
     - 351 to 377
     - 248 to 262
     - 189 to 197
   * - ``n_credit``
     - 333 to 377
     - 236 to 262
     - 181 to 197
   * - ``n_ext_data``
     - 356 to 477
     - 252 to 327
     - 192 to 242
   * - ``e_fill_valid``
     - 398 to 433
     - 282 to 298
     - 213 to 222
   * - ``e_fill_data``
     - 351 to 503
     - 251 to 350
     - 193 to 260
   * - ``e_cmd_valid``
     - 422 to 446
     - 304 to 321
     - 235 to 248
   * - ``e_cmd_data``
     - 368 to 474
     - 261 to 334
     - 198 to 256
   * - ``e_inst_idx``
     - 386 to 413
     - 281 to 296
     - 218 to 232
   * - ``e_scan_out``
     - 349 to 454
     - 251 to 316
     - 194 to 239

.. list-table:: Clock pin (fast grade, Liberty models, SS, TT, FF)
   :header-rows: 1

   * - figure
     - SS
     - TT
     - FF
   * - ``clk`` pin load (fF)
     - 4.14
     - 4.24
     - 4.38
   * - insertion delay, earliest to latest sink (ps)
     - 153 to 222
     - 113 to 164
     - 89 to 131

Two abutted fast slices at 842 ps keep setup +278.8 ps at SS and hold
+104.4 ps at FF across the boundary (models, ``make fast-check-abutment``).
The clock tree of the routed fast layout reaches its sinks at 149.2 to
219.1 ps at SS with the derates, SRAM clock pins included, a skew of 69.9 ps
(``make fast-check-clock``).

What the chip takes again for the fast grade:

* the Liberty models in ``fast/views/`` (SS, TT, FF);
* the mode SDCs, the netlist, the SPEF and the GDS from ``make
  fast-handoff`` (``build/fast/handoff/``);
* the pin table in ``fast/views/``, whose func budgets are the fast grade's;
* the scan chain table below, since the chains are stitched anew.

.. list-table:: Chain lengths, fast grade (chain report of the fast layout)
   :header-rows: 1

   * - chains
     - flops a slice
     - flops a unit
     - bit at ``e_scan_out`` of one slice
   * - 0 to 3
     - 428
     - 1,712
     - true
   * - 4 to 15
     - 427
     - 1,708
     - inverted

The chains hold the same 6,836 flops as in release 1.1, in another order,
so the unit's patterns must be generated again from the fast netlist.

At TT on the bench workload at 842 ps the fast slice draws 96.9 mW (SRAMs
64.3 mW, with 1.5 mW counted for each at the standard grade's rate), 9.4 mW
or 10.7% above the standard grade's 87.5 mW at 941 ps, close to the clock
ratio of 1.118 on the dynamic part. Leakage at TT is 1.08 mW. At 0.70 V this
is 138 mA into VDD and out of VSS. The slice's own static drop is 9.2 mV on
VDD (1.31%) and 9.0 mV on VSS (1.29%), 44% and 43% of its 3% budget. Power,
current and drop come from sign-off run r24; the SRAM figures rest on the
typical-only view and are estimates.

Compact derivative
------------------

The compact derivative is a third hard macro of the release 1.1 function,
for the cost-reduced part's slot of 155.520 x 77.760 um (12,093.2 um2). It
runs at 941 ps with the standard grade's ports, budgets, pin sides, layers
and register map, and its module and every view keep the name
``mdp_slice``. Its views are in ``compact/views/`` and ``make
compact-handoff`` writes the rest (``build/compact/handoff/``). The four
slices of a unit must be of one kind: two compact slices abut each other,
never a compact and a standard slice, whose outlines and clock trees differ.

A unit of four compact slices is 622.08 um wide, against 656.86 um for the
standard unit. The west and east pins keep release 1.0's heights and layers
(fill bus from y = 1 to 27 um, command, index and scan from 40 to 60 um),
identical on both edges, so slice k's east pins land on slice k+1's west
pins as before. The unit's east pins, which carry the fill bus on to the
cores, stand at x = 622.08 um from the unit's west edge, 34.78 um further
west than in the standard unit, at the same heights.

The north pins keep release 1.0's layers (M5 and M3) and order, spread over
four columns of 38.367 um from x = 1.026 um, about 0.38 um a pin on M5 and
0.36 um on M3. ``clk`` stands at x = 77.772 um. The pin table in
``compact/views/`` gives every offset; the north offsets of the standard
table do not apply.

.. list-table:: North pins of the compact derivative (centres, um)
   :header-rows: 1

   * - lane j, column j
     - column
     - ``n_op_data[160j+159:160j]``
   * - 0 (with the six control ports)
     - 1.026 to 39.393
     - 3.228 to 32.409
   * - 1
     - 39.393 to 77.760
     - 40.476 to 69.777
   * - 2
     - 77.760 to 116.127
     - 79.836 to 109.125
   * - 3
     - 116.127 to 154.494
     - 117.228 to 147.321

Lane j's extract bits ``n_ext_data[32j+31:32j]`` follow its operand bits in
the same column. ``make check-compact-views`` holds the table to release
1.0's in port order, names, directions, edges, layers, widths, depths,
drivers, loads, budgets and every west and east offset, and each lane's
north bits to their column.

The supply straps keep their width (0.544 um) and pitch (10.8 um a net), so
each net has 14 full-height M7 straps instead of 15: VSS at x = 6.426 um and
every 10.8 um to 146.826 um, VDD at 11.826 um and every 10.8 um to
152.226 um.

What the chip takes again for the compact derivative:

* the abstract LEF, the Liberty models (SS, TT, FF), the mode SDCs and the
  pin table in ``compact/views/``;
* the netlist, the SPEF and the GDS from ``make compact-handoff``;
* the scan chain table below, with patterns generated again from the
  compact netlist.

.. list-table:: Chain lengths, compact derivative (chain report of the compact layout)
   :header-rows: 1

   * - chains
     - flops a slice
     - flops a unit
     - bit at ``e_scan_out`` of one slice
   * - 0 to 3
     - 428
     - 1,712
     - true
   * - 4 to 15
     - 427
     - 1,708
     - inverted

The lengths and polarities equal the fast grade's and differ from release
1.1's (chains 0 to 2 and 9 at 428, true), and the order of the flops in each
chain is the compact layout's own, so neither 1.1's nor the fast grade's
patterns apply.

The tables below are printed by ``python3 scripts/port_timing.py
compact/views``, read as the tables for the standard grade above.

.. list-table:: Inputs, setup / hold (compact derivative, Liberty models, SS, TT, FF)
   :header-rows: 1

   * - ports
     - SS
     - TT
     - FF
   * - ``n_rst_n``
     - -31 / 106
     - -33 / 86
     - -33 / 73
   * - ``n_scan_en``
     - 177 / 92
     - 125 / 68
     - 102 / 57
   * - ``n_op_valid``
     - 161 / 124
     - 107 / 91
     - 87 / 73
   * - ``n_op_data``
     - 32 / 108
     - 3 / 87
     - -8 / 75
   * - ``w_fill_valid``
     - -20 / 104
     - -28 / 83
     - -29 / 70
   * - ``w_fill_data``
     - 28 / 131
     - 6 / 93
     - -3 / 76
   * - ``w_cmd_valid``
     - -30 / 98
     - -35 / 82
     - -31 / 73
   * - ``w_cmd_data``
     - 16 / 119
     - -5 / 89
     - -13 / 74
   * - ``w_inst_idx``
     - -38 / 105
     - -38 / 86
     - -34 / 74
   * - ``w_scan_in``
     - -24 / 104
     - -30 / 87
     - -30 / 74

.. list-table:: Outputs, clock to output, fastest to slowest (compact derivative, Liberty models, SS, TT, FF)
   :header-rows: 1

   * - ports
     - SS
     - TT
     - FF
   * - ``n_ext_valid``
     - 387 to 407
     - 269 to 281
     - 202 to 210
   * - ``n_credit``
     - 325 to 363
     - 231 to 254
     - 177 to 192
   * - ``n_ext_data``
     - 362 to 491
     - 255 to 339
     - 193 to 252
   * - ``e_fill_valid``
     - 450 to 481
     - 313 to 330
     - 233 to 243
   * - ``e_fill_data``
     - 370 to 539
     - 264 to 369
     - 202 to 271
   * - ``e_cmd_valid``
     - 468 to 509
     - 336 to 355
     - 256 to 269
   * - ``e_cmd_data``
     - 399 to 527
     - 279 to 365
     - 209 to 277
   * - ``e_inst_idx``
     - 444 to 487
     - 316 to 339
     - 241 to 255
   * - ``e_scan_out``
     - 348 to 466
     - 254 to 326
     - 199 to 247

.. list-table:: Clock pin (compact derivative, Liberty models, SS, TT, FF)
   :header-rows: 1

   * - figure
     - SS
     - TT
     - FF
   * - ``clk`` pin load (fF)
     - 6.30
     - 6.39
     - 6.53
   * - insertion delay, earliest to latest sink (ps)
     - 151 to 216
     - 111 to 159
     - 88 to 128

Two abutted compact slices, timed east to west with the models alone (``make
compact-check-abutment``), keep setup +336.3, +535.5 and +643.6 ps and hold
+213.5, +143.2 and +100.6 ps at SS, TT and FF. Flat timing of the pair from
the netlist and SPEF (``make compact-check-flat-abutment``, the router's
timer) passes at every corner: setup +5.5 ps at SS inside the pair, 19.5 ps
below the slice alone, on an accumulator adder path, and hold +13.1 ps at
FF, equal to the slice alone. OpenSTA reads the same pair at SS like the
slice alone (+28.9 ps); the router's timer adds a term for adder inputs that
switch together on two arcs of the pair only. The clock tree reaches its sinks at 150.0 to 224.0 ps at SS with the
derates, SRAM clock pins included, a skew of 74.0 ps (``make
compact-check-clock``).

At TT on the bench workload the compact slice draws 87.4 mW (SRAMs 58.9 mW,
with 1.5 mW counted for each), against 87.5 mW for the standard grade: the
function, clock and netlist are the same, and the shorter wires (280.9 mm in
all) save about as much as the denser placement costs. Leakage at TT is
1.07 mW. At 0.70 V this is 125 mA into VDD and out of VSS over 14 straps a
net instead of 15. The slice's own static drop is 12.8 mV on VDD (1.83%) and
7.2 mV on VSS (1.03%), 61% and 34% of its 3% budget. The VDD figure is at
the westmost SRAM (bank 0, low half), whose nearest VDD strap stands at
x = 11.826 um, past its east edge; in the standard layout that SRAM sat
under a strap. Power, current and drop come from sign-off run r27; the SRAM
figures rest on the typical-only view and are estimates.

Spare-cell base
---------------

Release 1.4 is release 1.1's layout with 40 islands of spare cells in its
free sites (specification, Spare-cell base). It is a drop-in for the
standard grade: its abstract and pin table equal release 1.1's line for
line below the generated-by line (``make check-spare-views``), every 1.1
cell keeps its place, and the clock tree, the chain table and the port
timing above stand as they are. What the chip takes again:

* the Liberty models in ``spare/views/`` (SS, TT, FF), written again from the
  base. The spares add leakage and nothing else, and the check of their port
  arcs against the flat base passes at every corner;
* the netlist, the SPEF and the GDS from ``make spare-handoff``;
* the island table and the spare list in ``spare/views/``.

The island table, ``mdp_slice_islands.csv``, gives each island's name and
region, its planned and placed point (the middle of its gates and ties),
the move between them, its cell count, the outline of its gates, its flop's
distance from the placed point, and its reach, the farthest routed distance
from a cell of the design that has this island as its nearest. The spare
list, ``mdp_slice_spares.csv``, gives every spare's name, island, cell,
place, orientation and the tie net on its inputs. ``make spare-islands``
writes both from the routed DEF and fails if an island misses a cell or a
tie, or if any cell of the design is more than 20 um from an island.

A metal-only change from the spares:

* Choose the island nearest the cells that the change touches; the table's
  reach bounds the wire to it. An island's cells can be combined with a
  neighbour's.
* Free each spare input that the change uses by cutting its branch of the
  island's tie net, and connect it to the design net. Inputs that the change
  leaves unused stay on their tie.
* Put a gate in front of the loads of a 1.1 net by moving those loads onto
  the gate's output in metal, as release 1.1 did with ``_08092_`` and
  ``_21270_``.
* Clock a spare flop from the nearest leaf net of the ungated tree
  (``clknet_leaf_*``, driven by a tree buffer with no clock gate above it),
  as release 1.1 clocked its flop. Connect ``SE`` to the scan enable net of
  the chain that it joins, and splice ``SI`` and ``QN`` into that chain at
  the link that the flop lengthens least, among the chains one flop shorter
  than the longest. The chain table then changes, and the patterns of that
  chain must be generated again.
* Route the changed nets only, and read the change's frozen check against
  the release 1.4 DEF with the base layers kept.

A metal-only change must not touch the base layers: the cells, their places
and orientations, the fill and decap cells and the taps, and every layer of
a cell up to its own M1 shapes. It may change routed wires and vias on M1 to
M7. The M8 and M9 grid is the chip's.

Release 1.5
-----------

Release 1.5 adds counter read-clear, bit 1 of configuration register 3, to
the spare-cell base in metal alone (specification, Metal-only change). It is
a drop-in for release 1.4: its abstract and pin table equal release 1.1's
line for line below the generated-by line (``make check-metal-views``), every
cell keeps its place, orientation and size, and the port timing above stands
as it is. The masks that change are M1 to M4 and the vias V1 to V3; the base
layers, M5 to M9 and V4 to V8 are those of release 1.4. ``make metal-layers``
lists them in ``mdp_slice_masks.txt`` of the hand-off, with the nets changed
on each layer.

What the chip takes again:

* the M1 to M4 and V1 to V3 masks from the GDS of ``make metal-layout``;
* the Liberty models in ``metal/views/`` (SS, TT, FF), written again from the
  change. The check of their port arcs against the flat layout passes at
  every corner;
* the netlist, the SPEF and the GDS from ``make metal-handoff``;
* the island table and the spare list in ``metal/views/``, which mark each
  spare used or free and name the nets of the used ones, so that the next
  change sees what is left. Islands cfg1 and col01 are in use;
* the chain table below. The unit's patterns for chain 10 must be generated
  again;
* register 3 in the unit controller's configuration software. Release 1.1
  ignores write data ``[15:1]`` of register 3, and on release 1.5 a 1 in
  bit 1 turns read-clear on. The unit controller must write bit 1 as 0 unless
  it wants read-clear, and bits ``[15:2]`` as 0 (interface, Counter
  read-clear).

The read-clear flop joins chain 10 at position 1, between
``u_port_regs.cmd_data[34]`` and
``column[0].u_column.lane[0].u_lane.byte_lane[0].product_high[10]``. Chain 10
grows from 427 to 428 flops a slice (1,708 to 1,712 a unit), its bit at
``e_scan_out[10]`` changes from inverted to true, and every flop behind
position 1 moves one place down the chain and changes its polarity. The other
fifteen chains are those of release 1.4.

.. list-table:: Chain lengths, release 1.5 (chain report of the metal-only change)
   :header-rows: 1

   * - chains
     - flops a slice
     - flops a unit
     - bit at ``e_scan_out`` of one slice
   * - 0 to 2, 9, 10
     - 428
     - 1,712
     - true
   * - 3 to 8, 11 to 15
     - 427
     - 1,708
     - inverted

Hand-off views
--------------

``make handoff`` writes the GDS, the abstract LEF, Liberty models at SS, TT
and FF, the netlist, the SPEF, the SDC of each mode and the pin table. The
Liberty models are written one corner per session, from constraints without
a driving cell on the clock, so that their arcs match the extracted macro.
The SDC of each mode is written out flat, sources no other file, and
references the register nearest the mean clock arrival of this layout. The
LEF, the models, the SDC and the pin table begin with one comment line that
says they are generated, and hold nothing that depends on the machine or the
build folder, so two builds of one layout give equal files. ``make
check-handoff`` reads them against the routed DEF, the netlist and the locked
limits.

The abstract, the three models and the pin table are also committed in
``views/``, and the port timing tables above are read from there. The
sign-off command holds each committed view equal to the one just built in
``build/views/``, so a change that moves the layout fails sign-off until
``make update-views`` copies the new views into ``views/``. The GDS, the
netlist, the SPEF and the SDC files are not committed.
