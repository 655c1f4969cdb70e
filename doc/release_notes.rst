Release notes
=============

Release 1.5
-----------

Release 1.5 adds counter read-clear, bit 1 of configuration register 3, to
the spare-cell base of release 1.4 in metal alone, signed off as the variant
``mdp_slice-metal``. While the bit is 1, a read of register 2 returns the
stall count and clears the counter in the same issue cycle, so software can
sample it without losing the conflicts between a read and a clearing write.
Every cell keeps its place, orientation and size, fill, decap and taps stay,
and the abstract and pin table equal release 1.1's line for line. rtl/, tb/,
model/, eco/, fast/, compact/, spare/, constraints/ and every released view
and configuration keep their text, so the 1.0, ECO, fast, compact and spare
DEFs rebuild byte for byte.

This is an interface change. Release 1.1 ignores register-3 write data
``[15:1]``, and on release 1.5 a 1 in bit 1 turns read-clear on. The unit
controller must write bit 1 as 0 unless it wants read-clear, and bits
``[15:2]`` as 0, which are reserved. With bit 1 at 0 the slice behaves as
release 1.1.

- The change is mapped onto 12 gates and the scan flop of islands cfg1 and
  col01, chosen by the distance to the pins that each spare connects (the
  longest new connection is 12.4 um), and starts at three nets of the 1.4
  netlist: the counter's clear, read value bit 1 and release 1.1's write
  strobe of register 3. ``make check-metal-mapping`` evaluates the mapping
  against the RTL cone for all 1,024 cases.
- The metal stage (``flow/metal.tcl``) places, sizes and legalizes nothing.
  It reconnects 42 pins in the database and routes the 29 nets whose pins
  changed on M1 to M4, adding branches to the kept wires of design nets and
  holding every other net, so no neighbour moved. The masks that change are
  M2 to M4 and V1 to V3, with M1 named by the DEF's via statements though
  its GDS XOR is empty. The base layers and M5 to M9 are frozen.
- The read-clear flop joins chain 10, which grows to 428 flops and now
  delivers its bit true. The unit's patterns for chain 10 must be generated
  again.
- The clock check counts the used spare flop as a sink, the island table
  marks each spare used or free and by which net, and the floorplan check's
  scan part takes the same list. Nothing is found by name prefix.
- ``metal/views/`` holds the abstract, the Liberty models, the pin table,
  the island table and spare list of the change, and the mask list.
- ``make signoff`` now runs five lines side by side once the shared layouts
  are built, one for each macro, and ``make signoff-metal`` runs the change
  alone. The standard line of ``make ci`` goes on to the change's mapping,
  stage, island tables, masks and equivalence, and the 1.5 copy's function
  runs in a line of its own.

Run r32, the sign-off command with ``--record`` on the change (DEF sha256
6ffe5cad...), ended SIGNOFF PASS with 31 checks and faults 18 of 18, and
every own check passed. Release 1.5 is commit 4d253cc. Run r33, ``make
signoff`` from a clean checkout of it, exited 0 in 87 minutes: SIGNOFF PASS
of the ECO, the fast grade, the compact derivative, the spare base and the
metal-only change at the release bars (32 checks each), the five released
DEFs and the change's (6ffe5cad...) byte for byte, and every own check of
the five passing. The change is pictured with its used spares and new
nets in ``doc/images/mdp_slice_metal.png`` (``make metal-picture``).

.. list-table::
   :header-rows: 1

   * - figure
     - release 1.5, run r32
     - release 1.4
   * - setup at SS, hold at FF, ``func``
     - +31.55 ps, +11.76 ps
     - +31.55 ps, +11.68 ps
   * - worst setup and hold through the new logic, router's timer
     - +101.2 ps (into the counter), +16.8 ps (the chain link)
     -
   * - cells added, removed, moved, resized; nets routed again
     - 0, 0, 0, 0; 29
     -
   * - masks that change
     - M1 to M4 and V1 to V3 (the M1 XOR of the GDS is empty)
     -
   * - power at TT, leakage at TT
     - 87.55 mW, 1.063 mW
     - 87.55 mW, 1.063 mW
   * - clock insertion, skew at SS, with the new sink
     - 149.4 to 211.2 ps, 61.8 ps
     - 149.4 to 211.2 ps, 61.8 ps

