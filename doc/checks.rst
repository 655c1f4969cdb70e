Project checks
==============

The sign-off command judges most of the block. The checks below cover the
targets that it does not measure, and run in ``make project-checks`` (all of
them) and ``make ci`` (the floorplan check). Each exits non-zero on a miss and
on anything it cannot read, and each was seen to fail on a damaged input
before it was trusted. The figures are those of run r11 on the layout, and
of run r13 for the model.

.. list-table::
   :header-rows: 1
   :widths: 16 30 22 32

   * - check
     - what it holds
     - result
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
       (24 faults), and a port buffer swapped for an AND gate. A planted
       fault covers it now
   * - ``check-scan``
     - shift through all sixteen chains of the routed netlist at 4 ns,
       with the inverting scan flops; chain lengths and every stored bit
     - 16 chains of 427 and 428
     - a netlist with one flop skipped in chain 7, and a chain report with
       two positions swapped. One look at the contents missed such a swap
       whenever both flops expected the same bit, so the contents are
       compared after 16 shifts since r14
   * - ``check-views``
     - every port arc of the Liberty models at SS, TT and FF within 10 ps of
       the extracted macro timed flat at the same corner
     - worst 0.9 ps
     - a model with 20 ps added to one setup table, and one with a hold arc
       removed. The first is now a planted fault
   * - ``check-abutment``
     - two slices abutted east to west, timed with the models alone at
       every corner, with slews and loads inside the models' limits
     - setup 353.7 ps, hold 104.6 ps at worst
     - a model with 700 ps added to one setup arc, one with a hold arc
       removed, and one with a tightened slew limit. A planted fault with
       a longer hold arc covers it now
   * - ``check-handoff``
     - the views as the chip reads them. LEF: a block of the die's size,
       every signal pin on the side, layer and offset of the routed DEF,
       west and east twins identical, none south, supplies on M7 only,
       obstructions on M1 to M7 that leave each pin reachable, nothing on M8
       or M9. Liberty at each corner: one clock pin, setup and hold on every
       input, clock-to-output on every output, capacitances, the die's area,
       leakage, the same pins and arcs at all three corners. SDC of each
       mode: self-contained, no machine path, the locked period and
       budgets. Pin table: every port once, agreeing with the LEF and the
       limits
     - 59 items pass
     - a LEF with ``e_fill_data[0]`` moved by 0.256 um (a planted fault), a
       model with a hold arc removed, an SDC with a ``source`` line, a pin
       table with a row missing, an M8 shape, a north obstruction that shuts
       388 pins in, and a cut-off LEF
   * - ``xcheck``
     - four-state reset: no control output unknown after an 8-cycle reset
     - pass
     - the same run with no reset cycle
   * - ``model-test``
     - the reference model against known answers typed from the
       specification
     - 208 checks pass
     - one corrupted lane sum, and separately one corrupted stream value;
       a model that writes the array 4 or 6 edges after issue instead of 5
       (the reset's write edge)

Planted faults
--------------

Twelve of these damaged inputs are planted again on every full sign-off run,
as the sign-off configuration's faults, and each must make its check fail:

* the RTL with ``n_credit`` one edge late, and with commands accepted in
  reset (testbench);
* the model writing the array one edge early (``model-test``);
* the reset check with no reset cycle (``xcheck``);
* the routed netlist with every RVT cell turned SLVT (``check-vt``);
* one leaf clock net with 200 times its resistance (``check-clock``);
* positions 10 and 11 of chain 7 swapped in the chain report
  (``check-scan``);
* ``e_fill_data[0]`` moved by 0.256 um at placement (``check-floorplan``);
* the routed netlist with the port buffers of ``w_fill_data[0]`` driving an
  AND gate input in place of their flop (``check-ports``);
* the SS model with one setup table of ``w_cmd_valid`` 20 ps longer
  (``check-views``);
* the FF model with the hold arc of ``w_fill_data[281]``, the west input
  with the least hold slack, 200 ps longer (``check-abutment``);
* the abstract LEF with ``e_fill_data[0]`` moved up by 0.256 um
  (``check-handoff``).

The damage scripts and patches are in ``tests/faults/``. Make is told not to
remake a damaged layout result from its inputs. For the two model faults it
is also told not to remake any model or the routed copy of the layout,
because a change to the view scripts would otherwise rebuild the models over
the damage.

Scan output
-----------

The testbench does not check ``e_scan_out``. The RTL ties it low, because
the chains exist only in the netlist, where the scan flops are swapped in
after the floorplan and stitched after placement. ``check-scan`` shifts all
sixteen chains of the routed netlist from ``w_scan_in`` to ``e_scan_out``
instead. The sign-off configuration lists the scan outputs as ports
inserted at layout, with ``n_scan_en`` held at 0 where the netlist is
compared with the RTL.

Bench checks
------------

The testbench compares every output in every cycle with the reference model,
and the sign-off command runs it and draws mutants against it. Checks added
to it since r11 were run on damaged copies of the RTL, built with the same
bench, before they were trusted:

.. list-table::
   :header-rows: 1
   :widths: 30 35 35

   * - check
     - damaged RTL
     - result
   * - ``credits`` run: exactly 800 groups per 1,000 cycles with 4 credits
       and a registered count
     - ``n_credit`` one edge late
     - 667 groups per 1,000 cycles, run fails (``n_credit`` compares
       switched off)
   * - ``config`` run: register reads and extracts at every spacing
     - register reads returning at E5
     - ``n_ext_valid`` mismatch
   * - ``config`` run: context disable at every distance
     - the enable read one edge after issue
     - ``n_ext_data`` mismatch on the next extract of the row
   * - ``reset`` run: dropped commands with operands, then a DOT on the
       kept operands
     - commands accepted in reset (a surviving mutant of r11)
     - ``n_ext_data`` mismatch
   * - ``reset`` run: one-cycle resets with groups in flight
     - bank 0's E3 valid without reset (a surviving mutant of r11)
     - ``n_ext_data`` mismatch
   * - any run: no mismatch at all by the end, whatever ``+max_errors``
     - none; the model with array writes at issue + 4, with
       ``+max_errors=1000``
     - 39 mismatches, run fails (it printed BENCH PASS before)

Release 1.1
-----------

The ECO stage leaves its results in ``build/eco/layout`` with the file set of
the 1.0 layout folder, its chain report included. We run the same checks on
them through the 1.0 rules, which take the ECO's folders as make variables,
and keep every result under ``build/eco``:

.. list-table::
   :header-rows: 1
   :widths: 30 70

   * - target
     - runs
   * - ``eco-own-checks``
     - ``check-clock``, ``check-vt``, ``check-ports`` and ``check-scan`` on
       the ECO layout (also one at a time as ``eco-check-clock`` and so on)
   * - ``eco-handoff``
     - the abstract, the SS, TT and FF models, the func and shift SDCs, the
       pin table and the hand-off folder, each view with the note of
       ``make eco-handoff``
   * - ``eco-check-views``, ``eco-check-abutment``, ``eco-check-handoff``
     - the 1.0 checks of the same names on the ECO's views
   * - ``check-eco-views``
     - the ECO's abstract and pin table against the committed 1.0 ones
   * - ``eco-xcheck``, ``eco-model-test``
     - the reset check and the model's known answers on the patched copy in
       ``build/eco/src``
   * - ``eco-project-checks``
     - all of the above, each step run even when another fails
   * - ``update-eco-views``
     - copies the ECO's committed views to ``eco/views``

Every ``eco-`` target holds the ECO layout's results with ``-o``, so it reads
them as they stand and never starts the ECO stage, whichever folder
``ECO_LAYOUT_DIR`` names. ``check-scan`` and ``check-ports`` read the chain
lengths and output polarities from the ECO's chain report, so the chain that
grows from 427 to 428 flops and changes polarity at ``e_scan_out`` needs no
change to them.

The ECO moves no port and keeps the outline, so ``check-eco-views`` holds
the ECO's ``mdp_slice.lef`` and ``mdp_slice_pins.csv`` to the committed
``views/`` copies line for line, the generated-by line aside. It prints every
line that differs with the pin it belongs to, and fails on any difference, on
a missing file and on a file without the note. It was seen to fail on a copy
of the abstract with ``e_fill_data[0]`` moved up by 0.256 um:

.. code-block:: text

     committed line 546 (PIN e_fill_data[0]): RECT  163.814 1.088 164.214 1.12 ;
     built     line 546 (PIN e_fill_data[0]): RECT  163.814 1.344 164.214 1.376 ;
   FAIL mdp_slice.lef differs from the committed view in 1 of its 12297 lines (1 of 12297 built)
   pass mdp_slice_pins.csv: 1520 lines equal
   FAIL

It also failed on a pin table with the offset of ``e_fill_data[0]`` changed,
on a file without its first line and on a missing file.

The ECO's results did not exist when these targets were written, so they
were run on a copy of the 1.0 results standing in for them
(``ECO_LAYOUT_DIR`` and ``ECO_OUT_DIR`` name the folders). Every check passed
with the 1.0 figures, and the views matched the 1.0 views below their first
line. The reset check and the model test ran on the patched RTL and the
unpatched model and bench of that time. On the ECO layout itself (run r19)
every one of these targets passed, with chain 9 at 428 flops and a true
output, and the abstract and pin table equal to 1.0's below their first line.

The ECO's sign-off configuration plants the damaged inputs of the 1.0 list in
the ECO's own files: the routed netlist turned SLVT, the slow clock leaf, the
swapped chain positions, the port fed to an AND gate, the late setup arc, the
long hold arc and the moved LEF pin. One more moves the same LEF pin for
``check-eco-views``, and a ninth, a patch of the patched copy that ignores the
pairing-disable bit, must fail the bench. The faults check caught all nine on
the ECO layout in r19. Make passes no ``-o`` on to the recursive call behind
each ``eco-`` target, so a fault on a view names the views and the routed
copy to hold in ``ECO_HOLD`` instead. On the stand-in all eight were caught.

Flat abutment
-------------

``check-abutment`` times the pair through the Liberty models. ``make
check-flat-abutment`` times the same pair from the routed netlist and its
extracted SPEF instead, one router session per corner: setup at SS, hold at FF
and both at TT. ``make eco-check-flat-abutment`` runs it on the ECO layout and
is part of ``eco-project-checks``. The wrapper is the one of
``check-abutment`` (``write_pair`` in ``flow/views_procs.tcl``), and the
constraints are ``constraints/abutment.sdc``, so the outer ports stay
unconstrained and the scan enable is not cased.

The netlist is read once for both slices and the SPEF once for each, under
``west`` and ``east``. A net that ends at a slice port is then only half
joined to its driver, because its other half lies in the other slice or at the
pair's port. The script therefore writes those 2,665 nets again at the pair's
level from both slices' SPEF, with the two touching port nodes made one node
and coupling capacitance grounded, and reads that file last. The clock port
feeds both slices' clock nets.

The check fails on any negative slack, on a loaded net without parasitics, on
a worst path of the pair that lies in none of the three groups below, on a
group without a timed path and on a run that does not end with its pass line.
The groups are paths that start and end in one slice (inside), and paths from
the west slice into the east slice (crossing). The same session then links one
slice alone with its own SPEF and the same constraints, which gives the figure
that the inside group is compared with.

On the ECO layout every corner passed, each in about 10 s with 4 threads
(slacks in ps):

.. list-table::
   :header-rows: 1

   * - corner
     - check
     - pair
     - crossing
     - inside
     - slice alone
     - sign-off, slice alone
   * - SS
     - setup
     - 18.7
     - 365.2
     - 18.7
     - 25.3
     - 31.5
   * - TT
     - setup
     - 277.9
     - 553.9
     - 277.9
     - 287.6
     - 191.7
   * - TT
     - hold
     - 20.2
     - 150.8
     - 20.2
     - 20.2
     - 20.1
   * - FF
     - hold
     - 13.0
     - 107.7
     - 13.0
     - 13.0
     - 11.9

Hold inside the pair equals hold of the slice alone. Setup inside the pair is
6.6 ps worse at SS and 9.7 ps at TT. On the worst SS path the extra delay sits
in three full-adder carry stages of the adder chain, which read 10 to 12 ps
slower each at the same load and input slew. We have not found the cause.
The worst paths inside the pair run through the accumulators' adders
(``result[17]`` to ``result[31]`` at SS, ``loop_select`` to ``result[30]`` at
TT), whose cells ``tools/README.rst`` (Known differences) lists as read about
13 ps slower by the router's timer once constants are set; whether that is
the cause here was not shown. Sign-off's TT setup figure for the slice alone
is lower for another reason: its worst TT path is an input (``n_op_valid``)
timed against the port budget, and ``abutment.sdc`` leaves the outer ports
unconstrained.
The crossing paths are the fill bus registers, with the same margins as the
models give in ``check-abutment``.

The check was seen to fail on two damaged copies of the ECO SPEF, run with
``CHECK_INPUT_DIR`` naming a folder that holds the copy beside the netlist.
With the net of ``e_inst_idx[1]`` removed, the link net lost its west half:

.. code-block:: text

   FAIL ss west/output3729/Y drives a net without parasitics
   FAIL ss 1 loaded nets without parasitics

With the net ``_00001_`` removed, both slices lost it and every corner
reported ``2 loaded nets without parasitics``. In both cases the router then
also refused to time the nets without parasitics, so each corner ended without
its pass line and the check printed ``FAIL: flat abutment``.

Fast grade
----------

The 1.1875 GHz grade is a second hard macro of the same function at 842 ps.
Its layout lies in ``build/fast/layout``, its constraints in
``fast/constraints`` and its locked limits in
``signoff/mdp_slice_fast.limits.toml``, where the func port budgets are
shares of the period (55% in and 45% out at the west and east, 50% in and
45% out at the north). The checks and views of the standard grade take the
grade's constraint folder as ``VIEWS_SDC_DIR`` and ``CHECK_SDC_DIR`` and its
limits as ``VIEWS_LIMITS``. ``grades.mk`` sets them with the grade's
folders, so each ``eco-`` target of release 1.1 has a ``fast-`` twin that
writes under ``build/fast`` (``fast-handoff``, ``fast-own-checks``,
``fast-check-flat-abutment`` and so on), and ``make fast-project-checks``
runs them all. The reset check and the model test run on the grade's copy of
the RTL in ``build/fast/src``. As with the ECO, every call holds the layout's
results with ``-o``, and ``FAST_LAYOUT_DIR`` and ``FAST_OUT_DIR`` may name a
stand-in layout and a folder for its results.

The grade must be a drop-in for the release 1.0 macro. ``make
check-fast-views`` runs ``scripts/check_drop_in.py``, which holds the
grade's abstract to ``views/mdp_slice.lef`` line for line below the note,
and its pin table to ``views/mdp_slice_pins.csv`` in the port order and in
every column but the func budgets. Those must be the grade's own, computed
from its limits, so a west input reads 0.463 ns where 1.0 has 0.518 ns. The
script prints one line per item with its counts and fails on any difference
and on a file that it cannot read.

We ran every target on the 1.1 ECO layout as a stand-in first, and then on
the grade's own layout (the trial layout of r23 at first; the figures below
are those of the signed-off layout of r24):

