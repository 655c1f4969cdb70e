r23: fast grade trial at 842 ps
===============================

The fast grade runs the release 1.1 function at 842 ps, 99 ps below the
standard grade. Before choosing any lever we ranked the setup path groups of
the 1.1 layout by the gain that each would need at 842 ps, and then ran the
trial: the 1.1 RTL synthesized at 842 ps, with the threshold mix free up to
the 32% SLVT limit, placed and routed in the standard floorplan with the
standard flow settings (``fast/settings.tcl`` changes nothing yet). Commit
8a77ca1, ``make fast-gds``.

Gain needed at 842 ps
---------------------

``scripts/rank_path_groups.py`` read the sign-off timing facts of the 1.1
ECO layout (func, SS; layout DEF sha256 239572e8..., the layout of r19 and
r20, worst +31.5 ps). A group is a start and end register name with the
indices taken out, and its slack is its worst endpoint's. Every slack loses
99 ps at 842 ps, and the gain is what reaches the aimed +20 ps.

::

  rank    slack   at new    gain   ends  start -> end
     1     31.5    -67.5    87.5    323  lane.byte_lane.product_low -> lane.dot
     2     32.1    -66.8    86.8    675  half.operand -> lane.byte_lane.product_high
     3     34.1    -64.9    84.9     96  lane.byte_lane.product_high -> lane.dot
     4     42.0    -57.0    77.0    471  bank_acc.loop_select -> bank_acc.result
     5     48.8    -50.2    70.2    619  half.operand -> lane.byte_lane.product_low
     6     51.9    -47.1    67.1    249  lane.source -> lane.byte_lane.product_high
     7     71.2    -27.8    47.8    223  lane.source -> lane.byte_lane.product_low
     8     82.9    -16.1    36.1     84  bank_acc.addend -> bank_acc.result
     9     84.8    -14.2    34.2    640  n_op_valid -> column.north_operand
    10     86.1    -12.9    32.9    383  bank_acc.result -> bank_acc.result
    11    128.3     29.3     0.0    128  u_port_regs.rst -> read_xbar.extract_data

Ten groups need a gain, all in the E3 multiply, the E4 dot sum, the
accumulator loop (``loop_select`` and ``result`` into ``result``) and the
north operand register. The E3 and E4 groups need 85 to 88 ps, and the loop
77 ps. The SRAM addend paths keep +67.9 ps at 842 ps.

Trial
-----

.. list-table::
   :header-rows: 1

   * - figure
     - 1.1 (941 ps)
     - fast trial (842 ps)
   * - cells after synthesis
     - 30,302
     - 31,245
   * - cell area after synthesis
     - 6,411.6 um2
     - 6,473.6 um2 (+62.0)
   * - SLVT share after synthesis
     - 5.4%
     - 6.8%
   * - synthesis estimate, 10% late derate
     - -18.6 ps
     - -28.4 ps
   * - utilization at placement (after repair)
     - 55.3% (5,334.5 um2 of cells)
     - 55.9% (5,408.6 um2, +74.1)
   * - global-route overflow at placement
     - 2 tracks, fill band
     - 2 tracks, fill band, 0 in the columns
   * - router's timer: placement, tree, routed, repaired
     -
     - -1.9, +9.4 (hold +9.9), +10.2 (hold +6.2), +25.3 (hold +12.0) ps
   * - repair round on the routed layout
     - none
     - 631 cells, 1,271 nets routed again
   * - global-route overflow after routing
     - 2 tracks
     - 4 tracks, fill band, 0 in the columns
   * - utilization, final
     - 57.6%
     - 58.2%

The synthesis estimate counts 10% of late derate against the layout's 5%,
so its -28.4 ps is not a margin. The placed design passes the floorplan
check (``make fast-check-floorplan``: utilization 55.9% against 53% -1.5/+4
points, pins, SRAMs, sixteen chains of 427 and 428 flops). The cells grew by
74 um2 at placement, a third of the 210 um2 that the window leaves.

Sign-off timing of the trial
----------------------------

``signoff run signoff/mdp_slice_fast.toml --only
slack,clocks,electrical,sdc,constrained,parasitics,corners,frozen`` on the
routed trial (``build/signoff/fast_timing``):

.. list-table::
   :header-rows: 1

   * - figure
     - result
   * - setup, func, SS, 842 ps
     - +28.5 ps
   * - hold, func, FF
     - +11.3 ps
   * - setup and hold, shift, SS and FF
     - +1,537.7 ps, +11.3 ps
   * - hold into the SRAM inputs, FF
     - +17.5 ps (1.1: +15.9 ps)
   * - slack, electrical, corners, parasitics, frozen
     - 36, 13, 11, 3 and 4 items, all pass

Ranked again on the trial's own facts, the worst groups are now:

::

  rank    slack   ends  start -> end
     1     28.5    483  lane.source -> lane.byte_lane.product_low
     2     30.1    331  lane.byte_lane.product_low -> lane.dot
     3     31.3    831  half.operand -> lane.byte_lane.product_high
     4     33.8     90  lane.source -> lane.byte_lane.product_high
     5     34.8    441  bank_acc.loop_select -> bank_acc.result
     6     36.2     77  lane.byte_lane.product_high -> lane.dot
     7     38.7    394  half.operand -> lane.byte_lane.product_low
     8     44.6    640  n_op_valid -> column.north_operand
     9     53.1    457  bank_acc.result -> bank_acc.result

Decision
--------

The first lever, synthesis at the fast period with the threshold mix free,
met both aims on the trial: against the 1.1 layout timed at 842 ps, the E3
and E4 groups gained 56 to 101 ps and the loop 92 ps (``loop_select``) and
66 ps (``result``), for 74 um2 at placement. The synthesis at 941 ps had stopped
improving once it met that clock, so the standard netlist did not show
what the same RTL can reach. The other levers (operand register copies,
moving part of the first compression into E4, useful skew on the capture
registers, a prefix add in the loop) are not needed, and no RTL patch is
made, so the fast grade's RTL is the 1.1 RTL. The routed trial goes on to
the full sign-off (r24).

Not run here: the full sign-off, the own checks and the views (r24).