Known limits of release 1.5:

- The mask list names M1 from the DEF's V1 statements on it, though the M1
  XOR of the GDS is empty; the via enclosures fall within the cells' pins.
- The bench's check that no conflict falls at a CONFIG issue reads the
  model's own record of issue, so it catches a broken model or issue record
  and not a conflict inside the netlist that no port shows.
- The floorplan check reads placement DEFs only, and the change has no
  placement of its own, so it does not run on the change.
- The equivalence check of the routed netlist runs without the synthesis
  stages as hints, with which it did not settle.
- Islands cfg1 and col01 are in use. cfg1 keeps a NAND2, two NOR2, the
  OAI22, OAI21, XOR2 and buffer; col01 keeps its flop and eleven gates.
- The DRC deck draws 36 of the 153 windows a run. 15 clean draws covered
  134, the four windows of the change among them; 19 were in no draw (r32).

Release 1.4
-----------

Release 1.4 is the standard grade's spare-cell base for the chip's next
tape-out: release 1.1's routed layout with 40 islands of 18 spare cells in
its free sites, signed off as the variant ``mdp_slice-spare``. A later
change can then be made in metal alone. Every 1.1 cell keeps its place, size
and connections, the clock tree is unchanged, the function is release
1.1's, and the abstract and pin table equal release 1.1's line for line.
rtl/, tb/, model/, eco/, fast/, compact/, constraints/ and every released
view and configuration keep their text, and no shared script took a new
setting, so the 1.0, ECO, fast and compact DEFs rebuild byte for byte.

- Each island holds 3 each of NAND2, NOR2 and INV, AOI22, OAI22, AOI21,
  OAI21, XOR2, a buffer, the scan flop ``SDFHx1`` and a tie-high and a
  tie-low cell, all of regular threshold. Every spare input is held by the
  island's own tie cells, outputs are open, and the flop's clock is held
  low. Release 1.1's change maps onto 12 of an island's 15 logic cells, the
  flop and the ties (``make check-spare-mapping``, 512 cases).
- Islands: 3 in the configuration strip, 6 in each column's logic region,
  2 in each SRAM channel, 1 in each of the two gaps between neighbouring
  SRAM pairs, 1 in the fill register column and 1 in each fill port strip.
  The gaps hold fill-bus repair buffers 25 um from the channel islands, so
  they have islands of their own, two more than the plan's 38.
- Every cell of the design has an island within 18.9 um (limit 20 um). The
  largest move from a planned point is 0.8 um. The flop, 1.35 um wide, does
  not fit the 1.14 um gaps or the west fill port strip, so the flops of the
  gap and strip islands stand 12 to 15 um from their gates.
- The spare stage (``flow/spare.tcl``) places each island's flop, takes
  fill and decap out around the planned point, legalizes the gates with
  every 1.1 cell locked, connects the ties, routes the 80 tie nets alone and
  fills again. The router moved the wiring of 47 routed 1.1 nets beside the
  tie nets, two clock leaf nets among them; no 1.1 cell moved.
- The clock check leaves out spare flops held low by a tie cell and prints
  how many, and the floorplan check counts spare flops apart from the
  chains. No timing exception was needed.
- The island table and the spare list are hand-off views in
  ``spare/views/`` beside the abstract, the Liberty models and the pin
  table, and the integration notes say how a metal-only change uses them.
- ``make signoff`` now also builds and signs off the base (``make
  signoff-spare`` runs it alone), and the standard line of ``make ci`` goes
  on to the spare stage, the island tables, the mapping, the base's own
  checks and its views against release 1.1.

