r21: mutants of a second draw on the 1.1 bench
==============================================

The sign-off command draws its mutants from a seed. The default draw on the
1.1 copy catches 29 of 30 and 19 of 20, and its two survivors are the ones of
1.0 (one bank's operand clock gate forced open by its enable or override). A
second draw (``signoff run signoff/mdp_slice_eco.toml --only mutants --seed
2``) met both bars too, but left three other survivors, all in 1.0 logic:

.. list-table::
   :header-rows: 1

   * - mutant
     - survived because
     - now
   * - 5: ``~rst`` stuck at 1 in ``config_load`` (``mdp_slice.v``)
     - no run lined up a register read with a reset so that the discarded
       read would have returned a value other than the one held on
       ``n_ext_data``
     - caught by the ``reset`` run
   * - 103: column 1's half[1] operand gate enable (``mdp_column.v``)
     - ``lane_issue[2]`` and ``lane_issue[3]`` are always equal, so the
       mutated enable is constant 1 and the register reloads every cycle;
       the multiply stage reads it only at the edge after an issue of those
       lanes, when both hold the same value
     - power only, like override bit 2; not visible at the ports
   * - 105: lane 3 multiply-gate override stuck at 0 in column 0
       (``mdp_clock_gate.v``)
     - the product registers still load at every issue of the lane; the
       override only adds loads that the reduce stage never takes
     - power only; not visible at the ports

The ``reset`` run of the 1.1 bench (``eco/bench.patch``) now has ten more
rounds. Each writes the clock-gate override register to a value of 0x20 or
more, reads registers 0 and 1 back to back, and samples ``n_rst_n`` low first
at E3 to E7 of the second read, with resets of 8 cycles and of 1 cycle. The
bench compares ``n_ext_data`` with the model in every cycle, so a read that
the reset discards must leave the held value alone. A hand-mutated copy
failed at cycle 463 (``n_ext_data expected 0 got f``).

.. list-table::
   :header-rows: 1

   * - run
     - before
     - after
   * - mutants, default seed
     - 29 of 30, 19 of 20
     - 29 of 30, 19 of 20
   * - mutants, seed 2
     - 29 of 30, 18 of 20 (survivors 5, 103, 105)
     - 30 of 30, 18 of 20 (survivors 103, 105)
   * - lock, design, bench, coverage
     - pass, 11 runs, 100% lines and branches
     - pass, 11 runs, 100% lines and branches, the workload figures unchanged
       (1,000 groups per 1,000 cycles in 4,353 cycles)

The 1.0 bench in ``tb/`` keeps its 1.0 text, so the 1.0 configuration still
leaves mutant 5 uncaught in this draw. The change (140a84c) is part of the
release 1.1 commit bbf34ed, and run r20 ran the bench with it; r19 ran the
bench before it, with the same figures.
