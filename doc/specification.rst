MDP slice specification
=======================

The MDP slice (``mdp_slice``) is one column of the INT8 multi-vector
dot-product engine in the server processor's matrix unit. Each of the 16 core
clusters has one matrix unit, shared by four cores, with a 512-bit streaming
vector length. A unit is four slices abutted west to east, and each slice owns
a 128-bit column of every accumulator row. The slice is hardened once, on
ASAP7 at 1.0625 GHz (941 ps), and placed 64 times in the chip.

A slice takes a command stream from the west and operand slices from the
north, multiplies and accumulates into its share of the accumulator array, and
returns extracted rows and queue credits to the north. The command stream and
the cluster's L2 fill-return bus pass through each slice with exactly one
register stage. The ports, encodings and cycle behaviour are specified in
``doc/interface.rst``; this note covers the design behind them.

Function
--------

Each core has 64 rows of 128 bits in the slice, four INT32 accumulators per
row, one for each 32-bit lane j. A DOT names a core, a group of two or four
source vectors, the multiplier form (whole vector, or one 32-bit element
broadcast within the slice's 128-bit segment), the signedness of sources and
multiplier, a base and a 3-bit offset. Lane j of source i adds the four INT8
products of its bytes with the multiplier's bytes into accumulator j of its
row, with 32-bit wrapping arithmetic. Rows rotate within their quarter of the
core's rows, and the quarter is the bank, so a four-vector group writes one
row in each of the four banks.

ZERO clears a group's rows, because the array has no reset. EXTRACT returns one
row on the north. CONFIG packets, addressed by instance or broadcast, write the
context enables and clock-gate overrides and read or clear the conflict-stall
counter.

Throughput is one four-vector group per cycle: 64 multiplies and 16
accumulations. Two two-vector groups on disjoint banks issue together.

Release 1.1 adds issue control in configuration register 3, reserved in 1.0.
Its bit 0 turns pairing off, so that the controller can make every group
issue alone without a new layout; the interface gives the rules. The change
is taken as a functional ECO on the 1.0 layout (see Release 1.1 below).

Units
-----

.. list-table::
   :header-rows: 1

   * - unit
     - module
     - contents
   * - port registers
     - ``mdp_port_regs``
     - west command, index and fill stages, east index stage, reset register
   * - command queue and issue
     - ``mdp_issue``
     - pending stage, pairing, rows and banks, credits, conflict-stall counter
   * - configuration decoder
     - ``mdp_config``
     - instance match, context enables, clock-gate overrides, counter access,
       issue control (1.1)
   * - lane column
     - ``mdp_column``
     - everything of one 32-bit lane j, from the north pins to the banks
   * - operand registers and element select
     - ``mdp_column``, ``mdp_element_select``
     - north operand register, pending operands, lane operand registers,
       indexed element broadcast
   * - dot-product lanes
     - ``mdp_lane``
     - lane (i, j): four 9x9 products of source i's lane j and the
       multiplier, reduced to a 20-bit dot sum over two stages
   * - write crossbar
     - ``mdp_write_xbar``
     - dot sum of lane (i, j) to lane j's accumulator in the bank of source
       i's row
   * - bank accumulators
     - ``mdp_bank_acc``, ``mdp_bank_ctrl``
     - addend with forwarding, the 32-bit loop, result and last-write
       registers; address tags and SRAM control per bank
   * - read crossbar
     - ``mdp_read_xbar``
     - bank rows and configuration reads to the extract register
   * - bank interface
     - ``mdp_sram``
     - eight wrappers of the kit's ``fakeregfile_64x64``
   * - clock gates
     - ``mdp_clock_gate``
     - the wrapper of the kit's integrated clock gate

The lane column is the unit of the floorplan. Column j holds lane j of the four
sources and the multiplier from the north pins down to lane j's accumulators
in all four banks, so only the indexed multiplier element and the issue
controls cross the width.

Pipeline
--------

Edges are counted from the edge that captures a command at the west register
(E0).

.. list-table::
   :header-rows: 1

   * - edge
     - stage
     - work
   * - E0
     - west
     - command, index and fill captured; operands captured in the north
       operand register
   * - E1
     - pending
     - the command waits as the pairing candidate; operands move to the
       pending operand register
   * - E2
     - issue
     - pairing, rows and banks, element select into the lane operand
       registers, credit
   * - E3
     - multiply
     - partial products and first compression
   * - E4
     - reduce
     - dot sums; the SRAM captures the read address
   * - E5
     - crossbar
     - dot sums at the bank accumulators; addend from the SRAM with
       forwarding
   * - E6
     - accumulate
     - distance-one choice, 32-bit add, result register; extract register
   * - E7
     - write
     - the SRAM captures the write

A group is written at E7, or at E6 when it is the second of a pair. An extract
returns at E6. The 7-cycle bound from capture to write holds for every group,
since a group that conflicts with the one ahead of it simply issues at its own
E2.

Forwarding
~~~~~~~~~~

A group issued at edge t reads its SRAM word at t + 2 and writes it at t + 5.
An older group on the same bank and word, issued d cycles earlier, writes at
t - d + 5, which the read sees only when d is 4 or more. Distances 1 to 3 are
served inside the bank:

.. list-table::
   :header-rows: 1

   * - distance
     - source
     - enters at
   * - 1
     - result register, the only choice inside the loop
     - E6
   * - 2
     - result register
     - addend at E5
   * - 3
     - last-write register, loaded with the write that the SRAM takes at the
       read's own edge
     - addend at E5

The accumulation loop is the result register, a 2:1 mux between the result
register and the addend register, the 32-bit add of the sign-extended dot sum,
and back to the result register. The mux select is registered a cycle ahead,
from the compare of the E4 address with the E5 address. The loop is the
block's timing risk; it stays inside one column and one bank.

Memories
--------

The eight SRAMs are the kit's ``fakeregfile_64x64``: 64 words of 64 bits, one
read and one write port, a bit write mask, 8.36 x 28 um, signal pins on the
left edge on M4. A bank is two of them: the low SRAM holds lanes 0 and 1 of
each row and the high SRAM lanes 2 and 3. The word address is
``{core, row mod 16}``. Both ports run on ``clk``, and every write writes a
whole row (mask all ones).

The kit ships only a typical Liberty view of the SRAM, so every corner times it
with a 10% derate, and every figure that rests on it is an estimate. The kit's
simulation model has other port names, so ``sim/fakeregfile_64x64.v`` is our
own model with the LEF's pin names, in which a read and a write of one word at
the same edge return the old data.

Clocks, reset and test
----------------------

There is one clock, ``clk``. The ``func`` mode runs it at 941 ps and the
``shift`` mode at 4.0 ns. Clock gates sit on the north operand register, the
pending operand register, the lane stages, the crossbar and addend registers,
the bank result and last-write registers, and the extract register. Each is
the kit's ``ICGx1_ASAP7_75t_R`` behind ``mdp_clock_gate``, with its test
enable on ``n_scan_en``. The fill, command and index stages are never gated.
Valids, tags, counters and configuration run on the ungated clock. A gated
register that holds state across cycles also has a load enable in its D path,
so that an override, which forces its gate open, never changes function.

The SRAM clock pins join the register tree after it is built. Each SRAM gets
a buffer of its own beside its clock pins, fed from a branch near it and sized
so that the pins see the middle of the register arrivals. No path needs the
SRAMs clocked earlier or later. At SS the read data reach the addend registers
with more than 500 ps to spare, and the address and write data reach the
SRAMs with more than 200 ps. Hold into the SRAMs (50 ps in the SRAM's view) is
the one check that an early SRAM clock eases, and the tree stage repairs it
like any other, with about 18 ps left at FF.

The reset ``n_rst_n`` is registered at the north port and goes to the control
registers only. Datapath registers and SRAMs have no reset. It must last at
least 8 cycles, so that the instance index (two stages per slice) and the
pass-through valids (one stage per slice) settle across all four slices.

Every flop becomes a scan flop (ASAP7 ``SDFH``, whose output is inverted)
after the floorplan. Sixteen chains enter on ``w_scan_in`` and leave on
``e_scan_out``, stitched west to east by location and balanced within one flop.
The scan ports stand in the RTL, with ``e_scan_out`` tied low until stitching.
The flow's constraints leave ``n_scan_en`` free, so that repair sees the shift
paths and the enable tree; the sign-off modes hold it at 0 in ``func`` and 1 in
``shift``.

Timing budgets
--------------

.. list-table::
   :header-rows: 1

   * - item
     - figure
   * - period
     - 941 ps (``func``), 4.0 ns (``shift``)
   * - uncertainty
     - 28 ps setup, 10 ps hold
   * - derate
     - 5% early and late on cells and nets, 10% on the SRAMs
   * - west inputs
     - 518 ps, from the mean clock arrival at the registers
   * - east outputs
     - 423 ps
   * - north inputs, outputs
     - 470 ps, 423 ps
   * - shift mode ports
     - west in 55%, east out 45%, north in 50%, north out 45% of 4.0 ns
   * - clock insertion, skew
     - at most 350 ps and 80 ps at SS
   * - SLVT
     - at most 32% of cells

The west and east budgets add up to one period: an east output of 423 ps
leaves 941 - 423 = 518 ps to the neighbour's west input, which is exactly its
input delay. Inside one slice, a west input has 941 - 518 = 423 ps to its flop
and an east output 941 - 423 = 518 ps from its flop, less uncertainty. Because
every west and east port meets a flop directly, both paths are a port buffer
and a wire.

The accumulation loop, a flop, a 2:1 mux and a 32-bit add inside one column,
was estimated at about 550 ps at SS with derate and uncertainty. The multiplier
gets two stages (E3 and E4), because a single-cycle 8x8 multiply on this kit
fails near 800 ps with stock settings.

Size
----

The planned size is about 30,000 cells at sixteen lanes. Trial synthesis at
sixteen lanes, the largest lane count of the plan, gives 30,351 cells and
6,835 flops, with 116 clock gates; synthesis of the frozen RTL gives 30,192. The
plan's first estimate of about 50,000 cells and 8,000 to 12,000 flops was the
estimate's error, not a cut in function: every register of the pipeline is
there, and the lane count cannot rise above sixteen. The locked cell limit is
60,000, twice the measured count. The outline is sized from the synthesized
netlist.

The lane count is sixteen and is not a parameter of the RTL. Sixteen lanes
are what the throughput of one four-vector group a cycle needs. An eight-lane
slice would take two cycles for each group and need another issue rule, one
that stalls the command stream on every group; it would be a derivative of
this design with its own interface and verification, and is not part of it.

Floorplan
---------

The outline is sized from the netlist with every flop counted at its scan
size:

.. list-table::
   :header-rows: 1

   * - item
     - area (um2)
   * - standard cells, flops at scan size
     - 5,114
   * - taps (estimate)
     - 104
   * - eight SRAMs
     - 1,873
   * - core at 53% utilization
     - 13,310

With the north edge twice the height, including the 1 um keep-outs on the
west and east, this gives a die of 164.214 x 82.080 um. Two rows (0.54 um)
under the north pins hold no cells, so that the M5 straps reach the top rails
clear of the pins. One row (0.27 um) above the south edge holds none either,
so that the bottom rail, centred on the core's edge, stays inside the die; the
core is 162.162 x 81.270 um (301 rows of 3,003 sites). The outline was frozen
with the RTL and stands in the floorplan settings.

Data flows from north to south in four columns, one for each 32-bit lane j,
west to east. Column j holds lane j's 160 operand pins and 32 extract pins on
the north edge, the operand registers under them, the four dot-product lanes
(i, j) and, in the SRAM row, lane j's accumulators of all four banks. The
queue, issue and configuration logic sits in a strip at the west, next to the
command pins.

The eight SRAMs stand upright on the core's south edge in four pairs. The low
halves (lanes 0 and 1) sit under columns 0 and 1 and the high halves under
columns 2 and 3. In each pair one SRAM is mirrored, so that both face a
17.28 um channel that holds the accumulators of their banks. The write
crossbar therefore stays inside a column, and only the indexed multiplier
element (64 bits) and the issue controls cross the width.

The fill bus crosses the full width in a band along the south, 29.08 um high,
on M6 over the SRAMs and on M4 and M6 beside them. Its register column sits in
a 12.96 um gap between the two middle SRAM pairs. The band holds 455 M6
tracks, of which 10 power straps cover 60; after a 10% global-route reserve
355 remain for the 289 fill wires, 66 to spare.

Pins
----

.. list-table::
   :header-rows: 1

   * - edge
     - layers
     - pins
   * - north
     - M5, M3
     - ``clk`` in the middle; lane j's operand and extract bits over column j;
       reset, scan enable, operand valid, extract valid and credits at the
       west end
   * - west, east
     - M4, M6
     - identical offsets on both edges; fill bus from y = 1 to 27 um; command,
       index and scan from y = 40 to 60 um
   * - south
     -
     - none

Power grid
----------

.. list-table::
   :header-rows: 1

   * - layer
     - use
     - width, pitch (um)
   * - M1, M2
     - cell rails
     - 0.018, one row
   * - M5
     - straps over the logic
     - 0.12, 5.4
   * - M5
     - straps over the SRAMs, to their M4 supply pins
     - 0.504, 2.88
   * - M6
     - straps
     - 0.288, 5.4
   * - M7
     - straps and block supply pins, alternating nets
     - 0.544, 10.8

Each pitch is that of one net, and the VDD and VSS straps of a layer
alternate half a pitch apart, so each net has an M7 strap every 10.8 um. The
densities come from the drop budget. At the typical corner the block draws
about 87 mW, of which the eight SRAMs take 59 mW (their Liberty power plus
1.5 mW each), so the SRAM row carries about four times the current density of
the logic. With the kit's sheet resistances (M5 0.463, M6 0.38, M7
0.401 ohm/sq) and via resistances (8.2 to 17.2 ohm a cut), a grid with half
these densities dropped 12 mV on average and 61 mV in the SRAM row; the dense
M6 to M7 via arrays (28 cuts a crossing at a 0.078 um cut pitch) and the
shorter M6 runs bring the worst drop to about 9 mV.

M8 and M9 belong to the chip's grid and carry nothing of the slice. Static IR
drop is at most 3% per rail, fed from the M7 pins, with 1.5 mW counted per
SRAM. The drop of the chip's grid down to these pins adds to the slice's own,
so the chip's budget for its M8 and M9 grid must leave the slice its 3%.

Release 1.1
-----------

The pairing-disable bit reached the specification after release 1.0 had been
handed to chip integration, so release 1.1 keeps 1.0's outline, pins, abutment,
clock tree and the place of every cell that the change does not touch.

The RTL of 1.0 stays in ``rtl/`` and rebuilds the 1.0 layout. The change is a
patch, ``eco/rtl.patch``, that the build applies to a copy of the RTL, with
patches of the reference model and the bench beside it. It adds one register
bit and three pieces of logic:

* the issue-control flop in ``mdp_config``, written from write data ``[0]``
  when a selected CONFIG writes register 3, and cleared in reset;
* one gate in ``mdp_issue`` that holds the pairing candidates off while the
  bit is 1, which holds off both the pair and the conflict signals;
* bit 0 of the configuration read value for register 3.

``pair`` selects the operands and the clock-gate enables of all four columns,
so the change is made where it starts, on the pair and conflict nets of the
1.0 netlist, and every other register keeps its 1.0 logic. The ECO stage
places the new cells with every 1.0 cell locked, stitches the new flop into
one scan chain, clocks it from the nearest leaf of the ungated tree, and
routes again only the nets whose pins changed. The run record of the ECO
gives its cell and net counts. The flop joins scan chain 9, one of the
chains that were a flop shorter than the longest, so the sixteen chains still
differ by one flop at most (427 and 428).


Speed grade of 1.1875 GHz
-------------------------

The chip's faster part runs the matrix unit at 1.1875 GHz (842 ps), 19 steps
of the 62.5 MHz reference where the standard grade runs 17. The fast grade is
a second hard macro of the release 1.1 function: the same module, ports,
outline, pins and abstract, and the same throughput per cycle, so that the
chip can place either grade in the same 64 slots. Its timing views, mode
constraints, func budgets in the pin table, scan chain order and everything
inside the outline are its own. The standard grade (releases 1.0 and 1.1)
keeps its sources and rebuilds byte for byte.

.. list-table::
   :header-rows: 1

   * - item
     - standard grade
     - fast grade
   * - period (``func``)
     - 941 ps
     - 842 ps
   * - west inputs
     - 518 ps
     - 55% of the period, 463.1 ps
   * - east outputs
     - 423 ps
     - 45%, 378.9 ps
   * - north inputs, outputs
     - 470 ps, 423 ps
     - 50% and 45%, 421.0 ps and 378.9 ps

Everything else in the timing budgets above holds for both grades: the
``shift`` mode at 4.0 ns, uncertainty, derates, clock insertion and skew, and
the SLVT share. An east output and the next slice's west input share one
flop-to-flop cycle, and the controller's north budgets are its share of its
own cycle, so the fast grade keeps the shares of the period rather than the
absolute budgets. Its constraints compute them from the period.

At 941 ps the worst setup paths run through the E3 multiply (a column
half's operand register into ``product_high``) and the E4 dot sum, with the
accumulator loop close behind. At 842 ps every path loses 99 ps, so those
groups would need 85 to 88 ps and the loop 77 ps to keep the aimed +20 ps.
The levers, cheapest first, are synthesis at the fast period with the
threshold mix free up to the SLVT limit, copies of the operand register,
part of the first compression moved into E4, and useful skew on the capture
registers within the 18.2 ps that the skew limit leaves. The loop is one
register, so retiming and skew cannot help it, and its floor is clock to
output, the 2:1 choice, the add and setup. A change to the forwarding
distances would change the pipeline and is not among the levers.

The outline is frozen, and release 1.0 places at 55.3% of the core against
the floorplan check's ceiling of 57%, which leaves about 210 um2 of cells at
placement. The first lever costs no area and reached both aims, so the fast
grade implements the release 1.1 RTL unchanged; the other levers were not
needed.

The SRAM inputs need 50 ps of hold, and every SRAM signal pin faces an
accumulator channel. Hold buffers of SRAM inputs stand beside the pins and
those of the channel's own registers beside them, while any other hold buffer
is moved out of the channels after each hold repair. The SRAM clocks stay at
the middle of the register arrivals, and the SRAMs keep the standard grade's
places; an SRAM may move in x, and in y only by multiples of 2.16 um (eight
rows), so that its pins stay on the M4 tracks.

The four slices of a unit are of one grade.

Compact derivative
------------------

The chip's cost-reduced part gives each slice a slot of 155.520 x 77.760 um,
10.3% less area than the standard outline. The compact derivative is a third
hard macro of the release 1.1 function for it, at the standard clock
(941 ps) and with the standard grade's ports, budgets, pin sides and layers.
Its module and every view keep the name ``mdp_slice``; the derivative is told
apart by its folder and configuration. Everything inside the outline is laid
out anew, and the four slices of a unit are of one kind.

The core keeps the standard keep-outs and margins (1.026 um at the west and
east on the site grid, two rows under the north pins, one row above the
south edge), which gives the slot exactly:

.. list-table::
   :header-rows: 1

   * - item
     - standard
     - compact
   * - die
     - 164.214 x 82.080 um, 13,478.7 um2
     - 155.520 x 77.760 um, 12,093.2 um2
   * - core
     - 162.162 x 81.270 um (3,003 sites, 301 rows), 13,179 um2
     - 153.468 x 76.950 um (2,842 sites, 285 rows), 11,809 um2
   * - instances at placement, SRAMs and taps included
     - 7,288 um2 (1.1), 55.3%
     - planned 61.7%
   * - after routing, hold buffers included
     - 57.6%
     - about 64%
   * - logic region above the SRAM row
     - 162.2 x 52.2 um
     - 153.5 x 47.9 um

The planned figure counts release 1.1's full instance area in the compact
core, with no credit from resynthesis: synthesis at 941 ps no longer gains
area once it meets the clock, and synthesis at 842 ps cost 74 um2. So the
derivative starts near 62% at placement where the standard macro started at
53%, because the chip fixes its slot. The floorplan check holds placement
to 61.7%, -1.5 to +4 points, so an overfull placement still fails.

The SRAM row keeps its height (28.0 um and a 1.08 um halo), so the fill band
keeps its 455 M6 tracks and 66 to spare, while the logic region above loses
13% of its area and 8% of its horizontal tracks. The standard row does not
fit: four pairs with their channels (136.0 um), the 12.96 um middle gap and
the halos need 155.4 um against 153.47 um. The 1.1 layout's channels are
53% full and its middle gap 40%, and the gaps between neighbouring pairs
hold almost nothing, so the channels keep their 17.28 um and the pairs are
packed from the west and east edges inward:

.. list-table::
   :header-rows: 1

   * - item
     - x (um)
   * - pair 0 (low half, banks 0 and 1): SRAMs and channel
     - 2.106 to 36.116
   * - pair 1 (low half, banks 2 and 3)
     - 38.286 to 72.296
   * - middle gap, fill register column
     - 72.296 to 83.214 (10.918 um)
   * - pair 2 (high half, banks 0 and 1)
     - 83.214 to 117.224
   * - pair 3 (high half, banks 2 and 3)
     - 119.394 to 153.404

Each pair is one halo from the die's core edge or two halos from its
neighbour, rounded onto the site grid away from it. The middle gap must hold
the fill register column (8.64 um) and its two halos, 10.80 um, and the
floorplan stops if it does not. The SRAMs stay at y = 0.27 um, so their
pins meet the M4 tracks, and the west SRAM of each pair is mirrored, so that
every signal pin faces its channel. Pair p still lies under column p but
for 1.1 um: pair 1 begins inside column 0 and pair 2 ends inside column 3,
and the middle gap stands across the boundary of columns 1 and 2.

Pins follow the standard rules. The west and east pins keep release 1.0's
offsets and layers, identical on both edges, and the north pins keep 1.0's
layers and order, spread over the narrower columns (38.37 um each): about
0.38 um a pin on M5 and 0.36 um on M3, clear of the M5 straps. The power
grid keeps every pitch, so each net has 14 M7 straps instead of 15 for the
same current. Hold buffers stay out of the SRAM channels unless they serve
an SRAM input or a cell of that channel, as in the fast grade.

Spare-cell base
---------------

Once the chip's base-layer masks are made, a change to the slice can only be
made in metal, and only from cells that are already in the base. Release
1.4 is the standard grade's base for the next tape-out: release 1.1's routed
layout with islands of spare cells in its free sites. Every 1.1 cell keeps
its place, size and connections, the clock tree is not touched, and the
function is release 1.1's. The base is the variant ``mdp_slice-spare`` of
the standard macro, with its outline, pins, abstract and limits.

Island contents
~~~~~~~~~~~~~~~

Each island holds the same 18 cells, all of regular threshold, on adjacent
sites:

.. list-table::
   :header-rows: 1

   * - kind
     - cell
     - count
     - inputs held by
   * - two-input NAND, two-input NOR, inverter
     - ``NAND2x1``, ``NOR2x1``, ``INVx1``
     - 3 each
     - tie-high, tie-low, tie-high
   * - AOI22, OAI22, AOI21, OAI21
     - ``AOI22x1``, ``OAI22x1``, ``AOI21x1``, ``OAI21x1``
     - 1 each
     - tie-high, tie-low, tie-high, tie-low
   * - two-input XOR
     - ``XOR2x1``
     - 1
     - tie-high
   * - buffer
     - ``BUFx2``
     - 1
     - tie-low
   * - scan flop, the kind the scan swap uses
     - ``SDFHx1``
     - 1
     - tie-low (``CLK``, ``D``, ``SE``, ``SI``)
   * - tie-high, tie-low
     - ``TIEHIx1``, ``TIELOx1``
     - 1 each
     -

Every spare input is held through the island's own tie cells, never
straight to a rail, so that every output stands at a fixed level and a
change frees an input by cutting metal only. Each tie drives 18 inputs.
Outputs are left open. The flop's clock is held low, so it adds no sink to
the clock tree and its ``QN`` stays at a fixed level. The cells of an island
take 6.966 um of row (1.88 um2), and the 40 islands 75.2 um2, 0.57% of the
core. Spare cells are named ``spare_<island>_<kind>_<n>`` (for example
``spare_col21_nand2_0``), and the tie nets ``spare_<island>_tie_high`` and
``spare_<island>_tie_low``.

Reference change
~~~~~~~~~~~~~~~~

An island is sized by the change that it must take on its own. The
reference is release 1.1's: a scan flop and six gates in the configuration
and issue logic. Mapped onto one island it takes 12 of the 15 logic cells,
the flop and both ties, and leaves the OAI22, the OAI21 and the buffer:

.. list-table::
   :header-rows: 1

   * - release 1.1
     - island cells
   * - AND4, write strobe
     - two NAND2 (select, address) and a NOR2
   * - INV, inverse strobe
     - an inverter
   * - OA221, next state with reset
     - AOI22 (hold or write data, inverted), an inverter, and a NAND2 with
       the reset term, which gives the inverse of the next state
   * - scan flop with ``QN`` and the INV behind it
     - the spare flop alone: it stores the inverse of the next state, so
       ``QN`` gives the bit itself
   * - OR2, pairing gate
     - a NOR2 and an inverter
   * - AO31, read value
     - the XOR2 as an inverter of the address NAND2 (one input on the
       tie-high), AOI21, and a NOR2 as an inverter (one input on the tie-low)

The mapping is written as a netlist in ``spare/reference_change.txt``, and
``make check-spare-mapping`` evaluates it against release 1.1's gates for
every value of the eight inputs and of the stored bit (512 cases), and
counts its cells against the island mix. The flop of a change is clocked
from the nearest leaf of the ungated tree and joins a scan chain, as release
1.1's flop did.

Island plan
~~~~~~~~~~~

The islands follow the data flow. Each region is divided into equal cells
and an island is planned at the middle of each, so the farthest point of a
region lies half a cell's width plus half its height from an island:

.. list-table::
   :header-rows: 1

   * - region
     - size (um)
     - islands
     - farthest point (um)
   * - configuration, queue and issue strip at the west
     - 8.0 x 52.2
     - 3 down
     - 12.7
   * - logic region of each column (column 0 less the strip)
     - 40.5 x 52.2 (32.5 x 52.2)
     - 2 across, 3 down
     - 18.8
   * - SRAM channel between the halos
     - 15.1 x 28.0
     - 2, upper and lower half
     - 14.6
   * - gap between SRAM pairs 0 and 1, and 2 and 3
     - 1.14 x 28.0
     - 1
     - 14.6
   * - fill register column
     - 10.8 x 28.0
     - 1
     - 19.4
   * - west and east fill port strips
     - 2.2 x 28.0
     - 1 each
     - 15.1

That is 40 islands of 18 cells (720 cells, 2.4% of the 30,302 cells of
synthesis). The two gaps between neighbouring SRAM pairs hold fill-bus
repair buffers (55 and 99 in the 1.1 layout), which lie up to 25 um from the
channel islands, so each gap has an island of its own. A region's islands
cover their neighbours' edges too, and the island table checks the reach on
the cells as placed: every cell of the design must have an island within
20 um of routed (Manhattan) distance, about 5 ps of M2 to M4 wire at SS.

The flop (1.35 um) is wider than a gap between pairs, and no free run of the
west fill port strip holds it, so every island's flop goes first, to the
nearest run of free sites that holds it clear of the SRAM halos. The flops
of the two gap islands and of the west and east strip islands stand 12 to
15 um from their gates; every other flop stands within 4 um. A change that
needs a flop there takes it with that wire, or uses a neighbouring island.

Spare stage
~~~~~~~~~~~

The stage reads release 1.1's routed database. It places each island's flop,
takes fill and decap out of a window around each planned point (grown until
its free row is 2.5 times the island's gates), places the gates at the point
and legalizes them with every 1.1 cell locked, fixes the spares, connects
the ties, routes only the tie nets, and fills the free sites again. The
final stage of the 1.0 flow then writes the database, DEF, netlist and
parasitics. The base adds 720 cells and no 1.1 cell moves, resizes or goes;
utilization rises from 1.1's 57.6% to 58.2%. Placement itself stays 1.0's
(55.3%), so the floorplan check still reads 1.0's placement.

Timing and checks
~~~~~~~~~~~~~~~~~

A spare flop's clock pin sits on a tie-low net, so the timer sees no clock
there and the flop starts and ends no timed path. Its inputs are constants,
and its output drives nothing. No exception is set for the spares. The
clock check leaves out the clock pins of spare flops that a tie-low cell
holds, and prints how many; it fails a spare flop whose clock floats or
hangs on any other net. The floorplan check's scan part counts spare flops
apart from the chains, and fails a spare flop found on a chain.


Metal-only change
-----------------

Release 1.5 adds bit 1 of configuration register 3, counter read-clear
(interface, "Counter read-clear (1.5)"), to the spare-cell base of release
1.4 in metal alone. Every cell keeps its place, orientation and size, fill,
decap and taps stay, and only wires and vias of the lower metal layers
change. The change is the variant ``mdp_slice-metal`` of the standard macro,
with its outline, pins, abstract and limits.

The RTL change is ``metal/rtl.patch`` on release 1.1's copy: a read-clear
flop in ``mdp_config``, written with bit 0, the clear term of the stall
counter widened to a selected read of register 2 while the bit is 1, and
bit 1 of register 3's read value. The equivalence check of the 1.4 netlist
against the synthesized 1.5 RTL finds one register without a partner (the
bit) and 17 compare points that rest on it: the next states of the 16
counter bits and of ``read_data_e2[1]``. Traced back in the 1.4 netlist,
these start at three nets:

.. list-table::
   :header-rows: 1

   * - function
     - 1.4 net where it starts
     - change
   * - counter clear
     - ``_08757_``, reset or a write of register 2, whose one load is the
       inverter that drives all 16 counter bits
     - the inverter takes ``_08757_`` or (selected, register 2, bit 1)
   * - read value bit 1
     - ``_21273_``, read value bit 1 of registers 0 to 2, the D input of
       ``read_data_e2[1]``
     - the flop takes ``_21273_`` or (register 3 and bit 1)
   * - bit 1 itself
     - ``eco_issue_write``, release 1.1's write strobe of register 3, with
       write data bit 1 (``_31477_``) and the reset (``_06770_``)
     - a new flop that loads on the strobe and clears in reset

Mapping
~~~~~~~

The change takes 12 gates and the scan flop of two islands, cfg1 and col01,
chosen by the distance from each spare to the pins that it connects in the
1.4 DEF (cfg0 and cfg2 lie beyond 20 um of the change). Because the flop has
only ``QN``, it stores the next value of the bit itself and an inverter gives
the bit, so that the flop pairs with the RTL register in the equivalence
check. An unused input keeps its tie.

.. list-table::
   :header-rows: 1

   * - island
     - spares
     - function
   * - cfg1
     - AOI22, NAND2 (second input on tie-high, an inverter of ``_06770_``),
       NOR2, scan flop, inverter
     - next state: hold or write data bit 1, cleared in reset; the bit
   * - cfg1
     - NAND2, inverter, AOI21, inverter
     - register 3 decoded from ``net94`` and ``_21267_``, and read value
       bit 1
   * - col01
     - NAND2, inverter, AOI21, inverter
     - selected read of register 2 (``_08752_``, ``_08754_``) with the bit,
       or ``_08757_``: the new counter clear

``metal/mapping.csv`` lists every pin that the change connects, with the net
that it leaves: 39 spare pins, of which 26 leave a tie and 13 outputs start
a net, and three design pins moved onto new nets (the counter's clear inverter
``_54720_/A``, ``read_data_e2[1]/D`` and the scan input of the next flop on
the chain). ``metal/cone.txt`` states the change in the RTL's terms over the
nine input nets, and ``make check-metal-mapping`` evaluates the mapped logic
for all 512 input values and both values of the bit against it. The longest
new connection is 12.4 um, from the col01 AOI21 to the bit, against the 20 um
reach. The mapping takes 8 of cfg1's 15 logic cells and its flop, and 4 of
col01's logic cells. Both islands keep their OAI22, OAI21, XOR2 and buffer
free, and col01 its flop.

The flop is clocked from ``clknet_leaf_75_clk``, the nearest leaf of the
ungated tree wired on M1 to M3 alone, and takes the scan enable of
``net1523``, which the next flop on the chain uses. It joins chain 10 between
``u_port_regs.cmd_data[34]`` and ``product_high[10]`` of lane 0, byte 0,
where it lengthens the chain by 0 um; chain 10 was one of the twelve chains a
flop shorter than the longest, so all sixteen now hold 427 or 428 flops.

Layers
~~~~~~

A metal-only change pays for each mask that it opens. The nets that the
change touches were wired in the base on these layers:

.. list-table::
   :header-rows: 1

   * - nets
     - base layers
   * - seven design nets (``_06770_``, ``_08752_``, ``_08757_``,
       ``_21267_``, ``_31477_``, ``eco_issue_write``, ``net94``), the clock
       leaf ``clknet_leaf_75_clk``, the chain link ``_00329_`` and the three
       tie nets
     - M1 to M3
   * - ``_21273_``, ``eco_issue_write_n``
     - M1 to M4
   * - ``_08754_``
     - M1 to M5
   * - ``net1523`` (scan enable)
     - M1 to M6

We predicted before the first route that the change opens M1 to M4 and the
vias V1 to V3, and that every layer above stays as the base has it. The stage
therefore routes the touched nets globally on M2 to M4, adds branches to the
kept wires of design nets rather than routing them again, and routes anew
only the tie nets of the two islands, whose wires free the islands' tracks.
The detailed router keeps the base's range of layers and holds every other
net, so that it moves no neighbour. ``make metal-layers`` compares the base
and the change layer by layer in the GDS and the DEF, and fails a changed
layer outside M1 to M4 and V1 to V3, any base layer, and any cell or power
wire that moved.

Metal stage
~~~~~~~~~~~

``flow/metal.tcl`` starts from the 1.4 routed database. It places, sizes,
buffers and legalizes nothing: it reconnects the pins of the mapping in the
database, checking that each leaves the net that the mapping names, routes
the touched nets incrementally, extracts and reports timing, counts cells
added, removed, moved and resized (all zero), and writes the chain report
again. A hold miss on a new path would be mended with a spare buffer or an
inverter pair from the islands in reach; none was needed.
