r16: SRAM clocks at the register middle, south row margin
=========================================================

Derated clock skew was 77.7 ps against 80 ps. The earliest sinks were SRAM
clock pins, although the tree stage hangs the SRAMs on the branch whose
arrival lies nearest the middle of the register arrivals. Its choice was
between two feeds, the net ahead of the nearest leaf buffer (about 164 ps at
the tree stage, against a middle of 187 ps) and the leaf net itself (about
207 ps), with one BUFx12 at the SRAM. Six of the eight SRAMs took the early
feed and stood 20 to 40 ps ahead of the registers.

We timed the paths that start or end at the SRAMs on the r15 layout before
moving them (flow timer with the kit's libraries, func constraints, flow
SPEF). None needs an early SRAM clock: the read data reached the addend
registers with 516 ps to spare at SS and the address and write data reached
the SRAMs with 208 ps. Only hold into the SRAMs (50 ps in the SRAM's view,
17.7 ps left at FF) gains from an early clock, and it has the setup room for
repair buffers.

The tree stage (8e2fd3c) now also sizes the SRAM's clock buffer, from
BUFx12 down to BUFx6f, and keeps the feed and size that bring the clock pins
nearest the register middle. At the tree stage the SRAM pins came out at
175 to 185 ps against a middle of 183 ps.

Two more changes went into the same layout run:

* The hand-off views showed the layout reaching 0.023 um below the die: the
  bottom rails were centred on the south edge, and the M5 straps ended on
  them. The core now starts one row (0.27 um) above the south edge, with one
  row fewer (301). The SRAMs stand on the core's edge, and the M4 tracks
  start 0.042 um up so that the SRAM pins still fall on them. No shape of
  the GDS lies outside the die now.
* Moving the SRAM clocks left the routed layout with 14 ps of setup on the
  flow's timer, where 22 ps had been, and sign-off read +22.0 ps. The ECO
  stage now aims setup at 25 ps as well as hold at 12 ps; it resized cells
  and added 767 hold buffers, and sign-off reads +31.5 ps.

The layout came out of four trial runs, each in a build folder of its own
from the same synthesized netlist:

.. list-table::
   :header-rows: 1

   * - trial
     - change
     - result
   * - 1
     - SRAM clock buffer sized
     - skew 65.8 ps; sign-off setup +23.0 ps, hold +12.5 ps (``--only``
       slack, electrical, clocks, parasitics)
   * - 2
     - and the core one row up, SRAMs on the core's edge
     - detailed routing stopped (DRT-0073): 1,456 SRAM pins off the M4
       tracks
   * - 2b
     - SRAMs left on the die's edge
     - the macro placer refused them outside the core (MPL-0034)
   * - 3
     - and the M4 tracks 0.042 um up
     - routed clean; skew 61.8 ps; sign-off setup +22.0 ps, hold +11.9 ps
   * - 4
     - and the ECO aiming setup at 25 ps
     - sign-off setup +31.5 ps, hold +12.5 ps; kept (8e2fd3c)

.. list-table::
   :header-rows: 1

   * - figure
     - r15 (ab6ab02)
     - r16 (8e2fd3c)
   * - clock insertion at SS, own check, derated
     - 134.2 to 211.9 ps
     - 149.4 to 211.2 ps
   * - clock skew at SS, own check, derated
     - 77.7 ps (59.9 among late arrivals)
     - 61.8 ps (40.8 among late arrivals)
   * - SRAM clock pins, late arrival at SS
     - 152.0 to 202.1 ps
     - 170.4 to 181.9 ps
   * - register clock pins, late arrival at SS
     - 179.3 to 211.9 ps
     - 175.2 to 211.2 ps
   * - SRAM read data to addend, setup at SS
     - +516.2 ps
     - +539.1 ps
   * - address and write data to SRAM, setup at SS
     - +208.3 ps
     - +263.8 ps
   * - write data to SRAM, hold at FF
     - +17.7 ps
     - +17.7 ps
   * - SRAM read data to addend, hold at FF
     - +154.1 ps
     - +158.5 ps
   * - hold buffers at the tree stage, cells added by the ECO
     - 2,237, 603
     - 1,972, 767
   * - sign-off setup, SS
     - +32.8 ps
     - +31.5 ps
   * - sign-off hold, FF
     - +11.3 ps
     - +12.5 ps
   * - global route, gcell edges over the derated capacity
     - 5
     - 2
   * - lowest shape of the GDS
     - -0.023 um
     - 0

