r13: credit loop, return order, context enables and reset writes
================================================================

A second reading of the plan raised three cases: the credit count for a
controller that registers its count, the order of register reads and
extracts on the one return port, and what a disabled context blocks and when.
The RTL already met the specification on the second and third. The first was
a wrong number in the plan: with registered interfaces the credit loop is
5 cycles, so 4 credits give 800 groups per 1,000 cycles. The bench's
controller had used ``n_credit`` in its send decision in the same cycle, which
hid this. It now registers its count and starts with 8 credits, as the
interface now states.

The two survivors of r11 that touched reset were also answered with tests.
Commands dropped in reset now carry operands, and a DOT on the kept operands
follows the reset. The interface now says exactly which groups a reset
writes and which it discards (those due after its first edge), in place of
"unknown rows", and the reset runs apply resets of one to seven cycles with
groups in flight and read the rows back.

Bench changes, with the RTL and the layout unchanged (commits 4c78d7c,
14dce0e, e7fd323, 87c7c1c):

.. list-table::
   :header-rows: 1

   * - run
     - r11
     - r13
   * - ``workload``, controller
     - 4 credits, count used in the same cycle
     - 8 credits, registered count
   * - ``workload``, groups per 1,000 cycles
     - 1000
     - 1000
   * - ``credits`` (new), 4 credits, registered count
     -
     - 800, which the run requires
   * - mutants caught, all and control
     - 29 of 30, 17 of 20
     - 29 of 30, 19 of 20
   * - model known answers
     - 192
     - 208

``make signoff`` in a fresh clone of commit e7fd323, with an empty build
folder and an empty HOME, ran the flow, the sign-off command, every project
check and the hand-off views, and ended with exit 0 in 40 minutes (on four
sign-off jobs, beside other work):

::

    PASS  mutants      2 of 2 items passed
    PASS  record       16 of 16 items passed
    SIGNOFF PASS mdp_slice: 29 passed; not applicable: frozen, antenna, rebuilt, levels, faults
    figures: bench_groups_per_kcycle=1000 bench_cycles=4353 synth_cells=30192 ... power_mw=87.523
      period_ns=0.941 setup_slack_ns=0.0328 hold_slack_ns=0.011342

The layout's figures equal r11's. Commit 87c7c1c then made a run fail on any
mismatch left at its end, which matters only with ``+max_errors`` above 1,
and no run in the project passes that option; the sign-off command's bench,
coverage and mutant checks passed again on it.

The sign-off command checks DRC on 36 of the die's 153 windows. Four more
draws of the r13 layout (``--only drc --seed`` 2 to 5) ran the deck on
36 windows each, with 0 violations in every draw. How far the five draws
overlap was not measured; at random they would cover about three quarters of
the windows.

Still open: the two remaining survivors force one bank's operand clock gate
open (its enable and its override stuck at 1). They change power only, and
no test at the ports can see them, since the bench may not look inside the
slice.