Run r30, the sign-off command with ``--record`` on the base (DEF sha256
65bd46ff...), passed every check but the planted faults, one of which
failed without its damage; after the rule fix the faults passed, 15 of 15,
in a run of their own. Every own check passed on the base. Release 1.4 is
commit 6a6aea7. Run r31, ``make signoff`` from a clean checkout of it,
exited 0 in 177 minutes: SIGNOFF PASS of the ECO, the fast grade, the
compact derivative and the spare base at the release bars (32 checks
each), the four released DEFs and the base's (65bd46ff...) byte for byte,
and every own check of the four passing. The base is
pictured with its islands framed in ``doc/images/mdp_slice_spare.png``
(``make spare-picture``).

.. list-table::
   :header-rows: 1

   * - figure
     - spare-cell base, run r30
     - release 1.1
   * - setup at SS, hold at FF, ``func``
     - +31.55 ps, +11.68 ps
     - +31.55 ps, +11.94 ps
   * - cells added, removed, moved, resized; nets routed again
     - 720, 0, 0, 0; 127 (80 tie nets)
     -
   * - utilization final, cell area
     - 58.2%, 5,706.4 um2
     - 57.6%, 5,631.1 um2
   * - static IR drop, VDD and VSS
     - 1.25%, 1.23%
     - 1.25%, 1.23%
   * - power at TT, leakage at TT
     - 87.55 mW, 1.063 mW
     - 87.55 mW, 1.063 mW
   * - clock insertion, skew at SS
     - 149.4 to 211.2 ps, 61.8 ps
     - 149.4 to 211.2 ps, 61.8 ps
   * - worst island reach, largest move
     - 18.9 um (limit 20 um), 0.8 um
     -

Known limits of release 1.4:

- The flops of the two gap islands and of the west and east fill port
  strip islands stand 12.3 to 14.3 um from their gates, since no free run
  near those points holds the flop. A change that needs a flop there takes
  the wire or a neighbouring island.
- The router moved the wiring of 47 routed 1.1 nets beside the new tie
  nets, two clock leaf nets among them (``make spare-layers``). Hold at FF
  reads 0.25 ps below 1.1's on a path none of whose nets moved.
- The island mix was sized from release 1.1's change alone, which takes 12
  of its 15 logic cells; a larger change needs two islands.
- The DRC deck draws 36 of the 153 windows a run. 25 clean draws covered
  144; nine windows in the SRAM row and at the west and east edges, none
  holding a spare, were in no draw (r31).
- The SRAM figures rest on the typical-only SRAM view and are estimates.

Release 1.3
-----------

Release 1.3 adds the compact derivative, ``mdp_slice_compact``, a third hard
macro of the release 1.1 function for the cost-reduced part's slot of
155.520 x 77.760 um (12,093.2 um2, 10.3% less than the standard outline).
It runs at 941 ps with the standard grade's ports, budgets, pin sides,
layers and register map, and is a new implementation from synthesis on.
Every view keeps the macro name ``mdp_slice``, and the derivative is told
apart by its folder (``compact/``), build folder (``build/compact``) and
configuration. The standard and fast grades are unchanged: the shared
floorplan script takes one new setting (the SRAM pairs packed from the
edges), off by default, and the 1.0 DEF (1ceb2505...), the 1.1 ECO DEF
(239572e8...) and the fast DEF (4799a142...) rebuild byte for byte.

- The derivative implements the 1.1 RTL without a patch. Synthesis at
  941 ps gives the 1.1 reference netlist byte for byte.
- The core keeps the standard keep-outs and margins (153.468 x 76.950 um).
  The SRAM row is packed from the west and east edges inward with the
  standard 17.28 um channels, which leaves a middle gap of 10.918 um for the
  fill register column; the channels of the 1.1 layout were 53% full and
  the gaps between neighbouring pairs nearly empty (r26).
