r15: sign-off under the final limits
====================================

The locked limits changed in two places. The planned size is now 60,000
cells, twice the measured 30,192, in place of 100,000, and the die area is a
goal between 13,478 and 13,479 um2, the outline frozen with the RTL. The
project's copy of the limits equals the locked file again, and the
specification, README and integration notes give the planned size as about
30,000 cells at sixteen lanes.

``make signoff`` in a fresh clone of commit adfb662, on the unchanged layout
of ab6ab02, ended with exit 0 in 44 minutes:

::

    PASS  goals        3 of 3 items passed
       pass bench_groups_per_kcycle | 1000 (at least 990)
       pass die_area_um2/min | 13479 (at least 13478)
       pass die_area_um2/max | 13479 (at most 13479)
    PASS  design       14 of 14 items passed
    PASS  slack        36 of 36 items passed
       pass setup/func/SS | 0.0328 ns (at least 0)
       pass hold/func/FF | 0.011342 ns (at least 0)
    PASS  faults       8 of 8 items passed
    PASS  record       16 of 16 items passed
    SIGNOFF PASS mdp_slice: 29 passed; not applicable: lock, frozen, antenna, rebuilt, levels
    figures: bench_groups_per_kcycle=1000 synth_cells=30192 die_area_um2=13479 setup_slack_ns=0.0328 hold_slack_ns=0.011342 power_mw=87.523

Every project check passed as in r14 (scan shift, Liberty arcs within
10 ps, abutment at SS, TT and FF, reset X check, 208 model answers), and the
hand-off views were written.

Not checked in this run: the lock check was not applicable, because the
clone stood where the locked limits cannot be found beside it. The same
limits file passed the lock check in the working checkout (``signoff run
--only lock``: 2 of 2 items passed), and the release run is cloned where
the lock check runs.
