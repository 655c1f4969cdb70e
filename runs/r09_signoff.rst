r09: sign-off of the routed slice
=================================

The sign-off command on the r08 layout (commit ff39d9e), every group, both
modes, at SS, TT and FF. The first run (r09) passed every check but
``record``, which needs a committed record; the second, with ``--record``,
wrote ``runs/signoff.csv`` and ended in SIGNOFF PASS. Excerpts:

::

    PASS  slack        36 of 36 items passed
      setup/func/SS   0.032791 ns, column[2].u_column.half[1].operand[21] to ...lane[3].u_lane.byte_lane[2].product_high[12]
      hold/func/SS    0.00942 ns, w_fill_data[138] to u_port_regs.fill_data[138]
      output_setup/func/SS  0.13617 ns, u_port_regs.fill_data[173] to e_fill_data[173]
    PASS  clocks       10 of 10 items passed
      port_skew/func/SS/clk  0.012372 ns (at most 0.04705); 0 of 1153 port registers over
      slew/func/TT           32.787 ps (at most 60)
    PASS  ir           2 of 2 items passed
      drop/VDD: 1.1741 % (at most 3), 8.22 mV at input3271 (1.269, 1.89)
      drop/VSS: 1.2977 % (at most 3), 9.08 mV at u_bank2_lo_u_macro_clock_buffer (51.57, 25.38)
    PASS  mutants      2 of 2 items passed
    PASS  drc          3 of 3 items passed
      note: the deck ran on 36 of the die's 153 windows; --seed draws others
    PASS  lvs          7 of 7 items passed
      note: asap7 has no LVS deck: the GDS's metal and vias were traced to the cells' pins
    figures: synth_cells=30192 cell_area_um2=5582.5 power_mw=87.358 setup_slack_ns=0.032791 hold_slack_ns=0.007593
    SIGNOFF PASS mdp_slice: 28 passed; not applicable: frozen, antenna, rebuilt, levels, faults, record

Hold at FF is the tightest figure: 7.6 ps on the west fill inputs, whose
budget counts from the mean clock arrival. The worst setup path is the E3
multiply of a lane. Mutants: 29 of 30 over all modules and 17 of 20 in
control logic were caught. The four survivors are a clock-gate enable or
override stuck at 1, which changes power only, and the reset removed from
the first pipeline valid of a bank and from the acceptance of a command in
reset; the reset clears the stage behind each of these in the same cycle,
so no output differs.

What the run did not cover: DRC sampled 36 of the die's 153 windows; the
SRAM's timing and power views are typical only, so every figure through the
SRAMs is an estimate; LVS traces metal to pins and extracts no devices, as
the kit has no LVS deck; glitch power is left out.
