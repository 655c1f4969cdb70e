Runs
====

One row per run that decided something. Slacks are at SS (setup) and FF
(hold) in ps, from the flow's own timer unless the stage says sign-off.
Overflow counts global-route gcell edges over the derated capacity. Area is
standard-cell area in um2 (SRAMs, taps and fill excluded).

.. list-table::
   :header-rows: 1

   * - run
     - commit
     - stage reached
     - WNS
     - TNS
     - hold
     - overflow
     - DRC
     - area
     - record
   * - r01
     - 4dda944
     - synthesis
     - -19.9
     - -72.1
     -
     -
     -
     - 4,616
     - ``r01_trial_synthesis.rst``
   * - r02
     - 40591a1
     - placement
     - -34.2
     - -222
     -
     - 3
     -
     - 5,240
     - ``r02_first_placement.rst``
   * - r03
     - f5ba9a3
     - GDS
     - +15.3
     - 0
     - +2.4
     - 2
     - 0
     - 5,536
     - ``r03_first_route.rst``
   * - r04
     - f5ba9a3
     - sign-off (logic, timing, layout, decks)
     - +20.7
     - 0
     - +5.9
     -
     - 0
     - 5,536
     - ``r04_first_signoff.rst``
   * - r05
     - 9d0e290
     - GDS, port buffers
     - +23.4
     - 0
     - +8.2
     - 1
     - 0
     -
     - ``r04_first_signoff.rst``
   * - r06
     - ac610c6
     - placement in CI, clean checkout
     - -61.4
     - -894
     -
     - 0
     -
     -
     - ``r06_reduce_stage.rst``
   * - r07
     - 5dc1a3d
     - sign-off power and IR drop
     - +22.5
     - 0
     - +5.1
     - 5
     - 0
     - 5,583
     - ``r07_power_grid.rst``
   * - r08
     - ff39d9e
     - GDS; placement -12.5 ps, TNS -20.5 ps
     - +22.5
     - 0
     - +5.1
     - 5
     - 0
     - 5,583
     - ``r08_freeze.rst``
   * - r09
     - ff39d9e
     - sign-off, every group, both modes; SIGNOFF PASS with the record
     - +32.8
     - 0
     - +7.6
     -
     - 0
     - 5,582
     - ``r09_signoff.rst``
   * - r10
     - 24c499d
     - ``make signoff`` from a clean checkout; SIGNOFF PASS, record held
     - +32.8
     - 0
     - +7.6
     -
     - 0
     - 5,582
     - ``r10_clean_checkout.rst``
   * - r11
     - ab6ab02
     - sign-off after the ECO stage; SIGNOFF PASS
     - +32.8
     - 0
     - +11.3
     - 5
     - 0
     - 5,630
     - ``r11_eco.rst``
   * - r12
     - 0416633
     - ``make signoff`` from a clean checkout; SIGNOFF PASS, record held, every project check passes
     - +32.8
     - 0
     - +11.3
     - 5
     - 0
     - 5,630
     - ``r12_final_clean_checkout.rst``
   * - r13
     - e7fd323
     - ``make signoff`` from a clean checkout after the credit, return and reset tests; SIGNOFF PASS, record held, every project check passes
     - +32.8
     - 0
     - +11.3
     - 5
     - 0
     - 5,630
     - ``r13_credits_and_reset.rst``
   * - r14
     - d57791b
     - ``make signoff`` from a clean checkout with eight planted faults and the stricter scan check; SIGNOFF PASS, faults caught, every project check passes
     - +32.8
     - 0
     - +11.3
     - 5
     - 0
     - 5,630
     - ``r14_faults.rst``
   * - r15
     - adfb662
     - ``make signoff`` from a clean checkout under the final limits (cells 60,000, die area goal); SIGNOFF PASS with both goals
     - +32.8
     - 0
     - +11.3
     - 5
     - 0
     - 5,630
     - ``r15_final_limits.rst``
   * - r16
     - 8e2fd3c
     - sign-off with ``--record`` after the SRAM clocks moved to the register middle (skew 61.8 ps) and the core left a row at the south edge; SIGNOFF PASS, views held, 12 faults caught
     - +31.5
     - 0
     - +12.5
     - 2
     - 0
     - 5,630
     - ``r16_skew_and_south_edge.rst``
   * - r17
     - 3cc5957
     - release 1.0: ``make signoff`` from a clean checkout of 3cc5957; SIGNOFF PASS with 31 checks, views held, record held, every project check passes; DRC draws 2 to 5 clean
     - +31.5
     - 0
     - +12.5
     - 2
     - 0
     - 5,630
     - ``r17_release.rst``
   * - r18
     - 9fcda5f
     - ``make signoff`` from a clean checkout of main after the release (shared supply-pin procedure, layout byte-identical); SIGNOFF PASS with 31 checks, every project check passes; DRC draws 6 and 7 clean
     - +31.5
     - 0
     - +12.5
     - 2
     - 0
     - 5,630
     - ``r18_head_after_release.rst``
   * - r19
     - 97298cf
     - release 1.1 ECO on the 1.0 layout (start hash equal to a rebuild at 3cc5957): 7 cells added, 18 nets routed again; sign-off with ``--record``: every check passes but a goal of ours that repeated a figure (mended); frozen 7 of 7, equivalence with the patched RTL, faults 9 of 9; every own check passes on the ECO layout
     - +31.5
     - 0
     - +11.9
     - 2
     - 0
     - 5,631
     - ``r19_eco_pairing_disable.rst``
   * - r20
     - bbf34ed
     - release 1.1: ``make signoff`` from a clean checkout; the start equals the 1.0 hash, SIGNOFF PASS at the release bars with 32 checks (frozen, goals, faults 9 of 9, record), every own check on the ECO layout passes, 1.0 views held
     - +31.5
     - 0
     - +11.9
     - 2
     - 0
     - 5,631
     - ``r20_release_1_1.rst``
   * - r21
     - 140a84c
     - a second mutant draw on the 1.1 bench left three survivors in 1.0 logic; the ``reset`` run now catches the config-read one, the other two change power only
     -
     -
     -
     -
     -
     -
     - ``r21_mutants_second_seed.rst``
   * - r22
     - 805199f
     - flat timing of two abutted ECO slices from netlists and SPEF: every corner passes, hold inside equals the slice alone, setup inside 6.6 ps worse at SS on the router's timer (open); eight DRC draws on the ECO layout clean, 120 of 153 windows, the new cells' window included
     - +18.7 (pair, router)
     -
     - +13.0 (pair, router)
     -
     - 0
     -
     - ``r22_flat_abutment_and_drc_draws.rst``

   * - r23
     - 8a77ca1
     - fast grade trial: the 1.1 RTL synthesized at 842 ps and laid out in the standard floorplan; ranked path groups of the 1.1 layout at 842 ps; sign-off timing of the routed trial (``--only``) meets the aims
     - +28.5 (sign-off)
     - 0
     - +11.3 (sign-off)
     - 2 (placement), 4 (routing)
     -
     - 5,409 (placement)
     - ``r23_fast_grade_trial.rst``
   * - r24
     - f630906
     - fast grade with hold buffers kept out of the SRAM channels: sign-off with ``--record``, SIGNOFF PASS with 31 checks (frozen drop-in table, 12 of 12 faults, views held); every own check passes; the routed netlist proved equal to the 1.1 RTL
     - +32.9 (sign-off)
     - 0
     - +11.6 (sign-off)
     - 3
     - 0
     - 5,720
     - ``r24_fast_grade_signoff.rst``
   * - r25
     - 7ce06be
     - release 1.2: ``make signoff`` from a clean checkout; the 1.0 start hash, SIGNOFF PASS of the 1.1 ECO (32 checks) and of the fast grade (32 checks, record held, faults 12 of 12), both at the release bars; the fast DEF equals r24's; every own check of both grades passes; fast DRC draws 2 to 8 clean, 124 of 153 windows
     - +32.9 (sign-off)
     - 0
     - +11.6 (sign-off)
     - 3
     - 0
     - 5,720
     - ``r25_release_1_2.rst``
   * - r26
     - 7b3f7be
     - compact derivative trial: synthesis at 941 ps (netlist equal to 1.1's), the packed SRAM row (middle gap 10.918 um), placement at 61.5%, routing and repair; sign-off slack, electrical and frozen pass on it
     - +37.0 (sign-off)
     - 0
     - +12.5 (sign-off)
     - 2
     -
     - 5,631
     - ``r26_compact_trial.rst``
   * - r27
     - dd6dd17
     - compact derivative: sign-off with ``--record`` (SIGNOFF PASS, 31 checks, faults 11 of 11), equivalence of the routed netlist, every own check; DRC draws of seeds 2 to 5 clean
     - +37.0 (sign-off)
     - 0
     - +12.5 (sign-off)
     - 2
     - 0
     - 5,631
     - ``r27_compact_signoff.rst``
   * - r28
     - a48f1d9
     - release 1.3: ``make signoff`` from a clean checkout; the 1.0 start hash, the ECO, fast and compact DEFs as released; SIGNOFF PASS of the 1.1 ECO, the fast grade and the compact derivative (32 checks each, records held), every own check of the three; compact DRC draws 2 to 25 clean, 125 of 128 windows
     - +37.0 (sign-off)
     - 0
     - +12.5 (sign-off)
     - 2
     - 0
     - 5,631
     - ``r28_release_1_3.rst``
   * - r29
     - 3a743fe
     - ``make ci`` with three lines from a clean clone: stopped on b5a0a36 (the lines raced on the release 1.1 source stamp), passed in 589 s after the fix
     -
     -
     -
     -
     -
     -
     - ``r29_ci_three_lines.rst``
   * - r30
     - 8e488a1
     - spare-cell base: the spare stage on the 1.1 routed layout (720 cells in 40 islands, 0 moved, 80 tie nets, 127 nets routed again); a first sign-off failed only its record; sign-off with ``--record`` (every check passes but faults, 13 of 14 before a rule fix, 15 of 15 after it), every own check; CI with the spare steps passed in 1,086 s; DRC draws of seeds 2 to 5 clean
     - +31.6 (sign-off)
     - 0
     - +11.7 (sign-off)
     -
     - 0
     - 5,706
     - ``r30_spare_base.rst``
   * - r31
     - 6a6aea7
     - release 1.4: ``make signoff`` from a clean checkout; the 1.0 start hash, the ECO, fast, compact and spare DEFs as in r28 and r30; SIGNOFF PASS of the ECO, fast grade, compact derivative and spare base (32 checks each, records held, spare faults 15 of 15), every own check of the four; spare DRC draws 2 to 25 clean, 144 of 153 windows; CI passed in 1,010 s on 005d3db
     - +31.6 (sign-off)
     - 0
     - +11.7 (sign-off)
     -
     - 0
     - 5,706
     - ``r31_release_1_4.rst``
   * - r32
     - 87e99bb
     - metal-only change of release 1.5: mapping onto 13 spares (1,024 cases), metal stage on the spare base (0 cells added, moved or resized, 29 nets, masks M1 to M4 and V1 to V3, five route trials), sign-off with ``--record`` (SIGNOFF PASS, 31 checks, faults 18 of 18), every own check, DRC draws of the change's windows clean, CI passed in 1,193 s
     - +31.6 (sign-off)
     - 0
     - +11.8 (sign-off)
     -
     - 0
     - 5,706
     - ``r32_metal_change.rst``
   * - r33
     - 4d253cc
     - release 1.5: ``make signoff`` from a clean checkout in five lines side by side (87 min); the 1.0 start hash, the ECO, fast, compact, spare and metal DEFs as in r31 and r32; SIGNOFF PASS of all five configurations (32 checks each, records held, metal faults 18 of 18), every own check of the five
     - +31.6 (sign-off)
     - 0
     - +11.8 (sign-off)
     -
     - 0
     - 5,706
     - ``r33_release_1_5.rst``