- The derivative starts at 61.5% at placement (planned 61.7%, no credit from
  resynthesis) where the standard macro started at 53%, because the chip
  fixes its slot. Its floorplan check holds placement to 61.7%, -1.5 to +4
  points.
- North pins keep release 1.0's layers and order over four columns of
  38.367 um, and west and east pins keep 1.0's offsets. Each supply net has
  14 M7 straps instead of 15.
- Hold buffers in the SRAM channels serve SRAM inputs or the channel's own
  cells only (133 and 546 on the final layout), as in the fast grade.
- The trial met both aims at the first attempt (r26): sign-off setup
  +37.0 ps at SS and hold +12.5 ps at FF, so no other lever was tried.
- The configuration's frozen table holds the port list, directions, pin
  edges and pin order to the rebuilt 1.1 layout. ``make check-compact-views``
  holds the pin table to release 1.0's and each lane's north pins to its
  column, and was seen to fail on a moved west pin and on a north pin outside
  its column (both planted faults of the configuration).
- The committed views in ``compact/views/`` are the abstract, the Liberty
  models at SS, TT and FF, the pin table and the mode SDCs. The chip takes
  all of them again, with the netlist, SPEF, GDS and the compact chain table
  (chains 0 to 3 of 428 flops, output true, and 4 to 15 of 427, inverted);
  scan patterns are generated again from the compact netlist.
- The fast grade's check and view rules became one template
  (``grades.mk``) that serves the fast grade and the compact derivative;
  ``make -n`` of every fast target is unchanged.
- ``make signoff`` now rebuilds and signs off all three macros, and ``make
  signoff-compact`` runs the derivative alone. ``make ci`` runs a third line
  with the derivative's lock, design, bench, placement, equivalence of the
  placed netlist, early run and floorplan check.
- The README became a short one, and the release history moved here.

Run r27, the sign-off command with ``--record`` on the compact layout of
dd6dd17 (DEF sha256 a279b718...), gave SIGNOFF PASS for
``mdp_slice_compact`` with 31 checks, and every own check passed on its
layout. The routed layout is pictured in ``doc/images/mdp_slice_compact.png``
(``make compact-picture``) and the placement in
``doc/images/mdp_slice_compact_placed.png``.

.. list-table::
   :header-rows: 1

   * - figure
     - compact derivative, run r27
     - standard grade, release 1.1
   * - die
     - 155.520 x 77.760 um, 12,093.2 um2
     - 164.214 x 82.080 um, 13,478.7 um2
   * - utilization at placement, final
     - 61.5%, 64.0%
     - 55.3%, 57.6%
   * - setup at SS, ``func`` at 941 ps
     - +37.0 ps
     - +31.5 ps
   * - hold at FF
     - +12.5 ps
     - +11.9 ps
   * - clock insertion and skew at SS
     - 150.0 to 224.0 ps, 74.0 ps
     - 149.4 to 211.2 ps, 61.8 ps
   * - SLVT share
     - 5.3%
     - 6.4%
   * - static IR drop, VDD and VSS
     - 1.83%, 1.03%
     - 1.25%, 1.23%
   * - power at TT, bench workload
     - 87.4 mW (SRAMs 58.9 mW)
     - 87.5 mW (SRAMs 58.9 mW)
   * - two abutted slices, flat, router's timer
     - setup +5.5 ps at SS, hold +13.1 ps at FF
     - setup +18.7 ps, hold +13.0 ps
   * - faults caught
     - 11 of 11
     - 9 of 9

Release 1.3 is commit a48f1d9. ``make signoff`` from a clean checkout of it
(run r28, 141 minutes beside two DRC draws, exit 0) gave SIGNOFF PASS at the
release bars for the 1.1 ECO configuration, ``mdp_slice_fast`` and
``mdp_slice_compact`` (32 checks each, the records held against r19, r24 and
r27), proved the routed fast and compact netlists equal to the RTL, and
passed every own check of the three. The 1.0 start hash held, and the ECO,
fast and compact DEFs were byte for byte as released (239572e8...,
4799a142... and a279b718...). Draws of the sign-off DRC deck with 25 seeds
were clean and covered 125 of the compact die's 128 windows; the three left
lie over SRAMs and halos, which the deck draws rarely.

