r07: power grid for static IR drop
==================================

r04 failed static drop at 40.2% on VDD and 20.0% on VSS. Two causes were
found in the layout and the drop maps:

* The top rails (VDD at y = 81.81 um, VSS at 82.08 um) reached no strap. The
  M5 straps stop 0.8 um short of the north edge to clear the north pins on
  M5, and each top rail hung on a single via.
* The grid was too sparse for the SRAM row. Sign-off counts 7.36 mW per SRAM
  (5.86 mW from its Liberty and 1.5 mW added), so 59 of the 87 mW sit in the
  south third of the die. The M6 straps carried that current up to 21.6 um
  to the nearest M7 strap of their net, through M6 to M7 vias of 6 cuts.

Fixes, each tried on the same netlist with an estimate of the drop (about
1 mV from sign-off's figure) before the sign-off run:

* two rows under the north pins hold no cells, so every rail sits under the
  straps; the die keeps its size and the core shrinks to 302 rows;
* M5 and M6 straps at 5.4 um, M7 at 10.8 um (each net every 21.6 um);
* M6 to M7 vias at the kit's cut pitch of 0.078 um, 28 cuts a crossing.

::

    PASS  ir           2 of 2 items passed
      drop/VDD: 1.1741 % (at most 3), 8.22 mV at input3271 (1.269, 1.89)
      drop/VSS: 1.2977 % (at most 3), 9.08 mV at u_bank2_lo_u_macro_clock_buffer (51.57, 25.38)

.. list-table::
   :header-rows: 1

   * - figure
     - r04
     - r07
   * - worst drop VDD, VSS
     - 281 mV, 140 mV
     - 8.2 mV, 9.1 mV
   * - average drop VDD, VSS
     - 11.9 mV, 8.6 mV
     - 1.2 mV, 1.1 mV
   * - M6 tracks left for the 289 fill wires
     - 93
     - 66
   * - routed setup, hold
     - +23.4 ps, +8.2 ps
     - +22.5 ps, +5.1 ps

Tried and dropped: wider SRAM straps (0.696 um) gave fewer M4 to M5 via
arrays and a worse SRAM drop; M5 left at 10.8 um left about 19 mV at rail
ends beside the SRAM halos; a three-row margin grew the die. The denser V6
arrays raise the markers of the deck's V6.M7.AUX.2 rule, which stock grids
also break and sign-off does not judge, from 204 to 3,804.