.. list-table::
   :header-rows: 1
   :widths: 28 36 36

   * - target
     - 1.1 ECO layout at 842 ps
     - fast layout
   * - ``fast-check-clock``
     - 149.4 to 211.2 ps, skew 61.8 ps
     - 149.2 to 219.1 ps, skew 69.9 ps
   * - ``fast-check-vt``
     - SLVT 6.4%
     - SLVT 6.5%
   * - ``fast-check-ports``, ``fast-check-scan``
     - pass
     - pass
   * - ``fast-check-flat-abutment``
     - fails, SS setup -80.3 ps inside a slice
     - SS setup 4.5 ps inside the pair (router's timer), FF hold 11.8 ps
   * - ``fast-check-views``
     - worst 1.1 ps
     - worst 1.1 ps
   * - ``fast-check-abutment``
     - setup 265.7 ps, hold 107.6 ps
     - setup 278.8 ps, hold 104.4 ps
   * - ``fast-check-handoff``
     - 62 items pass
     - 62 items pass
   * - ``check-fast-views``
     - 15 items pass
     - 15 items pass
   * - ``fast-xcheck``, ``fast-model-test``
     - pass, 238 model checks
     - pass, 238 model checks

The ECO layout was closed at 941 ps, so its miss at 842 ps is expected. The
faults of the ECO list were planted again in the grade's files, with a
damaged copy of the SPEF for the flat abutment (the parasitics of
``e_inst_idx[1]`` removed) and three damages for the drop-in check: the
abstract with ``e_fill_data[0]`` moved up by 0.256 um, the pin table with
the same move, and the func budgets of ``w_cmd_valid`` copied from the 1.0
table. Each of the eleven failed its check on the fast layout, and the ten
besides the flat abutment also failed on the stand-in, for example:

.. code-block:: text

   FAIL mdp_slice_pins.csv offset_um: 1518 of 1519 committed ports equal (e_fill_data[0] '1.360' against '1.104')
   FAIL mdp_slice_pins.csv func_max_ns: 1518 of 1519 ports hold the budget of mdp_slice_fast.limits.toml, period 0.842 ns (w_cmd_valid 0.518 against 0.4631)

Compact derivative
------------------

The compact derivative runs the same rules as the fast grade: both are
instances of one template in ``grades.mk``, so each ``fast-`` target has a
``compact-`` twin that writes under ``build/compact`` and reads the
derivative's constraints (``compact/constraints``, which source the
standard ones) and its locked limits (``signoff/mdp_slice_compact.limits.toml``).
``make compact-project-checks`` runs them all, and ``COMPACT_LAYOUT_DIR``
and ``COMPACT_OUT_DIR`` may name a stand-in layout and a folder for its
results. The derivative also commits its mode SDCs in ``compact/views/``.

