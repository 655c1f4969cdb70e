r10: make signoff from a clean checkout
=======================================

``make signoff`` in a fresh clone of commit 24c499d, with an empty build
folder and an empty HOME: synthesis, the layout to GDS, the sign-off command,
the project's checks and the hand-off views, in about 25 minutes on eight
cores.

::

    PASS  record       16 of 16 items passed
    SIGNOFF PASS mdp_slice: 29 passed; not applicable: frozen, antenna, rebuilt, levels, faults

The layout rebuilt from nothing reproduced r09's figures within the record's
2%, so the committed record holds. Every project check passed but the
model's known-answer run, which did not build: Verilator creates its output
folder but not the missing ``build/tb`` above it. The make rules now create
the folders first (06f4c0d), and the known-answer run then passed in the same
clone.
