Design review
=============

The plan was reviewed by reading and arithmetic against the requirements,
once before design work (R1 to R11), once more after the layout was signed
off (R12 to R14), once for the release 1.1 change (C1 to C5), once for
the 1.1875 GHz speed grade (S1 to S8), once for the compact derivative
(K1 to K4), once for the spare-cell base (B1 to B4) and once for the
metal-only change of release 1.5 (MC1 to MC4), each before that work was
done. Each
finding below was shown with a failing case. The first review's fixes went
into the plan before the RTL was written; the second review's went into the
specification, the reference model and the testbench, and the RTL needed
none. The speed grade's fixes went into its plan, its checks and its flow
settings. The last column names the testbench run
(``+test=...``) or the layout run that covers the finding.

.. list-table::
   :header-rows: 1
   :widths: 6 34 8 30 22

   * - id
     - failing case
     - severity
     - fix
     - covered by
   * - R1
     - With every command issued the cycle after capture, two groups were
       never visible together, so no pair formed and a 6-entry queue of
       4,224 flops was never written.
     - high
     - Each command waits one cycle in a pending stage and pairs with the
       command in the west register. The queue is those two entries, and the
       issue rule keeps it from overflowing whatever the credits (interface,
       Credits).
     - ``pairing`` run (pairs, conflicts, credit pulses of 2, stall counter);
       the occupancy assertion in every run
   * - R2
     - A four-vector group at v = 1 and a two-vector group at v = 1 in the
       next cycle accumulate row 33 in different lane groups, so a 2:1 loop
       mux that sees only its own lane group gives a wrong sum.
     - high
     - Lanes compute dot sums only. The write crossbar carries them to one
       accumulator per bank and lane, so the loop stays a local 2:1.
     - ``forwarding`` run (distances 1 to 6, alternating group sizes on one
       row); placed loop timing at SS
   * - R3
     - With lane groups placed by source slot, at least 768 crossbar and
       forwarding wires cross the middle cut, 79% of the M4 tracks.
     - high
     - Columns by 32-bit lane index, low SRAM halves under columns 0 and 1
       and high halves under 2 and 3, so the write crossbar stays inside a
       column.
     - global route of the placed design with no overflow, congestion map
       in the placement run record
   * - R4
     - Counting slice 3's credits gives a 7-cycle loop against 6 credits,
       and operands sent to all slices in one cycle pair slice 3's command n
       with beat n + 3.
     - medium
     - Operands are skewed by instance, credits are counted at slice 0 and
       returns are deskewed by the controller.
     - ``workload`` run, whose controller counts credits with the stated
       latency and must reach 990 groups per 1,000 cycles
   * - R5
     - Base 12 with offset 4 wrote rows 16 and 48; rotation within a
       quarter gives rows 0 and 32.
     - medium
     - Row = 16q + (v mod 16), q = i for four-vector groups and
       2i + base[4] for two-vector groups.
     - ``rows`` run and the model's known-answer cases
   * - R6
     - A read and a write of one word at one SRAM edge return old data, and
       no register held the written value; an extract one command after a
       dot into its row read the row before the sum existed.
     - medium
     - A last-write register per bank, a source and an edge for each
       distance from 1 to 3, and the extract taken after the loop at E6.
     - ``forwarding`` run (dot and extract at distances 1 to 6)
   * - R7
     - A reset and a clock gate on the fill register put logic between port
       and flop; a gated valid repeats a beat, and during reset the valid
       leaves reset unknown.
     - high
     - Command, index and fill stages are plain flops with no reset and no
       gate; the queue drops commands in reset; the reset lasts 8 cycles.
     - ``reset`` run (reset alone, in mid-traffic with fills, a command in
       the first cycle after reset); the four-state reset simulation; the
       port structure check
   * - R8
     - A register enabled only through its clock gate reloads every cycle
       once an override forces the gate open.
     - medium
     - Gated registers that hold state have a D-path load enable; valids,
       pointers and counters are on the ungated clock.
     - ``gates`` run (random traffic with every override on)
   * - R9
     - With the scan enable held at 1, no clock passes the clock gates in
       the timer, so hold on scan hops between gated groups is neither
       repaired nor seen.
     - medium
     - The flow's constraints leave ``n_scan_en`` free; only the sign-off
       modes hold it.
     - sign-off hold in mode ``shift`` at the fast corner; the scan shift
       simulation through every chain
   * - R10
     - M6 straps over the SRAM row leave about 266 usable tracks for 289
       fill wires; without M6 there, four 0.12 um M5 straps per SRAM drop
       about 4.1%.
     - medium
     - The fill band spans the SRAM row and the M4 and M6 tracks beside it,
       with the strap gaps counted in the specification; M5 straps over the
       SRAMs are at least 0.5 um wide.
     - global route with no overflow in the fill band; sign-off IR drop
   * - R11
     - The plan's registers need about 12,000 flops, not 10,000, and a
       180 x 90 um outline starts near 61%.
     - low
     - The estimate is 8,000 to 12,000 flops and about 190 x 95 um, and
       trial synthesis sets the outline.
     - the first synthesis' cell and flop counts and the floorplan's
       measured utilization (specification, Floorplan)
   * - R12
     - A controller that registers its credit count spends a credit 5 cycles
       after it spent the last one (command register, E0, issue at E2,
       ``n_credit``, count), so the plan's 4 credits give 800 groups per
       1,000 cycles against the required 990.
     - high
     - The controller starts with 8 credits, and the specification states the
       edge at which ``n_credit`` changes and the 5-cycle loop. The slice is
       unchanged.
     - ``workload`` run (8 credits, registered count, 1,000 groups per 1,000
       cycles); ``credits`` run (4 credits, which must give exactly 800)
   * - R13
     - The plan gave a configuration read no return latency. A read returned
       early would meet an older extract's E6 return on the one return port,
       or overtake it.
     - medium
     - Reads return at E6 through the extract's return pipeline, so returns
       keep command order and never meet.
     - ``config`` run (an extract and a register read at every spacing from
       0 to 8 in both orders, and alternating back to back)
   * - R14
     - The plan gave the context enables no reset value, no sampling edge and
       no effect. A slice that dropped every command of a disabled core would
       never answer an extract, and one that gated the array write at E7 would
       lose a group that issued before the disable.
     - medium
     - Enables reset to 1111 and are read at issue. A disabled core's DOT and
       ZERO issue, pair and return credits but leave the array unchanged; its
       EXTRACT returns the row.
     - ``config`` run (a disable at every distance from 0 to 8 behind a group,
       groups and extracts behind it); ``pairing`` run (disabled cores pair
       and conflict)
   * - C1
     - Editing the change into ``rtl/`` loses the start: ``make gds`` no longer
       rebuilds the 1.0 layout, the lock check fails on every landing, a frozen
       table in the 1.0 configuration compares the start with itself, and
       ``make update-views`` writes the 1.0 views again.
     - high
     - ``rtl/``, ``model/``, ``tb/``, the flow scripts and the 1.0
       configuration keep their 1.0 text. The RTL, model and bench changes
       are patches in ``eco/`` that ``make eco-src`` applies to a copy in
       ``build/eco/src``. The ECO has its own configuration, build folder,
       views (``eco/views``) and rebuilt entries.
     - lock check; ``make eco-start`` (the start's DEF against the hash of a
       rebuild at 3cc5957); the ECO configuration's frozen check (r19, r20)
   * - C2
     - ``pair`` selects the D inputs of 392 lane and half-sum flops and three
       clock-gate enables in each column. Copying the cones of every register
       whose function changed re-implements the operand select, and a
       narrower copy leaves the columns pairing while the issue logic does
       not.
     - high
     - The change is made where it starts: the new flop with its decode and
       reset, one gate on the one net that marks two two-vector groups (it
       feeds the pair, the credit and the conflict terms), and bit 0 of the
       read value. Every other register keeps its start cone.
     - equivalence of the ECO netlist with the resynthesized patched RTL
       (6,836 registers); the ECO's cell counts against their goals (r19,
       r20)
   * - C3
     - The routed start carries fill and decap on every free site, so with
       every start cell locked the new cells cannot be legalized.
     - high
     - Fill and decap are taken out in a window around the change, every
       start cell stays locked through placement, and fill goes back after
       routing. The frozen check leaves fill out of its items, so no fill
       name is listed as an exception.
     - frozen check with placement kept; the counts without fill in the ECO
       report (r19, r20)
   * - C4
     - The new flop lengthens one scan chain by one per slice and four per
       unit and shifts every bit behind it, so patterns built from the 1.0
       chain table fail.
     - high
     - The integration notes and the 1.1 release notes carry the new chain
       table (chain 9, 428 flops per slice, 1,712 per unit, output now true
       at ``e_scan_out[9]``) as something integration takes again.
     - scan shift check on the ECO layout (all 16 chains); the chain table in
       the integration notes
   * - C5
     - Two timing statements of the change were wrong: with the bit at 1 a
       reset first sampled at the second group's E5 discards that group,
       while with the bit at 0 the pair wrote it; and a CONFIG always issues
       from the pending stage, so no group is pending when it issues.
     - medium
     - The interface states that contents match only for streams that no
       reset cuts, and that the command behind a CONFIG pairs or not under
       the new value at the next edge.
     - ``issue_control`` run (resets first sampled at E3 to E6 of a pair's
       second group under both values, rows read back; CONFIG directly ahead
       of a pair)
   * - S1
     - The pin table carries each port's func budgets from the limits, so a
       fast table cannot equal release 1.0's line for line (1,518 of 1,519
       rows differ), and copying 1.0's budgets would hand the chip those of
       a 941 ps part.
     - high
     - The abstract is compared line for line below its generated-by line,
       and the pin table column by column: geometry, driver, load and shift
       columns equal to 1.0's, func columns equal to the fast limits.
     - ``make check-fast-views`` (drop-in check), with three planted faults
       in the fast configuration: a moved pin in the abstract, a moved pin
       in the table and 1.0's func budgets in the table
   * - S2
     - The worst setup paths at 941 ps are the E3 multiply and the E4 dot
       sum, not the accumulator loop. At 842 ps they fall to about -67 ps
       and need about 88 ps for the +20 ps aim, while the plan's levers
       acted on the loop only.
     - high
     - The first trial ranks the path groups by the gain needed at 842 ps,
       and E3 gets levers of its own, cheapest first.
     - The ranked table of run r23, and the fast sign-off setup figure
       (r23, r24)
   * - S3
     - The floorplan check holds placement utilization to 53% -1.5/+4
       points, and 1.0 sits at 55.3%, so about 210 um2 remain for a faster
       netlist and its hold buffers.
     - high
     - An area budget of about 210 um2 at placement, spent on E3 first;
       threshold swaps ahead of upsizing; utilization measured in the first
       trial.
     - ``make fast-check-floorplan`` on the fast placement (in CI), and the
       global-route overflow in r23 and r24
   * - S4
     - Every SRAM signal pin faces an accumulator channel, and the SRAM
       inputs need 50 ps of hold. With hold buffers kept out of the
       channels each net would detour through the channel mouth, and early
       SRAM clocks took 77.7 ps of the 80 ps skew in r15.
     - high
     - Hold buffers of SRAM inputs may stand beside the pins, and those of
       cells in the same channel beside their cells. Other hold buffers are
       moved out of the channels after each hold repair (the flow's channel
       rule, set for the fast grade). SRAM clocks stay at the middle of the
       register arrivals.
     - Hold at FF into the SRAM inputs in the fast sign-off, the clock
       check's skew, and the layout's count of hold buffers in the channels
       (r24)
   * - S5
     - The worst loop path runs from ``result`` back to ``result`` of one
       register, so retiming keeps that register and skew cannot help it.
     - medium
     - The plan states the loop's floor and drops retiming there.
     - The loop's rows in the ranked tables of r23
   * - S6
     - The lock holds the fast limits file, which the project lacked, so
       every configuration's lock check failed.
     - medium
     - The first landing copies the file, and the README says that older
       release commits rebuild their layouts with ``make gds`` and are signed
       off again from the current commit.
     - The lock check in CI
   * - S7
     - 55% of 842 ps is 463.1 ps, and a budget of 463 ps is below the
       locked one.
     - low
     - The fast SDC computes the func budgets from the period, as the shift
       constraints do.
     - The sign-off ``sdc`` check of the fast configuration
   * - S8
     - The SRAM pins land on M4 tracks only at y = 0.27 um, so a move north
       keeps them on track only by multiples of eight rows (2.16 um).
     - low
     - SRAMs move in x, and in y only by multiples of 2.16 um.
     - The floorplan check's SRAM rules and the router's pin access on the
       fast layout; the fast grade keeps the standard SRAM places
   * - K1
     - The compact plan named the views and the GDS top cell
       ``mdp_slice_compact`` while the RTL top and the locked bench keep
       ``mdp_slice``. The sign-off decks look for a GDS cell named after the
       design's top, so DRC and LVS would find no cell, and a renamed copy
       handed over would not be the GDS that sign-off judged.
     - high
     - Every view of the derivative keeps ``mdp_slice``. It is told apart by
       its folder (``compact/``) and configuration name, and a part's
       library holds one kind of slice.
     - SIGNOFF PASS of ``mdp_slice_compact`` with DRC and LVS run on the
       compact GDS; ``make compact-check-handoff`` and ``make
       check-compact-views`` on ``compact/views``
   * - K2
     - Chains are stitched again by location in a new layout, so their
       lengths and output polarity change (the fast grade's chains 0 to 3
       hold 428 flops and 4 to 15 hold 427, inverted). Release 1.1 patterns
       on a compact unit would shift the wrong count and read outputs with
       the wrong polarity.
     - medium
     - The integration notes give the compact chain table and say that
       patterns are generated again from the compact netlist, with the list
       of views that the chip takes again.
     - The scan shift simulation through all sixteen chains of the compact
       netlist (``make compact-check-scan``), which also holds the chain
       table to the chain report
   * - K3
     - 7,288 um2 of instances in the 11,809 um2 compact core is 61.7% at
       placement, 4.7 points over the standard check's 57% ceiling, and no
       run showed that resynthesis at 941 ps gives area back (synthesis at
       842 ps cost 74 um2).
     - medium
     - The budget counts 1.1's full area with no credit from resynthesis.
       The derivative's utilization follows from the chip's slot, the
       specification and README say that it starts near 62%, and its
       floorplan check holds placement to 61.7%, -1.5 to +4 points.
     - ``make compact-check-floorplan`` on every placement in CI, and the
       global-route overflow at placement in the trial (r26)
   * - K4
     - Four compact slices are 622.08 um wide against 656.86 um, so the
       unit's east pins, which carry the fill bus on to the cores, stand
       34.78 um further west; only their heights are unchanged.
     - low
     - The plan keeps the pin heights, and the integration notes give the
       unit's width and east pin positions.
     - The pin check of the compact table against release 1.0's (``make
       check-compact-views``) and the integration notes
   * - B1
     - Release 1.1's change (a scan flop, AND4, INV, OA221, INV, OR2 and
       AO31) mapped onto the first island mix (9 logic cells) needs 11 or
       more: the write strobe 3, the next state with reset 4 since the
       ``QN``-only flop stores the inverse, the pairing OR 2 and the read
       value at least 2.
     - high
     - The specification maps the change gate by gate, and the island holds
       3 each of NAND2, NOR2 and INV, AOI22, OAI22, AOI21, OAI21, XOR2, a
       buffer, the scan flop and two ties (18 cells). The mapping takes 12
       of the 15 logic cells.
     - ``make check-spare-mapping`` (512 cases against release 1.1's gates,
       and the island mix); the metal-only change of a later release
   * - B2
     - The floorplan check reads the placement, which for a base without a
       placement stage is 1.0's (55.3%, no spares). On the final DEF it
       counts every cell, 58.2% with the spares against a 57% ceiling, and
       it requires every scan flop on a chain, so 40 tied spare flops would
       fail it.
     - high
     - The utilization window stays on the placement, and the base reports
       its final utilization against 1.1's 57.6%. The scan part counts spare
       flops apart from the chains, prints them, and fails one found on a
       chain.
     - ``make check-floorplan`` on the placement in CI and in
       ``make spare-project-checks``, with a planted spare flop on a chain;
       the final utilization in the release 1.4 run record
   * - B3
     - The clock check takes its sinks from every register clock pin, so
       the spare flops' clock pins on a tie-low net have no arrival and
       "clock reaches every sink" fails with 40 sinks.
     - medium
     - The check leaves out clock pins of the spare prefix on a tie-low net
       and prints how many, and fails a spare flop whose clock floats or
       hangs on another net.
     - ``make spare-check-clock`` on the base, with planted faults for a
       floating spare clock and a clocked flop renamed into the prefix
   * - B4
     - One island in a 15.1 x 28 um channel leaves cells 21.6 um away, the
       fill port buffers stand 32 um from the nearest channel island, and an
       island moved to room with no bound loses its reach unchecked. The two
       1.14 um gaps between SRAM pairs hold 55 and 99 repair buffers up to
       25 um from any channel island.
     - medium
     - Two islands in each channel, one at each fill port strip and one in
       each gap between pairs (40 in all). The island table gives each
       island's reach as placed, and its generator fails any cell more than
       20 um from an island.
     - ``make spare-islands`` on the base, with a planted island moved 30 um;
       the island table in the release 1.4 run record
   * - MC1
     - Release 1.1's interface lets a register-3 write carry anything in
       data bits 15:1, and the 1.1 bench writes 16'hFFFF, 16'h8001 and
       random data there. On the 1.5 netlist each such write sets bit 1,
       register 3 then reads 3 where 1 is expected, and the next read of
       register 2 clears a counter that the 1.1 model keeps.
     - high
     - Release 1.5 states the interface change (bit 1 defined, bits 15:2
       reserved and written as 0), and the integration and release notes
       tell the unit controller what to write. The 1.1 runs hold bit 1 at 0
       on register-3 writes; three of them replay the same draw with 1.1's
       data on bit 1 against the 1.5 model.
     - the 1.5 bench (``+register3_data=both`` in the config, issue_control
       and second random runs, ``+test=read_clear``) on the RTL and, through
       the sign-off command, on the routed netlist; interface, Counter
       read-clear (1.5)
   * - MC2
     - The metal-only recipe removes each touched net's whole wire, clock
       nets are routed on M4 to M7, and release 1.4's stage moved 47
       untouched nets with 99 M5, 85 M6 and 17 M7 route statements changed.
       A clock leaf capped at M4 keeps one horizontal layer.
     - high
     - A table of the base layers of every touched net comes before the
       configuration; the clock leaf, scan enable and chain link are chosen
       among the lowest wired; M1 to M4 and V1 to V3 are predicted and every
       other layer is frozen; a layer the router changes against the
       prediction is traced to its cause in the stage first.
     - ``[frozen]`` with ``layers`` M5 to M9 and V4 to V8 in
       ``signoff/mdp_slice-metal.toml``, and ``make metal-layers``, whose
       mask list goes into the hand-off; the layer table in the
       specification
   * - MC3
     - The clock check fails any spare flop whose clock is not on a tie-low
       net, and the island table fails a spare whose input is off its tie or
       whose output drives a net. Loosening either by prefix would drop the
       new sink from skew.
     - medium
     - Both take the mapping table's list of used spares; a used spare is
       checked as a design cell (clock sink, chain member, nets reported),
       the rest as in 1.4. The floorplan check's scan part takes the same
       list.
     - ``make metal-check-clock`` and ``make metal-islands`` on the 1.5
       layout, with planted faults for the used flop's clock cut and a free
       spare's input moved off its tie; ``make metal-check-scan`` with the
       new chain table
   * - MC4
     - The island table's reach measures distance from the cells nearest an
       island, not to this change's pins. Release 1.1's change sat at x 9 to
       15 um, y 46 to 55 um, about 26 um from cfg0 and 36 um from cfg2.
       Mapped as 1.4 mapped the reference change, the change takes 10 to 13
       gates, and an island has one AOI21 and one AOI22.
     - medium
     - Islands are chosen by the distance from each spare to the pins that
       it connects in the 1.4 DEF (cfg1 and col01), every connection at most
       20 um, and the size is taken from the mapped table (12 gates and the
       flop).
     - ``make check-metal-mapping`` (512 input values and both values of the
       bit against the RTL cone, every distance against 20 um), with a
       planted NOR2 in place of a NAND2