Its abstract cannot equal release 1.0's, since the outline, the north pin
offsets and the supply pins differ. ``make check-compact-views`` runs
``scripts/check_compact_pins.py`` instead, which holds the pin table to
``views/mdp_slice_pins.csv`` in port order, names, directions, edges,
layers, widths, depths, drivers, loads and every budget column (the func
budgets against the derivative's limits as well), and every west and east
offset to 0.001 um. For the north edge it requires ``clk`` within 2.0 um of
the middle, every bit of lane j over column j of the core (four columns of
38.367 um from x = 1.026 um), the six control ports over column 0, the pins
of each layer in release 1.0's order, and no pin on the south edge. It reads
the die from the abstract, holds its area to the limits' die area goal, and
checks that every signal pin of the abstract agrees with its table row.

The check passed on a stand-in (release 1.0's table and abstract with the
north offsets mapped into the compact columns) and failed on the stand-in
with ``w_fill_data[0]`` moved up by 0.256 um, with ``n_op_data[320]`` (lane
2) moved onto the offset of ``n_op_data[160]`` in column 1, and on release
1.0's own views, whose die is outside the goal. The first two are planted
faults of the configuration:

.. code-block:: text

   FAIL west offsets: 371 of 372 committed west pins at their 1.0 offset, 0 added (w_fill_data[0] 1.360 against 1.104)
   FAIL north lanes: 767 of 768 lane bits over their own column, 4 columns of 38.367 um from 1.026 um, 0 north pins of no lane (n_op_data[320] at 40.451 outside column 2 77.760 to 116.127)

The other nine faults are the fast grade's, planted in the derivative's
files. The floorplan check holds placement to the derivative's planned
61.7%, -1.5 to +4 points; with a planned figure of 55% it fails on the same
placement (r27). The figures on the compact layout are in run r27.

Spare-cell base
---------------

The base of release 1.4 runs the release 1.1 rules on its own folders: each
``spare-`` check target calls its ``eco-`` twin with ``build/spare`` in
place of ``build/eco``, and ``make spare-project-checks`` runs them all with
the checks below. Two shared checks learned about spares, and three checks
are the base's own:

.. list-table::
   :header-rows: 1
   :widths: 16 30 22 32

   * - check
     - what it holds
     - result
     - seen to fail on
   * - ``check-clock``
     - as before, and every clock pin of a flop named ``spare_*`` must sit
       on a net driven by a tie-low cell; those pins are left out of the
       sinks and counted
     - 40 spare clock pins held low, the rest as release 1.1
     - the base with ``spare_cfg0_sdff_0/CLK`` cut off its tie net
       (floats), and with the clocked flop ``u_issue.north_valid`` renamed
       into the prefix (not a tie-low net)
   * - ``check-floorplan``
     - as before, and scan flops named ``spare_*`` are counted apart from
       the chains and must be on none
     - 1.0's placement, 0 spare flops
     - 1.0's placement with ``u_issue.north_valid`` renamed into the prefix
       (a spare flop on a chain)
   * - ``spare-islands``
     - every island of the plan holds the first island's mix, every spare
       input is on a tie net of its own island, no spare output drives a
       net, and every cell of the design has an island within 20 um
       (Manhattan, from the middle of the cell to the island's placed
       point); writes the island table and the spare list
     - 40 islands, worst reach 18.9 um
     - the base with island ``col32`` moved 30 um west (reach 27.5 um)
   * - ``check-spare-mapping``
     - release 1.1's change mapped onto one island equals the change for
       all 512 values of its eight inputs and the stored bit, within the
       island mix
     - 512 cases, 0 differ; 12 of 15 logic cells
     - the mapping with the flop's NAND2 made a NOR2 (256 cases differ,
       and four NOR2 cells), and with the flop fed the wrong polarity
   * - ``check-spare-views``
     - the base's abstract and pin table equal release 1.1's committed
       ones line for line below the generated-by line
     - equal
     - a LEF with one east pin moved
   * - ``spare-layers``
     - the nets and layers whose wiring the spare stage changed, against
       the 1.1 DEF
     - 80 tie nets and 47 routed 1.1 nets
     - (a report; the frozen check and the goals judge the counts)

