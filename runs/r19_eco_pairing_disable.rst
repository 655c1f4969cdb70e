r19: release 1.1 ECO on the 1.0 layout
=======================================

Release 1.1 adds issue control (configuration register 3, bit 0 pairing
disable) after release 1.0 went to chip integration. The change is a
functional ECO on the 1.0 routed database: the 1.0 sources stay as they are,
and the RTL, model and bench changes are patches in ``eco/`` applied to a
copy in ``build/eco/src``.

Start
-----

``make gds`` rebuilt the 1.0 layout twice, in a clean clone of the release
commit 3cc5957 and on main (6744410). Both wrote the same files:

::

  1ceb2505d6640627d78b0226514a1c4e539a81fcc8d34b75d3aef052a1a369a5  build/mdp_slice/6_final.def
  afafdc9621fcb2c4b1caab1b9e1a84dee96814109b61ac018cdd27886ecab950  build/mdp_slice/6_final.v

``eco/start.sha256`` holds the DEF's hash, and ``make eco-start`` (the first
step of ``make signoff``) fails unless the start equals it.

Where the change starts
-----------------------

The flat 1.0 netlist keeps register names only, so we found the nets of the
pairing logic by simulation in a scratch script: random register states,
biased so that two-vector groups meet in the queue, were evaluated through
the netlist's cells and compared with ``pair``, ``conflict`` and the
candidate terms of the RTL. One net, ``_08092_`` (the OR4 ``_35323_``), is
low exactly when the pending stage and the west register both hold a
two-vector group. It has three loads: the OR4 that gives ``~pair`` (buffered
out to the operand selects and clock-gate enables), the OA331 that gives
``n_credit[0]`` and the pending-valid term, and the inverter into the
conflict AND. Gating that one net holds pairing and conflicts off together,
so no cone of a changed register had to be copied.

The edit, in ``flow/eco_change.tcl``:

.. list-table::
   :header-rows: 1

   * - cell
     - function
   * - ``u_config.pair_disable$_DFFE_PP_`` (SDFHx1)
     - the issue-control bit, named as in the resynthesized patched RTL
   * - ``eco_issue_write_gate`` (AND4x1), ``eco_issue_write_inv`` (INVx1)
     - write of register 3: a selected CONFIG write with address 3
   * - ``eco_pair_disable_mux`` (OA221x2)
     - next state: write data bit 0 on a write, else the bit; 0 in reset
   * - ``eco_pair_disable_inv`` (INVx1)
     - the bit in true polarity
   * - ``eco_pairing_gate`` (OR2x2)
     - ``_08092_`` or the bit, in place of ``_08092_`` at its three loads
   * - ``eco_read_value_gate`` (AO31x2)
     - read value bit 0 or (address 3 and the bit), into
       ``u_config.read_data_e2[0]``

No start cell is removed. The gate goes in front of the loads of
``_08092_`` and the read-value gate in front of the read flop, so the OR4 and
the AO332 that drove them keep their function and stay; a smaller edit would
have to fold the bit into those cells, which would change their cones.

Before the layout stage, the same scratch simulation compared every
register's next state, every clock-gate enable and every SRAM input of the
edited netlist with the netlist synthesized from the patched RTL: 434 points
differed before the edit and none after it, over three seeds of 512 patterns.

Targets
-------

The goals were set from this edit before the ECO stage was first run:

* cells added: seven (one flop, six gates), and at most four more if a repair
  round opened on the new paths, so 7 to 11;
* cells removed and cells moved: none, since no cell is taken out and every
  start cell stays locked;
* nets routed again: the seven new nets, the eight start nets whose pins
  change (``_08092_``, ``_08752_``, ``_08755_``, ``net94``, ``_21267_``,
  ``_31474_``, ``_06770_``, ``_21270_``), the scan link that the flop splits,
  the scan-enable net and the clock leaf, so 18, and up to two more for each
  repair buffer, so 18 to 26;
* cells resized is recorded with no bound.

