r24: fast grade sign-off with hold buffers out of the SRAM channels
===================================================================

The trial of r23 met both aims, so the fast grade needed no RTL change and
no timing lever beyond synthesis at 842 ps. One flow change went in before
the sign-off: the SRAM channel rule for hold buffers (commit 816e205, set in
``fast/settings.tcl``). After each hold repair, a hold buffer in an SRAM
channel stays only where it serves an SRAM input or a cell of that channel,
and any other moves out to the middle of its loads and is legalized again.
The standard grade leaves the rule off, and ``make gds`` and ``make
eco-layout`` gave the 1.0 and 1.1 DEFs byte for byte (1ceb2505... and
239572e8...). The fast layout was built twice, in ``build/fast`` and in a
scratch folder, and both gave the same DEF (4799a142...).

Hold buffers in the channels
----------------------------

The flow's reports of the fast layout (``reports/*_channel_hold.txt``):

.. list-table::
   :header-rows: 1

   * - stage
     - toward SRAM inputs
     - toward cells of the channel
     - toward other cells, found
     - left after the moves
   * - clock tree
     - 162
     - 446
     - 1
     - 0
   * - routing
     - 178
     - 686
     - 1
     - 0
   * - repair round
     - 178
     - 789
     - 0
     - 0
   * - final
     - 178
     - 789
     - 0
     -

The first version moved each buffer once, and legalization put one buffer of
the repair round back into a channel, so the rule now legalizes after each
move and puts a buffer that came back above its channel (two rounds at the
clock tree). The channels' own cells are the accumulators, whose registers
stand there by the floorplan, so their hold buffers stay beside them.

Flow figures
------------

.. list-table::
   :header-rows: 1

   * - figure
     - trial (r23)
     - with the channel rule
   * - router's timer, routed, setup and hold
     - +10.2, +6.2 ps
     - +9.0, +6.8 ps
   * - repair round
     - 631 cells, 1,271 nets
     - 648 cells, 1,304 nets
   * - router's timer after repair
     - +25.3, +12.0 ps
     - +25.5, +11.8 ps
   * - global-route overflow after routing
     - 4 tracks, fill band
     - 3 tracks, fill band, 0 in the columns

Sign-off
--------

``signoff run signoff/mdp_slice_fast.toml --record`` on commit f630906 with
the views of 736f15b: SIGNOFF PASS mdp_slice_fast, 31 checks passed, antenna,
levels and record not applicable (the kit has no antenna rules, the slice
holds no hardened block, and this run wrote the record). The run took 47
minutes beside CI and the own checks.

.. list-table::
   :header-rows: 1

   * - figure
     - fast grade (842 ps)
     - release 1.1 (941 ps)
   * - setup, func, SS
     - +32.9 ps
     - +31.5 ps
   * - hold, func, FF
     - +11.6 ps
     - +11.9 ps
   * - setup and hold, shift
     - +1,532 ps (SS), +11.6 ps (FF)
     - +1,532 ps, +11.9 ps
   * - hold into the SRAM inputs, FF
     - +15.9 ps
     - +15.9 ps
   * - clock insertion and skew, SS (own check)
     - 149.2 to 219.1 ps, 69.9 ps
     - 149.4 to 211.2 ps, 61.8 ps
   * - SLVT share of cells (own check)
     - 6.5%
     - 6.4%
   * - cells after synthesis, cell area at sign-off
     - 31,245, 5,719.7 um2
     - 30,302, 5,631 um2
   * - utilization, final
     - 58.3%
     - 57.6%
   * - static IR drop, VDD and VSS
     - 1.31%, 1.29%
     - 1.25%, 1.23%
   * - power at TT, bench workload
     - 96.9 mW (SRAMs 64.3 mW)
     - 87.5 mW (SRAMs 58.9 mW)
   * - DRC, LVS, routing
     - 0 violations
     - 0 violations
   * - coverage, mutants
     - 100%; 29 of 30 and 19 of 20
     - the same
   * - faults
     - 12 of 12 caught
     - 9 of 9

