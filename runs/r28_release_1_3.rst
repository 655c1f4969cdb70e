r28: release 1.3
================

``make signoff`` from a clean clone of the release commit a48f1d9, beside
the locked limits, with an empty build folder. It ran every step of the
three macros and exited 0 after 8,486 s (141 minutes) on four threads a
tool, with two DRC draws of the compact layout running beside it in the
main build folder.

Layouts
-------

.. list-table::
   :header-rows: 1

   * - layout
     - DEF sha256
     - held to
   * - release 1.0 (``make gds``)
     - 1ceb2505...
     - ``eco/start.sha256`` (``make eco-start``: OK)
   * - release 1.1 ECO (``make eco-layout``)
     - 239572e8...
     - r20 and r25
   * - fast grade (``make fast-gds``)
     - 4799a142...
     - r24 and r25
   * - compact derivative (``make compact-gds``)
     - a279b718...
     - r26 and r27

The shared flow scripts changed for the compact derivative (the packed SRAM
row, off by default), and the first three layouts came out byte for byte as
released. The compact netlist is the 1.1 reference synthesis (200bdb33...).

Sign-off
--------

.. list-table::
   :header-rows: 1

   * - configuration
     - result
     - frozen, rebuilt, goals, faults, record
     - setup SS, hold FF
   * - ``mdp_slice_eco.toml``
     - SIGNOFF PASS mdp_slice-eco, 32 checks
     - 7 of 7, 5 of 5, 9 of 9, 9 of 9, 16 of 16
     - +31.5 ps, +11.9 ps
   * - ``mdp_slice_fast.toml``
     - SIGNOFF PASS mdp_slice_fast, 32 checks
     - 4 of 4, 5 of 5, 3 of 3, 12 of 12, 16 of 16
     - +32.9 ps, +11.6 ps
   * - ``mdp_slice_compact.toml``
     - SIGNOFF PASS mdp_slice_compact, 32 checks
     - 2 of 2, 7 of 7, 3 of 3, 11 of 11, 16 of 16
     - +37.0 ps, +12.5 ps

Each ran with ``--release`` (report.json ``"release": true``), antenna and
levels not applicable. The compact record held r27's figures: 87.4 mW at TT,
IR drop 1.83% on VDD, 30,302 cells, 5,631 um2 of cells. The 1.0 views were
held to their rebuild (lock and rebuilt).

Own checks
----------

* ``make eco-project-checks`` and ``make eco-layers`` passed, as in r25.
* ``make fast-equiv-final``: EQUIVALENT in 21 s. ``make
  fast-project-checks`` passed every step, now beginning with the fast
  floorplan check (utilization 55.9% against 53%, -1.5 to +4 points).
* ``make compact-equiv-final``: the routed compact netlist EQUIVALENT to the
  1.1 RTL in 21 s.
* ``make compact-project-checks`` passed every step: the floorplan check
  (61.5% against 61.7%), skew 74.0 ps, SLVT 5.3%, ports, scan shift through
  the sixteen chains, flat abutment at every corner, Liberty arcs, model
  abutment, hand-off views, the pin check against release 1.0
  (``check-compact-views``), reset X check and model test, with r27's
  figures.

DRC draws of the compact layout
-------------------------------

The deck checks 36 of the compact die's 128 windows (16 by 8, 9.72 um) a
run. This run drew the same windows as r27. With ``signoff run
signoff/mdp_slice_compact.toml --only drc --seed N`` for seeds 2 to 25 on
the same layout, 25 distinct draws were clean and covered 125 windows
(``scripts/drc_windows.py --columns 16 --rows 8``). The draws are not
uniform: windows that lie mostly over an SRAM were drawn once or twice in
25, others up to 16 times. Three windows were never drawn:

.. list-table::
   :header-rows: 1

   * - window (column, row)
     - area (um)
     - contents
   * - (0, 0)
     - x 0 to 9.72, y 0 to 9.72
     - the west edge keep-out, and the bottom of SRAM ``u_bank0_lo`` and its halo
   * - (12, 0)
     - x 116.64 to 126.36, y 0 to 9.72
     - the east SRAM of pair 2, the halos between pairs 2 and 3, and the west SRAM of pair 3
   * - (15, 1)
     - x 145.80 to 155.52, y 9.72 to 19.44
     - SRAM ``u_bank3_hi``, its halo and the east edge keep-out

They hold no row of standard cells, only SRAM area, halos and keep-outs,
so their shapes are the SRAM straps on M5 and M6, the fill bus on M6 and the
power grid above. Seeds 26 and 27 were stopped to free the machine for CI.