ECO stage
---------

The stage reads ``build/mdp_slice/6_final.odb`` and saves a database after
each step (``7_1_edit`` to ``7_6_fill``); the 1.0 final stage then writes the
ECO's ``6_final`` files. Its report (``build/eco/layout/reports/7_eco.txt``):

::

  routed: setup 25.25 ps, hold 12.16 ps; targets setup 25.0 ps, hold 12.0 ps
  no repair round: the routed change meets the targets
  fill and decap: 606 removed and 604 placed again in the window (6.80 44.44) to (17.12 56.54) um
  cells added: 7
  cells removed: 0
  cells moved: 0
  cells resized: 0
  nets routed again: 18
  scan: chain 9 between u_port_regs.next_inst_idx\[1\]$_DFF_P_ and column\[0\].u_column.lane\[1\].u_lane.byte_lane\[0\].product_low\[8\]$_DFF_P_, 0.54 um longer
  clock: clknet_leaf_78_clk from clkbuf_leaf_78_clk, 1.13 um away

* Scan: the flop joins one chain, so the other fifteen chains and their
  patterns stay as they are. Only chains 3 to 15 (427 flops) could take it,
  so that the chains stay within one flop of each other (428 and 427). Chain
  9 had the link that the flop lengthens least. It grows to 428 flops, its
  output turns from inverted to true, and every flop behind position 13
  moves one place.
* Clock: the nearest leaf buffer of the ungated tree drives 1.13 um away;
  the flop is one more sink on its net.
* Routing: the detailed router reported no violation, and the DEF differs
  from the start in the wiring of exactly the 18 nets, on M1 to M4
  (``make eco-layers``: 62, 264, 145 and 13 route statements added or
  removed). M5 to M7, the grid and the clock tree's wiring are unchanged.
* Timing on the router's timer is the start's (setup +25.25 ps, hold
  +12.16 ps), so no repair round opened. The OR2 took the pairing path's
  setup slack at SS from 169.9 to 136.3 ps (``u_port_regs.cmd_data[0]`` to
  ``column[3]...half[1].operand[14]``). The new flop's worst setup path has
  211.0 ps, and its hold paths at FF have 14.4 ps (the scan link into chain
  9's next flop) and 47.4 ps (into its D pin).
* The first trial named two cells like their output nets
  (``eco_issue_write``, ``eco_read_value``), which the sign-off command's
  netlist reader refused; the cells were renamed. A first window of 8 um
  around the connected cells took out 2,253 fill cells; 2 um served.

Repair round
------------

The round never opened on the change, so after the release it was run once
in a scratch folder with the hold target raised to 14 ps
(``ECO_HOLD_TARGET=14``), which the 1.0 layout itself misses. That trial
found two faults, mended in the stage:

* The chain report traced scan links through at most three buffers, and
  hold repair put a fourth on ``w_scan_in[3]``, so the stage stopped
  ("chain 3 splits or ends after position 0"). It now follows buffers and
  inverters to any depth.
* Start cells were locked only around the detailed placer, and repair
  legalizes its own buffers, so it moved 2,353 start cells and resized 41.
  The start cells are now locked before repair.

With the locks in place the same trial moved and resized no start cell, but
its 368 hold buffers found sites only in the fill window and far beyond it,
and setup fell to -3.7 ps. A round therefore serves a few endpoints of the
change, not a repair of the whole block. The ECO stage on the real change
still gives the same layout (DEF and netlist sha256 as in r20) and the same
chain report.

Results
-------

Full sign-off run of the ECO configuration on this layout (commit 97298cf,
``signoff run signoff/mdp_slice_eco.toml --record``, four jobs, 35 minutes):

::

  PASS  frozen       7 of 7 items passed, 281 s
  PASS  equiv        6 of 6 items passed, 382 s
  PASS  rtl          7 of 7 items passed, 1336 s
  PASS  slack        36 of 36 items passed, 524 s
  PASS  faults       9 of 9 items passed, 134 s
  ERROR goals        9 of 10 items passed, 0 s
          error cells_resized: cells_resized is already a figure; give the formula another name
  N/A   record       14 figures were written to runs/signoff.csv, not compared
  figures: ... synth_cells=30302 die_area_um2=13479 cell_area_um2=5631.1 power_mw=87.547
           setup_slack_ns=0.031549 hold_slack_ns=0.011935 ...
  SIGNOFF FAIL mdp_slice-eco (not signed off): 30 passed; failed: goals; not applicable: antenna, levels, record

Every other check passed. The one error was ours: a goal on
``cells_resized``, meant only to record it, repeated a figure that the
frozen check already records (0), and the configuration now leaves it out.
The four goals on the ECO's counts passed (7 cells added, 0 removed, 0
moved, 18 nets). Frozen kept ports, pins, pin order, outline, placement and
the clock tree with the one listed new sink. Equivalence with the
resynthesized patched RTL proved 6,836 registers, 487 outputs and 1,152
SRAM inputs; the RTL check proved 6,595 registers and left 241 dot-product
registers to 64 random runs of 20,000 cycles, as on 1.0. The bench passed
11 runs, coverage 100% of lines and branches, mutants 29 of 30 and 19 of 20
(the two 1.0 survivors), and all nine planted faults were caught, the
ignored pairing bit by the bench.