The SRAM and register arrivals and the SRAM path slacks come from a timing
session of this study on each routed layout, with the kit's SS libraries,
the flow's SPEF and the func constraints. It read one accumulator path of r16
(``loop_select`` to ``result[31]`` of bank 2 in column 3) at +5.9 ps. With
the flow's constraints, which leave ``n_scan_en`` free, the same session
reads +32.3 ps on that path, and the sign-off command, which holds
``n_scan_en`` at 0 as the func constraints do, reads no path below +31.5 ps.
The two readings differ in the delays of two adder cells on the path, with
no constant on their inputs, and OpenROAD's timer, given the same session
with the func constraints, reads +61.0 ps: the router's timer times these
cells slower once a case analysis is set (tools/README.rst, Known
differences). The flow times with its own constraints, which set none. Its
figures therefore compare the two layouts with one timer and say nothing
about margins. The skew figures come from ``make check-clock`` and the
slacks from the sign-off command.

Global-route overflow
---------------------

Both runs leave a few gcell edges one track over the global router's derated
capacity, all in the fill band over the SRAMs: five in r15, at x = 30, 67 and
133 um, and two in r16, both at x = 133 um, over the pin edge of
``u_bank2_hi``. The SRAMs block M1 to M4, and M5 and M7 run north to south,
so over an SRAM M6 is the only horizontal layer. A 0.57 um gcell holds nine
M6 tracks, of which the 10% reserve (``m6_adjustment``) leaves eight to the
global router. The two edges carry nine wires: seven fill-bus nets
(``e_fill_data[40]`` and its neighbours) from the register column in the
middle to their east output buffers, and two local nets. The router's own message says that every such edge still
has free tracks, and the detailed router routes them with no violation
(5_route_drc.rpt and 5_eco_drc.rpt empty; the sign-off routing check
passes). We leave them: lowering the reserve would only hide the count, and
the fill pins, the SRAM row and the fill column are part of the frozen
floorplan.

Sign-off
--------

``signoff run --record`` on the routed layout of 8e2fd3c, with the
committed views of d0164cb:

::

    PASS  rebuilt      5 of 5 items passed
    PASS  slack        36 of 36 items passed
       pass setup/func/SS | 0.031549 ns (at least 0)
    PASS  ir           2 of 2 items passed
       pass drop/VDD | 1.2524 % (at most 3)
       pass drop/VSS | 1.2349 % (at most 3)
    PASS  goals        3 of 3 items passed
    PASS  faults       12 of 12 items passed
    N/A   record       14 figures were written to runs/signoff.csv, not compared
    figures: synth_cells=30192 die_area_um2=13479 core_area_um2=13179 cell_area_um2=5630 power_mw=87.545 setup_slack_ns=0.031549 hold_slack_ns=0.012458
    SIGNOFF PASS mdp_slice: 30 passed; not applicable: frozen, antenna, levels, record

The run renewed ``runs/signoff.csv``. Every project check passed on this
layout (``make project-checks``): floorplan and scan targets, clock tree,
SLVT 6.4% of cells, port structure, scan shift of all 16 chains, Liberty arcs
within 1.1 ps, abutment setup 364.7 ps at SS and hold 107.6 ps at FF, the
hand-off views as the chip reads them (59 items), the reset X check and
208 model answers.