After the release, on main only (a48f1d9 unchanged):

- tools/README.rst records why the router's timer reads the compact flat
  pair 19.5 ps below the slice alone, and OpenSTA's reading of the same pair
  (+28.9 ps, like the slice alone); the README, integration notes, release
  notes and r27 say so.
- Runs r28 and the DRC draws are recorded, and the README carries r28's
  figures.
- ``make ci`` stopped once in the compact line on b5a0a36: its three lines
  hashed the release 1.1 sources at the same moment, and one renamed the
  other's temporary file away. Each now writes a file of its own (3a743fe).
  ``make signoff`` runs its steps one after another and was not affected.
  CI then passed in 589 s from a clean clone of 3a743fe with an empty HOME,
  the machine otherwise idle.
- The compact pin check prints through the drop-in check's ``result()``
  instead of a copy of its own (2b88deb). Its output is unchanged on the
  compact views and on 22 damaged inputs, and the compact configuration's
  faults, run again alone, were caught 11 of 11.

Known limits of release 1.3:

- The flat pair of two compact slices reads setup inside the pair 19.5 ps
  below the slice alone on the router's timer, which adds a term for adder
  inputs that switch together on two arcs of the pair only; OpenSTA reads
  the pair and the slice alike (+28.9 ps at SS). Hold inside the pair equals
  the slice alone.
- The VDD drop peaks at the westmost SRAM, which the packed row moved off
  its nearest VDD strap; it is 61% of the 3% budget.
- The DRC deck checks 36 of the compact die's 128 windows a run. 25 clean
  draws covered 125; windows (0, 0), (12, 0) and (15, 1), over SRAMs and
  halos, were in no draw (r28).
- The SRAM figures rest on the typical-only SRAM view and are estimates.
- The sign-off command's RTL check leaves 241 dot-product registers to
  20,000 random cycles, as on the ECO. The flow's equivalence check proves
  the routed netlist equal to the RTL.

Release 1.2
-----------

Release 1.2 adds the 1.1875 GHz speed grade, a second hard macro of the
release 1.1 function for the chip's faster part (842 ps, 19 steps of the
62.5 MHz reference). It has release 1.0's module, ports, outline, pins and
abstract and the same throughput per cycle, so either grade fits the same
64 slots. The standard grade (releases 1.0 and 1.1) is unchanged. The
shared flow scripts and make rules now also take the fast grade's settings,
with defaults under which the 1.0 and 1.1 layouts rebuild byte for byte
(runs r24 and r25).

The grade's design description, constraints, layout settings and views are
in ``fast/``. Its sign-off configuration ``signoff/mdp_slice_fast.toml``
reads the locked limits in ``signoff/mdp_slice_fast.limits.toml``, which are
the standard grade's but for the period and the func port budgets. The
budgets keep the standard grade's shares of the period (west in 55%, east
out 45%, north in 50% and north out 45%) and are computed from it. The
configuration's frozen table holds ports, pins, pin order and outline to the
rebuilt 1.1 layout, and ``make check-fast-views`` holds the abstract to
release 1.0's line for line and the pin table column by column, with the
grade's own func budgets.

The fast grade implements the 1.1 RTL without a patch. Its trial (run r23)
first ranked the 1.1 layout's path groups by the gain each needs at 842 ps:
85 to 88 ps for the E3 multiply and the E4 dot sum, and 77 ps for the
accumulator loop. It then synthesized the RTL at 842 ps with the threshold
mix free and placed it in the standard floorplan. That met the aimed margins
for 74 um2 more cell area at placement, so none of the other planned levers
(operand register copies, moving compression into E4, useful skew, a prefix
add in the accumulator loop) was needed. One flow setting is the grade's
own: hold buffers in the SRAM channels serve SRAM inputs or the channel's
own cells only, and any other is moved out after each hold repair. The 789
hold buffers of the accumulators stay in the channels beside them.

