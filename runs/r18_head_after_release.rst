r18: main after the release
===========================

After the release commit, main changed the flow in one place: the power grid
and the abstract share one procedure that keeps the supply pins' shapes
(b777292, 628afdc). ``make gds`` then gave byte-identical DEFs at every stage,
netlist and SPEF, and ``make update-views`` gave the committed views
unchanged. Later commits change notes and records only.

``make signoff`` in a fresh clone of 9fcda5f, next to the locked limits,
ended with exit 0 in 32 minutes:

::

    PASS  lock         2 of 2 items passed
    PASS  rebuilt      5 of 5 items passed
    PASS  slack        36 of 36 items passed
    PASS  drc          3 of 3 items passed
    PASS  goals        3 of 3 items passed
    PASS  faults       12 of 12 items passed
    PASS  record       16 of 16 items passed
    figures: synth_cells=30192 die_area_um2=13479 cell_area_um2=5630 power_mw=87.545 setup_slack_ns=0.031549 hold_slack_ns=0.012458
    SIGNOFF PASS mdp_slice: 31 passed; not applicable: frozen, antenna, levels

Every project check passed with r17's figures (skew 61.8 ps, Liberty arcs
within 10 ps, abutment at SS, TT and FF, scan shift, reset X check, 208 model
answers), and the hand-off views were written.

Two more DRC draws of the same layout, seeds 6 and 7, ran after it:

.. list-table::
   :header-rows: 1

   * - draw
     - windows
     - violations
     - time
   * - seed 6
     - 36
     - 0
     - 583 s
   * - seed 7
     - 36
     - 0
     - 527 s

As in r17, the report names no window, so the union of the seven draws of
the release layout is not known.
