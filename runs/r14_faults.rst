r14: planted faults and a stricter scan check
=============================================

The project's own checks had been seen to fail by hand on damaged inputs.
Eight of those damages are now planted by the sign-off command's faults
check on every full run (doc/checks.rst, Planted faults), so the evidence is
repeated with each sign-off instead of resting on a past session.

Planting them showed one weak check. The scan shift check compared the chain
contents once, after the chains were loaded, so two flops swapped in the
chain report passed whenever both expected the same bit. Positions 10 and 11
of chain 7 swapped in the r11 report passed. The check now compares after
16 shifts, and the same report fails with 8 faults.

``make signoff`` in a fresh clone of commit d57791b, with an empty build
folder and an empty HOME, ended with exit 0 in 34 minutes:

::

    PASS  faults       8 of 8 items passed
    PASS  mutants      2 of 2 items passed
    PASS  record       16 of 16 items passed
    SIGNOFF PASS mdp_slice: 30 passed; not applicable: frozen, antenna, rebuilt, levels
    figures: ... setup_slack_ns=0.0328 hold_slack_ns=0.011342 power_mw=87.523 cell_area_um2=5630.2

The layout's figures equal r11's and r13's, and every project check passed:
scan shift of all 16 chains, Liberty arcs, abutment at SS, TT and FF, the
reset X check and 208 model known answers.

Not planted: the Liberty-arc, abutment and port-structure checks, whose
damaged inputs need the view-writing stages; they stay shown by hand.
