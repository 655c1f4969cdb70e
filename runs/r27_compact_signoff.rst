r27: compact derivative sign-off and own checks
===============================================

The trial layout of r26 met both aims, so it became the derivative's layout.
``make compact-gds`` through the shared grade rules (``grades.mk``) on
dd6dd17 synthesized the same netlist again and ran no layout stage, so the
DEF stayed a279b718.... The views were written by ``make compact-handoff``
and committed in ``compact/views/`` with the mode SDCs, which the derivative
keeps beside its abstract, models and pin table.

Sign-off
--------

``signoff run signoff/mdp_slice_compact.toml --record -j 4`` on dd6dd17
gave SIGNOFF PASS mdp_slice_compact, 31 checks passed, antenna, levels and
record not applicable (the kit has no antenna rules, the slice holds no
hardened block, and this run wrote the record). It took about 30 minutes beside
the own checks and two DRC draws. Its figures went into ``runs/signoff.csv``.

.. list-table::
   :header-rows: 1

   * - figure
     - compact derivative
     - standard grade, release 1.1
   * - setup, func, SS
     - +37.0 ps
     - +31.5 ps
   * - hold, func, FF
     - +12.5 ps
     - +11.9 ps
   * - setup and hold, shift
     - +1,539 ps (SS), +12.5 ps (FF)
     - +1,532 ps, +11.9 ps
   * - hold into the SRAM inputs, FF
     - +15.7 ps
     - +15.9 ps
   * - frozen against the rebuilt 1.1 layout
     - ports, pin order: 2 of 2
     - 
   * - cells after synthesis, cell area at sign-off
     - 30,302, 5,631 um2
     - 30,302, 5,631 um2
   * - die, core, utilization final
     - 12,093.2 um2, 11,809 um2, 64.0%
     - 13,478.7 um2, 13,179 um2, 57.6%
   * - wire length
     - 280.9 mm
     - 
   * - static IR drop, VDD and VSS
     - 1.83%, 1.03%
     - 1.25%, 1.23%
   * - power at TT, bench workload
     - 87.4 mW (SRAMs 58.9 mW)
     - 87.5 mW (SRAMs 58.9 mW)
   * - DRC, LVS, routing
     - 0 violations
     - 0 violations
   * - coverage, mutants
     - 100%; 29 of 30 and 19 of 20
     - the same
   * - faults
     - 11 of 11 caught
     - 9 of 9

The worst setup path runs through the E4 dot sum of column 3, lane 2
(``byte_lane[3].product_low[0]`` to ``dot[19]``), as in the trial. The worst
hold is a scan link in an accumulator's result register::

    setup/func/SS 0.037007 ns, ...lane[2].u_lane.byte_lane[3].product_low[0]$_DFF_P_/QN to ...lane[2].u_lane.dot[19]
    hold/func/FF  0.012486 ns, column[1].u_column.bank[3].u_bank_acc.result[13]$_DFF_P_/QN to ...result[11]$_DFF_P_/SI

The drop on VDD (12.8 mV) is highest at the westmost SRAM
(``u_bank0_lo.u_macro``, 6.3 um from the west edge). The packed row moved
it 2.2 um west, so its nearest VDD strap at x = 11.826 um now stands past
its east edge. VSS peaks at 7.2 mV in the SRAM row as before. Both stay
well inside 3%.

The hold into the SRAM inputs was read apart from the sign-off command, in
OpenROAD with the sign-off run's FF libraries, database, SPEF and func
constraints (``report_checks -path_delay min`` to the SRAM input pins):
``u_bank0_lo.u_macro/raddr_in[1]`` +15.7 ps, behind the SRAM's 50 ps hold
time.

The RTL check leaves the same 241 dot-product compare points to 20,000
random cycles as release 1.1, since the netlist is 1.1's. The flow's
equivalence check proved the routed compact netlist equal to the RTL in
20 s (``make compact-equiv-final``).

Own checks
----------

``make compact-project-checks`` on dd6dd17 passed every step (exit 0):

.. list-table::
   :header-rows: 1

   * - check
     - result
   * - clock insertion and skew at SS, SRAM pins included
     - 150.0 to 224.0 ps, skew 74.0 ps (54.3 ps among the late arrivals)
   * - SLVT share
     - 5.3%
   * - ports straight to or from a flop
     - pass
   * - scan shift, sixteen chains
     - 0 to 3 of 428 flops, output true; 4 to 15 of 427, inverted; 6,836
       flops, 872 shift cycles
   * - Liberty arcs against the extracted macro
     - 1.6 ps worst (SS clock to output of ``e_fill_data[145]``)
   * - two abutted slices, models
     - setup +336.3, +535.5, +643.6 ps and hold +213.5, +143.2,
       +100.6 ps at SS, TT, FF
   * - two abutted slices, flat, router's timer
     - setup +5.5 ps at SS inside the pair (19.5 ps below the slice alone),
       hold +13.1 ps at FF (equal to the slice alone)
   * - hand-off views as the chip reads them
     - 62 items pass, 14 M7 straps a net
   * - pin table against release 1.0 (``check-compact-views``)
     - 24 of 24 rules pass
   * - reset X check, model test
     - pass

The flat pair's setup reads 19.5 ps worse than the slice alone on the
router's timer, on an accumulator path (``result[2]`` to ``result[31]``),
the same kind of gap as the fast grade's 21 ps. A scratch session after this
run timed the check's own pair and boundary SPEF in OpenSTA at SS: pair and
slice alike at +28.9 ps, and +50.7 ps on the check's path. The router's timer
adds a delay term for adder inputs that it takes to switch together, on two
full-adder arcs of that path in the pair only (8.8 and 11.1 ps), which makes
up the 19.5 ps (tools/README.rst, Known differences).

The floorplan check passes on the placement (61.5% against 61.7%, -1.5 to
+4 points, 8 SRAMs in facing pairs along the south edge, 16 chains). With a
planned figure of 55% it fails on the same placement (``FAIL utilization
61.5%, target 55.0%``), so a placement that far over its plan fails.

DRC draws
---------

The deck checks 36 of the die's 128 windows of 9.72 um (16 by 8) a run. This
run's draw and seeds 2 to 5 (``signoff run signoff/mdp_slice_compact.toml
--only drc --seed N``) were clean and covered 95 windows together, read by
``scripts/drc_windows.py --columns 16 --rows 8``. Further draws are in r28.
