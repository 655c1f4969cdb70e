r17: release 1.0 from a clean checkout
======================================

``make signoff`` in a fresh clone of the release commit 3cc5957 (a local tag
``v1.0`` named it then; tags do not land, so the commit names the release),
with an empty build folder and the locked limits beside it, ended
with exit 0 in 37 minutes. It rebuilt the layout of 8e2fd3c, wrote the
hand-off views, ran the sign-off command on them and ran every project
check:

::

    PASS  lock         2 of 2 items passed
    PASS  rebuilt      5 of 5 items passed
    PASS  slack        36 of 36 items passed
    PASS  drc          3 of 3 items passed
    PASS  goals        3 of 3 items passed
    PASS  faults       12 of 12 items passed
    PASS  record       16 of 16 items passed
    figures: bench_groups_per_kcycle=1000 synth_cells=30192 die_area_um2=13479 core_area_um2=13179 cell_area_um2=5630 power_mw=87.545 setup_slack_ns=0.031549 hold_slack_ns=0.012458
    SIGNOFF PASS mdp_slice: 31 passed; not applicable: frozen, antenna, levels

    pass insertion delay 149.4 to 211.2 ps, limit 350 ps
    pass skew 61.8 ps, 40.8 ps among the late arrivals alone, limit 80 ps
    pass SLVT 6.4% of cells, limit 32%
    SCAN PASS
    PASS: every port arc within 10.0 ps
    PASS: ss abutment
    PASS: tt abutment
    PASS: ff abutment
    XCHECK PASS: control outputs known in 42 cycles after a reset of 8 cycles
    MODEL PASS: 208 checks

The figures equal r16's, and the committed views equal the rebuilt ones.
Every check that the sign-off command has for this kind of block passed;
frozen (nothing is frozen), antenna (the kit has no antenna rules) and
levels (the SRAMs are the only macros) had nothing to judge. The hand-off
views check printed its 59 pass lines and PASS.

DRC draws
---------

The deck checks 36 of the die's 153 windows of 10 um in each draw. Besides
the draw of this run, four more draws of the release layout (``signoff run
--only drc --seed`` 2 to 5, on the layout that ``make gds`` rebuilds
byte-identical from 8e2fd3c) ran the 258 rules with 0 violations each:

.. list-table::
   :header-rows: 1

   * - draw
     - windows
     - violations
     - time
   * - this run
     - 36
     - 0
     -
   * - seed 2
     - 36
     - 0
     - 698 s
   * - seed 3
     - 36
     - 0
     - 679 s
   * - seed 4
     - 36
     - 0
     - 761 s
   * - seed 5
     - 36
     - 0
     - 785 s

The report names no window, only how many ran, so the union of the draws is
not known, and neither is whether every window has been checked once. Full
coverage of the die stays open.