Run r24, the sign-off command with ``--record`` on the fast layout of
f630906 (DEF sha256 4799a142...), gave SIGNOFF PASS for ``mdp_slice_fast``
with 31 checks, and every own check passed. The routed layout is pictured
in ``doc/images/mdp_slice_fast.png`` (``make fast-picture``).

Release 1.2 is commit 7ce06be. ``make signoff`` from a clean checkout of it
(run r25, 106 minutes, exit 0) gave SIGNOFF PASS at the release bars for
both the 1.1 ECO configuration and ``mdp_slice_fast`` (32 checks each, the
fast record held against r24), proved the routed fast netlist equal to the
RTL, and passed every own check of both grades. The 1.0 start hash held, and
the fast layout was byte for byte that of r24.

``make ci`` runs the fast grade in a second line beside the standard one:
its lock, design and bench, synthesis and placement, the equivalence of the
placed netlist, the early sign-off and the floorplan check. Coverage and
mutants of the fast grade run only where a patch of its own makes its RTL
differ from 1.1's. On 950e2a2 CI took 993 s beside a full sign-off run of
the fast grade.

From this release on, the lock also holds the fast grade's limits, which the
older release commits lack, so their own lock check no longer passes. An
older release commit still rebuilds its layout (``make gds``, and ``make
eco-layout`` for the 1.1 ECO), and its sign-off is run again from the
current commit, where the 1.0 and 1.1 configurations stay as released.

.. list-table::
   :header-rows: 1

   * - figure
     - fast grade, run r24
     - standard grade, release 1.1
   * - setup at SS, ``func``
     - +32.9 ps at 842 ps
     - +31.5 ps at 941 ps
   * - hold at FF
     - +11.6 ps
     - +11.9 ps
   * - port budgets, west in, east out, north in and out
     - 463.1, 378.9, 421.0 and 378.9 ps
     - 518, 423, 470 and 423 ps
   * - clock insertion and skew at SS
     - 149.2 to 219.1 ps, 69.9 ps
     - 149.4 to 211.2 ps, 61.8 ps
   * - SLVT share
     - 6.5%
     - 6.4%
   * - cells after synthesis
     - 31,245
     - 30,302
   * - utilization at placement, final
     - 55.9%, 58.3%
     - 55.3%, 57.6%
   * - power at TT, bench workload
     - 96.9 mW
     - 87.5 mW
   * - static IR drop, VDD and VSS
     - 1.31%, 1.29%
     - 1.25%, 1.23%

What integration takes for the fast grade
^^^^^^^^^^^^^^^^^^^^^^^^^^^^^^^^^^^^^^^^^^

* The Liberty models and the pin table in ``fast/views/``, whose func
  budgets are the fast grade's; the abstract LEF equals release 1.0's below
  its generated-by line, and the pin table's geometry, driver, load and
  shift columns equal release 1.0's.
* The mode SDCs, the netlist, the SPEF and the GDS from ``make
  fast-handoff``.
* The fast grade's scan chain table (integration notes): chains 0 to 3 hold
  428 flops a slice and deliver their bit true, chains 4 to 15 hold 427 and
  deliver it inverted. The patterns must be generated from the fast netlist.
* The four slices of a unit must be of one grade. The register map is
  release 1.1's.

Known limits
^^^^^^^^^^^^

* The SRAM views are typical only, so every SRAM figure is an estimate.
* The router's timer reads setup inside a flat pair of fast slices 21 ps
  below the slice alone (+4.5 ps at SS); OpenSTA gives the pair the slice's
  delays on the worst path (+44.4 ps), and the check passes.
* The sign-off command's RTL check leaves 1,331 of 22,147 compare points of
  the fast netlist, E3 product registers among them, to random runs; the
  flow's equivalence check proves the routed netlist equal to the RTL.
