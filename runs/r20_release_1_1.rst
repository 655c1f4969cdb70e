r20: release 1.1 from a clean checkout
======================================

``make signoff`` in a fresh clone of the release commit bbf34ed, beside the
locked limits and with an empty build folder, ended with exit 0 in 46
minutes (2,769 s). It rebuilt the 1.0 layout and held it to its hash, ran
the ECO, ran the sign-off command on the ECO configuration at the release
bars, ran every own check on the ECO layout, reported the ECO's wiring
changes, and held the 1.0 views to their rebuild:

::

  sha256sum --strict -c eco/start.sha256
  build/mdp_slice/6_final.def: OK
  eco 5_eco took 13 s
  routed: setup 25.25 ps, hold 12.16 ps; targets setup 25.0 ps, hold 12.0 ps
  cells added: 7
  nets routed again: 18
  signoff run signoff/mdp_slice_eco.toml --release -j 4
  PASS  frozen       7 of 7 items passed, 198 s
  PASS  equiv        6 of 6 items passed, 287 s
  PASS  slack        36 of 36 items passed, 652 s
  PASS  rtl          7 of 7 items passed, 1160 s
  PASS  drc          3 of 3 items passed, 2118 s
  PASS  mutants      2 of 2 items passed, 2143 s
  PASS  goals        9 of 9 items passed, 0 s
  PASS  faults       9 of 9 items passed, 95 s
  PASS  record       16 of 16 items passed, 0 s
  figures: bench_groups_per_kcycle=1000 bench_cycles=4353 synth_cells=30302 die_area_um2=13479
           core_area_um2=13179 cell_area_um2=5631.1 power_mw=87.547 setup_slack_ns=0.031549
           hold_slack_ns=0.011935 ...
  SIGNOFF PASS mdp_slice-eco: 32 passed; not applicable: antenna, levels
  pass insertion delay 149.4 to 211.2 ps, limit 350 ps
  pass skew 61.8 ps, 40.8 ps among the late arrivals alone, limit 80 ps
  SCAN PASS
  PASS: every port arc within 10.0 ps
  PASS: ff abutment
  XCHECK PASS: control outputs known in 42 cycles after a reset of 8 cycles
  MODEL PASS: 238 checks
  nets with changed wiring: 18
  signoff run signoff/mdp_slice.toml --only lock,rebuilt -j 4 --out build/signoff/views_1.0
  PASS  rebuilt      5 of 5 items passed, 9 s
  exit 0 after 2769 s

report.json gives ``"release": true`` and the verdict PASS. Every check of
the ECO configuration passed; antenna (no rules in the kit) and levels (a
single level) are not applicable. The goals on the ECO's counts passed with
7 cells added, 0 removed, 0 moved and 18 nets routed again, and the frozen
check reported cells_resized 0. The record held all 14 figures of r19, and
the faults check caught all nine planted faults. The own checks passed as in
r19, and check-eco-views found the abstract and pin table equal to 1.0's
below their first line.

The ECO layout is the one of r19: the clone's ``build/eco/layout/6_final.def``
and ``6_final.v`` have the same sha256 as the working checkout's
(239572e8... and 7f9c1d4a...).

A first attempt on aad4030 never reached the sign-off command. Its
``eco-synth`` rule gave the patched RTL's netlist a recipe of its own that
called make, and within that call the netlist was the synthesis rule's
target too, so make called itself without end, and the run was stopped by
hand. 8e40a41 reaches that synthesis through a phony target only, and
bbf34ed is the release.

Not run: the 1.0 configuration's full sign-off (``make signoff-1.0``). Its
layout is the start, byte for byte, and its views were held to their rebuild.
DRC covered the sign-off command's sample of 36 windows, which did not
include the window of the change; r22 has seven further draws that did.