The frozen check held ports, pins, pin order and outline to the rebuilt 1.1
layout. The sign-off command proved the final netlist equal to the
synthesized one, and its RTL check proved 5,505 of 6,836 registers' next
states equal to the 1.1 RTL and left 1,331 of 22,147 compare points, E3
product registers among them, to 64 random runs of 20,000 cycles, which
found no difference (1.1: 241 points). The equivalence check of the team's
flow then proved the final netlist equal to the 1.1 RTL outright in 27 s
(``make fast-equiv-final``, now a step of ``make signoff-fast``). Gate
simulation passed every bench run on both netlists from four starts. Power
rises by 9.4 mW (10.7%), close to the clock ratio of 941/842 = 1.118 on the
dynamic part; leakage is 1.08 mW.

Worst setup path at SS, E4 dot sum (``build/signoff/mdp_slice_fast/timing/func/SS/setup.rpt``):

::

  Startpoint: column[3].u_column.lane[1].u_lane.byte_lane[1].product_low[6]$_DFF_P_
  Endpoint: column[3].u_column.lane[1].u_lane.dot[18]$_DFF_P_
    0.1916 ^ ...product_low[6]$_DFF_P_/CLK
    0.2764 v ...product_low[6]$_DFF_P_/QN
    0.3109 ^ _44930_/CON (FAx1_ASAP7_75t_L)
    ...      eight more full adders and 13 other cells
    0.9133 ^ ...u_lane.dot[18]$_DFF_P_/D
    0.9462   data required time (capture clock 0.9945, uncertainty -0.028, CRPR +0.011, setup -0.032)
    0.0329   slack (MET)

Worst hold path at FF, a scan link inside the accumulator's result register:

::

  Startpoint: column[2].u_column.bank[2].u_bank_acc.result[17]$_DFF_P_
  Endpoint: column[2].u_column.bank[2].u_bank_acc.result[27]$_DFF_P_ (SI)
    0.0981 ^ ...result[17]$_DFF_P_/CLK
    0.1284 v ...result[27]$_DFF_P_/SI
    0.1168   data required time (capture clock 0.1143, uncertainty +0.010, CRPR -0.015, hold +0.008)
    0.0116   slack (MET)

The setup groups ranked on this run's facts: product_low to dot +32.9 ps,
product_high to dot +33.0, operand to product_high +33.7, operand to
product_low +34.9, source to product_low +39.5, ``loop_select`` to
``result`` +40.3, ``n_op_valid`` to ``north_operand`` +45.3 and ``result`` to
``result`` +48.0 ps.

Own checks
----------

``make fast-project-checks`` on the same layout passed every step:

* clock tree 149.2 to 219.1 ps, skew 69.9 ps (limit 80); SLVT 6.5%; every
  west and east port straight to or from a flop; scan shift through all
  sixteen chains (chains 0 to 3 of 428 flops, output true; 4 to 15 of 427,
  inverted), 872 shift cycles;
* Liberty port arcs within 1.1 ps of the extracted macro at SS, TT and FF;
  abutment by models at 842 ps, setup +278.8 ps at SS and hold +104.4 ps at
  FF across the boundary; views as the chip reads them, 62 items, with the
  fast budgets on 1,518 ports;
* the drop-in check: the abstract equals release 1.0's in all 12,297 lines
  below the note, and the pin table equals release 1.0's in every geometry,
  driver, load and shift column on 1,519 ports, with the fast func budgets;
* flat timing of two abutted slices from the netlist and SPEF at 842 ps:
  every corner passes, setup +4.5 ps at SS inside the pair, crossing +279.3
  ps, hold +11.8 ps at FF, equal to the slice alone;
* reset X check (control outputs known 42 cycles after an 8-cycle reset) and
  model test (238 checks).

The flat check reads setup inside the pair 21.0 ps worse at SS than the
slice alone, on the accumulator path from ``result[8]`` to ``result[31]``.
A scratch session on the same pair showed that the router's timer gives the
full adder and majority cells of that path larger delays inside the pair at
equal input slew and load (FAx1 50.8 against 35.7 ps), while OpenSTA on the
same pair gives the slice's delays and +44.4 ps (tools/README.rst, Known
differences). The gap is the timer's, and the sign-off command times the
slice with OpenROAD.

Not run here: DRC beyond the sign-off command's 36 windows, EM, dynamic IR,
SI and ATPG.
