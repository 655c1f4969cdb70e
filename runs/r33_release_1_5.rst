r33: release 1.5
================

``make signoff`` from a clean clone of the release commit 4d253cc, beside
the locked limits, with an empty build folder. The shared layouts and
copies were built first, then five lines ran side by side (the ECO with the
1.0 views, the fast grade, the compact derivative, the spare base and the
metal-only change), each with the sign-off command on four threads. It
exited 0 after 5,219 s (87 minutes), with low-priority DRC draws of the
change running beside it in the main build folder.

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
     - r20 to r31
   * - fast grade (``make fast-gds``)
     - 4799a142...
     - r24 to r31
   * - compact derivative (``make compact-gds``)
     - a279b718...
     - r27 to r31
   * - spare-cell base (``make spare-layout``)
     - 65bd46ff...
     - r30, r31
   * - metal-only change (``make metal-layout``)
     - 6ffe5cad...
     - r32

No shared flow script took a setting for the change. The ECO stage now
writes its chain report through the procedure that the metal stage uses
(16ba55c), and its DEF and chain report came out byte for byte.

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
   * - ``mdp_slice-metal.toml``
     - SIGNOFF PASS mdp_slice-metal, 32 checks
     - 18 of 18, 8 of 8, 9 of 9, 18 of 18, 16 of 16
     - +31.6 ps, +11.8 ps

The change's report (``build/signoff/mdp_slice-metal/report.json``), its
checks and the frozen and goal items:

::

  PASS lock 2, design 14, bench 15, coverage 3, mutants 2, gatesim 24, size 2,
       equiv 6, rtl 7, structure 6, crossings 2, frozen 18, placement 4,
       macros 7, grid 7, routing 6, power 3, ir 2, drc 3, lvs 7, corners 11,
       parasitics 3, slack 36, clocks 10, electrical 13, sdc 20,
       constrained 19, exceptions 3, rebuilt 8, goals 9, faults 18, record 16
  N/A  antenna, levels
  frozen: ports, pins, pin_order, outline, placement, base_layers,
          clock_tree: 0 changes; layer/M5 to layer/M9, layer/V4 to
          layer/V8: 0 changes; listed: 0 except names that match no change
  goals:  cells_added 0, cells_removed 0, cells_moved 0, cells_resized 0
          (at most 0); nets_rerouted 29 (29 to 58); bench groups 1000
  SIGNOFF PASS mdp_slice-metal: 32 passed; not applicable: antenna, levels

Each ran with ``--release``, antenna and levels not applicable. The
change's record held r32's figures, its frozen check found no change but
the used flop that its exception names, on every kept item and on the
layers M5 to M9 and V4 to V8, and its goals held 0 cells added, removed,
moved and resized and 29 nets routed again. The 1.0 views were held to
their rebuild.

Own checks
----------

* The ECO line (``make eco-project-checks``, ``make eco-layers``), the
  fast and compact lines (equivalence of the routed netlists and every
  project check) and the spare line (``make spare-project-checks``) passed
  every step, as in r31.
* ``make metal-project-checks`` passed every step with r32's figures: the
  island table (13 of 720 spares used), the mask list (M1 to M4 and V1 to
  V3), the mapping (1,024 cases, longest connection 12.4 um), the routed
  netlist EQUIVALENT to the 1.5 RTL in 212 s, the clock check (6,853 sinks,
  149.4 to 211.2 ps, skew 61.8 ps), SLVT 6.3%, ports, scan shift through
  the new chain table, flat abutment, Liberty arcs within 10 ps, model
  abutment, the hand-off views, the abstract and pin table equal to release
  1.1's (12,297 and 1,520 lines), the 1.5 bench, the reset X check and the
  model test.

The layer comparison printed a closed-pipe traceback from its process pool
after its PASS line, with exit 0; it now waits for its workers (1f51d9f),
and its report is the same.

CI
--

``make ci`` (``.ci/run`` from a clean clone of 690a6fc with ``env -i`` and
an empty HOME) passed in 1,151 s with four lines, the standard line ending
with the change's mapping, stage, island tables, masks and equivalence
(EQUIVALENT in 104 s, its metal DEF as above). The commits after 4d253cc
that it covers change the layer comparison's exit (1f51d9f) and documents.

After the last script change (852dfca, the layer comparison's pin and via
report in one procedure), ``make ci`` from a clean clone of 852dfca passed
again in 1,246 s, with the mask list as before.
