r26: compact derivative trial in the 155.52 x 77.76 um slot
===========================================================

The compact derivative puts the release 1.1 function at 941 ps into the
cost-reduced part's slot of 155.520 x 77.760 um, 10.3% less area than the
standard outline. The trial synthesized the 1.1 RTL at 941 ps, placed it in
the compact floorplan and routed it, on the working tree of 7b3f7be with the
compact settings and the packed SRAM row (committed as e59266a and 625c1bb).

Floorplan
---------

The core keeps the standard edge keep-outs and margins: 2,842 sites by 285
rows, 153.468 x 76.950 um (11,809 um2), which gives the slot's die exactly.
The standard SRAM row does not fit in it: four pairs of 8.36 um SRAMs with
their 17.28 um channels (136.0 um), the 12.96 um middle gap and the halos
need 155.4 um against 153.47 um.

We measured what the 1.1 layout's SRAM row holds before choosing the widths
(``build/eco/layout/6_final.odb``, cells whose centre lies within 29.1 um of
the south edge, fill, decap and taps left out):

.. list-table::
   :header-rows: 1

   * - region of the 1.1 row
     - width (um)
     - cells
     - flops
     - hold buffers
     - cell area (um2)
     - utilization
   * - channel, pair 0
     - 17.29
     - 1,691
     - 379
     - 192
     - 267.7
     - 53.2%
   * - channel, pair 1
     - 17.29
     - 1,669
     - 385
     - 210
     - 267.2
     - 53.1%
   * - middle gap (fill registers)
     - 12.97
     - 829
     - 315
     - 164
     - 152.2
     - 40.3%
   * - channel, pair 2
     - 17.29
     - 1,700
     - 357
     - 178
     - 259.9
     - 51.7%
   * - channel, pair 3
     - 17.29
     - 1,743
     - 356
     - 202
     - 261.7
     - 52.0%
   * - gap between pairs 0 and 1 (and 2 and 3)
     - 3.30
     - 55 (99)
     - 0
     - 1 (0)
     - 4.9 (5.8)
     - 5 to 6%

The channels are about 53% full, the level of the compact core as a whole,
so they keep their 17.28 um: a narrower channel would hold the same
accumulators and the hold buffers of 1,136 SRAM inputs at a higher density
than the logic above. The gaps between the outer and inner pairs hold almost
nothing, and the middle gap is 40% full. So the pairs are packed from the
west and east edges inward, one halo from the edge and two halos apart, each
edge rounded onto the site grid away from its neighbour, and the middle gap
takes the rest: 10.918 um between SRAM edges, against the fill register
column (8.64 um) and its two halos, 10.80 um. The SRAMs stay at y = 0.27 um
and every SRAM signal pin faces its channel. The floorplan stage stops if
the middle gap falls under 10.80 um.

The floorplan stage's report (``2_outline.txt``)::

    cells 30310 (6836 flops at scan size) 5075.4 um2
    srams 1872.6 um2
    used core 153.468 x 76.950 um, die 155.520 x 77.760 um
    sram row packed from the edges: middle gap 10.918 um between SRAM edges, planned at least 10.800 um

Synthesis
---------

Synthesis of the 1.1 RTL at 941 ps with the standard options gave the same
netlist as the 1.1 reference synthesis, byte for byte (sha256 200bdb33...):
30,302 cells, 6,836 flops, 6,411.6 um2, 5.4% SLVT, an estimate of -18.6 ps
before placement (the standard grade's synthesis reads the same).

Placement and global route
--------------------------

.. list-table::
   :header-rows: 1

   * - figure
     - standard 1.0 layout
     - compact trial
   * - utilization at placement, SRAMs and taps included
     - 55.3%
     - 61.5% (planned 61.7%)
   * - router's timer at placement, setup at SS, scan flops, clock gates, OCV and uncertainty in
     - -50.0 ps, TNS -713 ps
     - -28.3 ps, TNS -175 ps
   * - global-route overflow at placement
     - 3 tracks
     - 2 tracks, both in the fill band, 0 in the four columns
   * - lane registers inside their column guides
     - 
     - 94.3, 94.8, 99.8 and 98.2%

The congestion report at placement holds two gcell edges, each one track
over the derated horizontal capacity::

    capacity:8 usage:9 congestion:1   bbox = (127.1100, 15.3900) - (127.6800, 15.9600)
    capacity:25 usage:26 congestion:1   bbox = (39.3300, 29.0700) - (39.9000, 29.6400)

The first lies in the channel of pair 3, the second at the top of the halo
between pairs 0 and 1. The logic region, with 8% fewer horizontal tracks than
the standard one, shows no overflow, so the crossbars and north operand drops
fit. The worst path at placement is E4 (``product_high`` to ``dot`` in
column 3), the group that binds in every layout of this RTL. The placement
picture shows the packed row, the pairs 0 and 1 and 2 and 3 two halos apart
and the fill column in the middle gap.

With no overflow in the logic region and setup 22 ps better at placement
than the standard layout's, the trial went on to the clock tree and routing.

Clock tree, routing and repair
------------------------------

.. list-table::
   :header-rows: 1

   * - stage
     - router's timer, setup and hold (ps)
     - notes
   * - clock tree
     - +2.1, +9.9
     - insertion 159.6 to 229.3 ps, skew 69.7 ps at SS
   * - routing
     - +14.5, +6.8
     - 2 tracks of overflow, fill band
   * - repair round
     - +25.0, +13.1
     - 606 cells added, 1,212 nets routed again
   * - final
     - +25.0, +13.1
     - utilization 64.0% with hold buffers

Hold buffers in the SRAM channels after each stage (``*_channel_hold.txt``):

.. list-table::
   :header-rows: 1

   * - stage
     - toward SRAM inputs
     - toward cells of the channel
     - toward other cells, found and moved
   * - clock tree
     - 121
     - 298
     - 0
   * - routing
     - 132
     - 407
     - 61, moved in one round
   * - repair round
     - 133
     - 546
     - 0

Sign-off timing of the trial
----------------------------

``signoff run signoff/mdp_slice_compact.toml --only slack,electrical,frozen``
on the routed trial layout (DEF a279b718...) passed all three: setup
+37.0 ps at SS, hold +12.5 ps at FF, shift +1,539 ps and +12.5 ps, and the
port list and pin order equal to the rebuilt 1.1 layout (2 of 2 items). The
worst setup path runs from ``product_low[0]`` to ``dot[19]`` in column 3,
lane 2 (E4), and the worst hold is a scan link inside an accumulator's
result register (``bank[3].u_bank_acc.result[13]`` to ``result[11]``,
column 1).

Both aims were met at the first attempt, so no RTL patch and no other
lever was tried. The trial's layout became the derivative's layout: ``make
compact-gds`` on dd6dd17 kept it, since synthesis through the make rules
gave the same netlist and no layout stage ran again.

Not run here: the full sign-off, DRC, LVS, power and the own checks, which
r27 ran.
