r25: release 1.2
================

``make signoff`` from a clean clone of the release commit 7ce06be, beside
the locked limits, with an empty build folder. It ran every step of both
grades and exited 0 after 6,389 s (106 minutes) on four threads a tool.

Standard grade
--------------

* ``make eco-start``: the rebuilt 1.0 DEF equals ``eco/start.sha256``
  (1ceb2505...), and the ECO gave the 1.1 DEF of r19 and r20 (239572e8...).
* ``signoff run signoff/mdp_slice_eco.toml --release``: SIGNOFF PASS
  mdp_slice-eco, 32 checks, antenna and levels not applicable; frozen 7 of
  7, goals 9 of 9, faults 9 of 9, record 16 of 16. Setup +31.5 ps at SS,
  hold +11.9 ps at FF, 87.5 mW at TT, as in r20.
* ``make eco-project-checks``: every own check passed (skew 61.8 ps, SLVT
  6.4%, scan, ports, Liberty arcs, abutment, flat abutment, views, hand-off,
  reset X check, model test). ``make eco-layers`` and the 1.0 views' rebuild
  (lock and rebuilt) passed.

Fast grade
----------

* ``make fast-gds`` gave the DEF of r24 byte for byte (4799a142...), from
  the same synthesized netlist (c77afc7f...).
* ``signoff run signoff/mdp_slice_fast.toml --release``: SIGNOFF PASS
  mdp_slice_fast, 32 checks, antenna and levels not applicable; report.json
  ``"release": true``. Frozen 4 of 4 against the rebuilt 1.1 layout,
  rebuilt 5 of 5 against ``fast/views``, goals 3 of 3, faults 12 of 12 and
  record 16 of 16 against r24's figures.
* ``make fast-equiv-final``: the routed netlist equal to the 1.1 RTL
  (EQUIVALENT in 20 s).
* ``make fast-project-checks``: every step passed, with r24's figures.

.. list-table::
   :header-rows: 1

   * - figure
     - fast grade
   * - setup, func, SS, 842 ps
     - +32.9 ps
   * - hold, func, FF
     - +11.6 ps
   * - setup and hold, shift, SS and FF
     - +1,532 ps, +11.6 ps
   * - clock insertion and skew, SS (own check)
     - 149.2 to 219.1 ps, 69.9 ps
   * - SLVT share (own check)
     - 6.5%
   * - static IR drop, VDD and VSS
     - 1.31%, 1.29%
   * - power at TT, bench workload
     - 96.9 mW
   * - cell area, utilization
     - 5,719.7 um2, 58.3%
   * - coverage, mutants
     - 100%; 29 of 30 and 19 of 20
   * - Liberty arcs against the extracted macro
     - 1.1 ps worst
   * - abutment by models, SS setup and FF hold
     - +278.8 ps, +104.4 ps
   * - flat pair, router's timer, SS setup inside and FF hold
     - +4.5 ps, +11.8 ps
   * - drop-in check
     - 15 of 15 items

DRC draws
---------

The sign-off command runs the deck on 36 of the die's 153 windows. Beside
the release run, ``signoff run signoff/mdp_slice_fast.toml --only drc --seed
N`` ran on the same fast layout in the main build folder for seeds 2 to 8.
Every draw passed with no violation (16,954 to 17,895 markers of the 13
rules that stock blocks break too, not judged). With the draws of r24 and
r25, ``scripts/drc_windows.py`` places them on 124 of the 153 windows; 29
windows were in no draw.

Not run: EM, dynamic IR, SI and ATPG.
