r31: release 1.4
================

``make signoff`` from a clean clone of the release commit 6a6aea7, beside
the locked limits, with an empty build folder. It ran every step of the
three macros and the spare base and exited 0 after 10,643 s (177 minutes)
on four threads a tool, with DRC draws of the base running beside it in the
main build folder (four at a time, two threads each) and, for 17 minutes, a
CI run.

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
     - r20, r25 and r28
   * - fast grade (``make fast-gds``)
     - 4799a142...
     - r24, r25 and r28
   * - compact derivative (``make compact-gds``)
     - a279b718...
     - r27 and r28
   * - spare-cell base (``make spare-layout``)
     - 65bd46ff...
     - r30

No shared flow script took a setting for the base, and the four released
layouts came out byte for byte. The spare stage took 20 s and gave r30's
report and island table.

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
   * - ``mdp_slice-spare.toml``
     - SIGNOFF PASS mdp_slice-spare, 32 checks
     - 8 of 8, 7 of 7, 9 of 9, 15 of 15, 16 of 16
     - +31.6 ps, +11.7 ps

Each ran with ``--release`` (report.json ``"release": true``), antenna and
levels not applicable. The base's record held r30's figures (87.55 mW at
TT, 720 cells added, 127 nets routed again, 5,706.4 um2 of cells), and its
frozen check found 0 changes but the 40 spare flops and islands that its
exception names. The 1.0 views were held to their rebuild.

Own checks
----------

* ``make eco-project-checks`` and ``make eco-layers``, ``make
  fast-equiv-final`` and ``make fast-project-checks``, ``make
  compact-equiv-final`` and ``make compact-project-checks`` passed every
  step, as in r28.
* ``make spare-project-checks`` passed every step with r30's figures: the
  island table (40 islands, worst reach 18.9 um, largest move 0.8 um), 127
  nets with changed wiring, the mapping (512 cases), the routed base
  EQUIVALENT to the 1.1 RTL in 22 s, the floorplan check on 1.0's placement
  (55.3%, 0 spare flops), the clock check (40 spare clock pins held low,
  149.4 to 211.2 ps, skew 61.8 ps), SLVT 6.3%, ports, scan shift, flat
  abutment (+18.5 ps at SS, +13.0 ps at FF inside the pair), Liberty arcs
  within 10 ps, model abutment, the hand-off views, the abstract and pin
  table equal to release 1.1's (12,297 and 1,520 lines), the reset X check
  and the model test.

CI
--

``make ci`` (``.ci/run`` from a clean clone of 005d3db with ``env -i`` and
an empty HOME) passed in 1,010 s beside this run and four DRC draws. The
standard line now goes on to the spare stage and its checks.

DRC draws of the base
---------------------

``signoff run signoff/mdp_slice-spare.toml --only drc --seed N`` for seeds 2
to 25 on the base, beside r30's and this run's own draws (the default seed,
the same 36 windows both times), placed on the grid of 17 x 9 windows
(9.66 x 9.12 um) by ``scripts/drc_windows.py``. Every draw passed with no
violation (17,900 to 18,800 markers of the 14 rules that stock blocks break
too are not judged). The 25 distinct draws cover 144 of the 153 windows.
Nine were in no draw, all in the SRAM row or at the die's west and east
edges, where the deck draws rarely:

::

  (0, 3) (3, 2) (4, 2) (7, 0) (9, 0) (12, 0) (13, 0) (16, 3) (16, 4)

No spare cell stands in any of them, so every island was checked in at
least one clean draw. Some of the 127 nets routed again may cross them.