* The 789 hold buffers of the accumulators stay in the SRAM channels, a
  reading of the plan's channel rule that keeps their nets short.
* DRC is sampled. Nine clean draws on the fast layout covered 124 of the
  153 windows together (runs r24 and r25), and 29 windows were in no draw.
* No EM, dynamic IR, SI or ATPG, as for the standard grade.

After the release
^^^^^^^^^^^^^^^^^

The commits after 7ce06be add the record of r25 and change documents. Three
of them change the flow and leave every result as it was:

* Synthesis stops at a constraint file that it cannot read, where it used
  to warn. The 1.0, 1.1 and fast netlists are byte-identical with the
  change.
* The two planted SPEF faults share one lookup of a net's parasitics. The
  damaged files are byte-identical to before.
* The fast sign-off target takes its netlist from the layout's own
  synthesis step, so it has no second synthesis prerequisite, which could
  race under ``make -j``.

Release 1.1
-----------

Release 1.1 adds issue control to the slice: configuration register 3,
reserved in 1.0, holds a pairing-disable bit (bit 0, reset 0). With the bit
at 1 no two groups pair, every group issues alone at its E2 and returns its
credit at its own issue edge, and the stall counter holds. Throughput of a
stream of pairable two-vector groups stays one group a cycle (1,000 per
1,000 cycles with the bit at 1 and at 0, bench run ``issue_control``), and
the locked goal of 990 four-vector groups per 1,000 cycles still gives
1,000. The interface gives the rules, including the reset case in which the
bit decides whether a group is kept.

The change is a functional ECO on the release 1.0 routed database. The 1.0
RTL, model, bench, flow scripts and sign-off configuration keep their 1.0
text, so ``make gds`` still rebuilds the 1.0 layout byte for byte, and
``make eco-start`` holds its DEF to the hash of a rebuild at 3cc5957. The
RTL, model and bench changes are patches in ``eco/``, which ``make eco-src``
applies to a copy in ``build/eco/src``. The bench has eleven runs on that
copy.

Release 1.1 is commit bbf34ed. ``make signoff`` from a clean checkout of it
gave SIGNOFF PASS for the ECO configuration at the release bars (32
checks), with every own check passing on the ECO layout and the 1.0 views
held to their rebuild (run r20, 46 minutes). A first attempt at aad4030
stopped in the build, because the patched RTL's synthesis rule made make
call itself. The rule was mended in ``tools/``. The ECO's development run
r19 had passed every check but one goal that the configuration wrongly
repeated, and that goal was mended before the release.

ECO
^^^

The ECO stage (``flow/eco_change.tcl``, ``make eco-layout``) adds the
issue-control flop and six gates. The flop joins scan chain 9 and hangs on
the nearest leaf of the ungated clock tree. The ECO has its own sign-off
configuration (``signoff/mdp_slice_eco.toml``, same locked limits) with a
frozen table on the 1.0 layout and goals on the ECO's counts, and its own
views in ``eco/views/``. ``doc/images/mdp_slice_eco.png`` shows the layout
with each new cell framed, and ``doc/images/mdp_slice_eco_close.png`` is a
close-up (``make eco-picture``). ``make eco-layers`` lists the nets and
layers whose wiring the ECO changed. Synthesis of the patched RTL gives
30,302 cells, while the ECO layout holds release 1.0's cells and the seven
new ones.

.. list-table::
   :header-rows: 1

   * - figure
     - goal, set before the ECO ran
     - release run r20 (r19 equal)
   * - cells added
     - 7 to 11
     - 7 (one flop, six gates)
   * - cells removed
     - 0
     - 0
   * - cells moved
     - 0
     - 0
   * - cells resized
     - recorded
     - 0
   * - nets routed again
     - 18 to 26
     - 18, on M1 to M4
   * - fill and decap (not counted above)
     -
     - 606 taken out and 604 put back in a 10.3 x 12.1 um window