The other own checks (clock tree, thresholds, port structure, scan shift
through the sixteen chains of 1.1's chain table, Liberty arcs, abutment by
models and flat, views as the chip reads them, the reset X check and the
model test) run unchanged on the base. The checks above (but the layer
report) and the clock, threshold, port, scan, Liberty arc, abutment, flat
abutment and hand-off checks have planted faults in
``signoff/mdp_slice-spare.toml``; the reset X and model checks have theirs
in the release 1.0 configuration. The figures are those of run r30.


Metal-only change
-----------------

The change of release 1.5 runs the release 1.1 rules on its own folders, as
the base does: each ``metal-`` check target calls its ``eco-`` twin with
``build/metal`` in place of ``build/eco`` and with ``CHECK_USED_SPARES``
naming the mapping table, and ``make metal-project-checks`` runs them all
with the checks below. The used spares are read from ``metal/mapping.csv``
and never found by their names.

.. list-table::
   :header-rows: 1
   :widths: 16 30 22 32

   * - check
     - what it holds
     - result
     - seen to fail on
   * - ``check-metal-mapping``
     - every pin of the mapping leaves the net that the mapping names in
       the 1.4 DEF; the mapped logic, traced back from the change's outputs
       through spares and start cells, equals ``metal/cone.txt`` for every
       input value and both values of the bit; every new connection is at
       most 20 um (Manhattan, between cell middles) in the 1.4 DEF; prints
       the 1.4 layers of every touched net
     - 1,024 cases, 0 differ; longest connection 12.4 um
     - the mapping with the col01 NAND2 made a NOR2
   * - ``check-clock``
     - as for the base, and a spare flop that the mapping uses is a sink of
       the tree, counted in insertion and skew, and fails if its clock
       floats or sits on a tie net
     - 6,853 sinks with the used flop, 39 spare clock pins held low
     - the change with ``spare_cfg1_sdff_0/CLK`` cut off its leaf net
   * - ``metal-islands``
     - as ``spare-islands``, and each pin of a used spare is on its mapped
       net while its other inputs stay on the tie; the spare list and the
       island table mark each spare used or free and by which nets
     - 13 of 720 spares used, in cfg1 (9) and col01 (4)
     - the change with ``spare_cfg1_nand2_2/A``, a free spare, moved onto
       a design net
   * - ``metal-layers``
     - the 1.4 and 1.5 layouts compared layer by layer: the XOR of each GDS
       layer, the route statements of each net by layer and via, every
       component, pin and power wire; fails a changed layer outside M1 to M4
       and V1 to V3, any base layer, and any moved or changed cell
     - masks M1 to M4 and V1 to V3 from the DEF (the M1 XOR is empty in the
       GDS), 29 nets
     - the change's GDS with a shape added on M5, and its DEF with a fill
       cell moved by one site
   * - ``check-metal-views``
     - the change's abstract and pin table equal release 1.1's committed
       ones line for line below the generated-by line
     - equal
     - a LEF with one east pin moved
   * - ``metal-equiv``
     - the routed netlist equals the 1.5 RTL (run without the synthesis
       stages as hints, with which the search did not settle)
     - EQUIVALENT
     - (the sign-off command's own equivalence checks are the second
       opinion)

The floorplan check's scan part takes the same list, so that a used spare
flop on a chain counts as a chain member and a free one fails; it reads
placement DEFs only, and the change has no placement of its own, so it runs
on 1.0's placement in the base's checks and not on the change. The scan
shift test runs through all sixteen chains with the chain table of the
change's report, where chain 10 holds the used flop. The other own checks
(thresholds, port structure, Liberty arcs, abutment by models and flat,
views as the chip reads them, the reset X check and the model test) run
unchanged. Planted faults for all of these stand in
``signoff/mdp_slice-metal.toml``, with the four wrong variants of the new
logic for the bench.
