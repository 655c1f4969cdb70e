r12: make signoff from a clean checkout of the final commit
===========================================================

``make signoff`` in a fresh clone of commit 0416633, with an empty build
folder and an empty HOME, on eight cores: the flow with its ECO round
(603 cells, 1,230 nets, hold 5.11 to 12.05 ps in the flow's timer), the
sign-off command, every project check and the hand-off views. The make run
ended with exit 0 in about 21 minutes.

::

    PASS  record       16 of 16 items passed
    SIGNOFF PASS mdp_slice: 29 passed; not applicable: frozen, antenna, rebuilt, levels, faults

The rebuilt layout matched the committed record of r11 within its 2%, and
the project's checks passed on it, the model's known-answer run included.