.. list-table::
   :header-rows: 1

   * - figure
     - 1.0 (r16, r17)
     - 1.1 ECO
   * - setup, func, SS
     - +31.5 ps
     - +31.5 ps
   * - hold, func, FF
     - +12.5 ps
     - +11.9 ps (``n_op_data[570]`` to ``column[3]...north_operand[90]``)
   * - setup, shift, SS
     - +1,531 ps
     - +1,532 ps
   * - clock insertion, skew at SS (own check)
     - 149.4 to 211.2 ps, 61.8 ps
     - 149.4 to 211.2 ps, 61.8 ps
   * - static IR drop, VDD and VSS
     - 1.25%, 1.23%
     - 1.25%, 1.23%
   * - power at TT, workload
     - 87.5 mW
     - 87.5 mW
   * - cells after synthesis (of the RTL in use)
     - 30,192
     - 30,302 (the patched RTL resynthesized; the layout holds 1.0's cells
       and seven more)
   * - cell area
     - 5,630.0 um2
     - 5,631.1 um2
   * - DRC, LVS, routing
     - 0
     - 0

The own checks on the ECO layout all passed (``make eco-project-checks``):
clock insertion and skew as above, SLVT 6.4%, port structure, scan shift of
all 16 chains with chain 9 at 428 flops and a true output, Liberty arcs
against the flat ECO layout within 1.1 ps, two abutted slices at every corner
(setup +364.7 ps, hold +107.6 ps at FF), the ECO views as the chip reads
them (62 items), the abstract and pin table equal to 1.0's below their first
line, the reset X check and the model's 238 known answers on the patched
copy.

The models' leakage rose by 10.8 nW at SS, 0.8 nW at TT and 0.6 nW at FF.
The hold figure moved from +12.5 to +11.9 ps on the same path in both, a
north input (``n_op_data[570]`` to ``column[3]...north_operand[90]``) far
from the change. The sign-off command times each input from the clock
arrival at a reference register near the mean register arrival, and the new
sink moved that choice from ``column[2]...lane[1].source[22]`` to
``column[3]...product_high[3]``, whose clock arrives 0.5 ps earlier at FF.
The path's input delay went from 98.5 to 98.0 ps and its slack by the same
amount (``--only slack`` on the 1.0 layout with today's sign-off command read
+12.5 ps on it again). No cell or wire of that path changed.

Not run or open
---------------

* The goals check errored in this run on our goal, as above; the release run
  repeats it with the mended configuration.
* The hand-off views other than the abstract and the pin table (models,
  netlist, SPEF, GDS) changed, and integration takes them again.
