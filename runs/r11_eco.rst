r11: ECO stage on the routed layout
===================================

Route-stage repair works on estimated wires. On the extracted layout of r08
the flow read 5.1 ps of hold at FF and sign-off 7.6 ps (r09). Flat timing of
abutted blocks can read hold inside a block a few ps worse than the block
alone, so 7.6 ps left little for integration.

The new ECO stage (fd5b260) times the routed layout with its own extracted
parasitics at both corners and, when setup is below 0 ps or hold below
12 ps, repairs, reroutes only the nets of new and moved cells, places fill
again and extracts once more. A first version that rerouted every signal net
from new guides lost what the repair gained (hold 5.1 to 2.6 ps after 765
buffers), because the new routes differ from those the repair was timed on.

.. list-table::
   :header-rows: 1

   * - figure
     - r09 (no ECO)
     - r11 (ECO)
   * - ECO round
     -
     - 603 cells added, 1,230 nets routed again, 0 router violations, 19 s
   * - sign-off setup, SS
     - +32.8 ps
     - +32.8 ps
   * - sign-off hold, FF
     - +7.6 ps
     - +11.3 ps
   * - static drop VDD, VSS
     - 1.17%, 1.30%
     - 1.18%, 1.30%
   * - cell area
     - 5,582 um2
     - 5,630 um2
   * - clock skew (own check, derated)
     - 77.6 ps
     - 77.7 ps

::

    SIGNOFF PASS mdp_slice: 28 passed; not applicable: frozen, antenna, rebuilt, levels, faults, record
    figures: setup_slack_ns=0.0328 hold_slack_ns=0.011342 power_mw=87.523 cell_area_um2=5630.2

The run with ``--record`` renewed ``runs/signoff.csv``. The project's checks
pass on this layout too: Liberty arcs within 0.9 ps, abutment hold at least
104.6 ps, SLVT 7.6% of cells.