The release run of the ECO configuration uses the sign-off command's
release bars (``signoff run --release``, nothing open). The release 1.0 runs
did not, and their report.json says ``"release": false``.

The frozen check passes against the 1.0 layout: ports, pins, pin order,
outline, placement and clock tree are unchanged but for the new flop's clock
pin. The ECO netlist is proved equal to the resynthesized patched RTL. Timing
at sign-off: setup +31.5 ps at SS, hold +11.9 ps at FF (1.0: +31.5 and
+12.5; the same north input path, timed from a reference register 0.5 ps
earlier), shift met at SS and FF. Every other target keeps its 1.0 figure
(README, Targets and results). The sign-off record of the ECO configuration
held in r20, and all nine planted faults were caught.

What integration takes again
^^^^^^^^^^^^^^^^^^^^^^^^^^^^

* The Liberty models in ``eco/views/``, the netlist, the SPEF and the GDS
  (``make eco-handoff``). The abstract LEF and the pin table are unchanged
  below their generated-by line.
* The scan chain table: the issue-control flop is in chain 9 at position 13.
  Chain 9 is now 428 flops a slice and 1,712 a unit (1.0: 427 and 1,708),
  and its bit at ``e_scan_out[9]`` of one slice is now true (1.0: inverted).
  Every flop of chain 9 behind position 13 moved one place, so the unit's
  patterns for chain 9 must be generated again. The other fifteen chains are
  unchanged.
* Register 3 in the controller's software. Write it by broadcast: a targeted
  write leaves the slices of a unit with different values, which changes
  their issue edges and credit timing but not the count (integration notes,
  Unit controller).

Known limits and not run
^^^^^^^^^^^^^^^^^^^^^^^^

Those of release 1.0 below hold for 1.1 too. In addition:

* The frozen check leaves fill and decap out of its items and fails an
  exception that matches no change, so no fill prefix is listed, although
  the change's plan asked for one.
* DRC is sampled. The release run's draw did not include the window of the
  change; eight draws on the ECO layout together covered 120 of the 153
  windows, that window among them, all clean (run r22). The windows were
  read from each draw's clips by ``scripts/drc_windows.py``, and 33 were in
  no draw.
* The sign-off command's RTL check leaves 241 dot-product registers of the
  ECO netlist to 20,000 random cycles (1.0: 242).
* No flat timing of abutted 1.1 netlists at the release, where the
  abutment check used the 1.1 models. The flat check came after the
  release (below).

After the release
^^^^^^^^^^^^^^^^^

Later commits leave the 1.1 layouts and committed views unchanged. They
add the following:

* Flat timing of two abutted ECO slices from their netlists and SPEF (run
  r22). Every corner passes, with setup +18.7 ps at SS and hold +13.0 ps at
  FF on the router's timer. Setup inside the pair reads 6.6 ps worse at SS
  than the slice alone, on adder paths, and hold equals the slice alone.
  The cause of the setup gap was not found.
* A mended repair round in the ECO stage, which had never opened on this
  change (r19).
* A second mutant draw on the 1.1 bench (r21), which caught 30 of 30
  mutants and 18 of 20 control mutants.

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
   * - setup at SS and hold at FF, ``shift`` at 4.0 ns
     - >= 0
     - +1,531 ps, +12.5 ps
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
   * - hand-off views as the chip reads them
     -
     - 59 items pass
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
* The router's timer reads two adder cells about 13 ps slower than OpenROAD
  when a case analysis is set. The flow sets none, and the sign-off command
  times with OpenROAD (Tools, Known differences).
* The lane count is sixteen and is not a parameter.

Not run
^^^^^^^

* Flat timing of abutted netlists with their SPEF; the abutment check times
  two slices with the Liberty models.
* A DRC run over the whole die at once.
* Electromigration, dynamic IR drop and signal integrity.
* Test pattern generation and fault coverage; the scan chains are shifted
  by simulation only.
