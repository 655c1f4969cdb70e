r22: flat timing of two abutted slices, and DRC draws over the change
=====================================================================

Flat abutment
-------------

Two abutted slices had only been timed through the Liberty models. ``make
eco-check-flat-abutment`` (805199f, the check in ``doc/checks.rst``) times
the pair from the ECO netlist and its SPEF, one router session per corner.
Read once per instance, the SPEF left 1,519 nets per pair that reach a slice
port only half joined to their drivers (STA-3192); the script therefore
writes the 2,665 port-reaching nets again at the pair's level from both
slices' parasitics and reads them last, after which no loaded net lacks
parasitics.

::

  ss     setup  all          18.7 ps  west/column[0].u_column.bank[3].u_bank_acc.result[17]$_DFF_P_/QN to west/...result[31]$_DFF_P_/D
  ss     setup  crossing    365.2 ps  west/u_port_regs.fill_data[185]$_DFF_P_/QN to east/u_port_regs.fill_data[185]$_DFF_P_/D
  ss     setup  block        25.3 ps  column[2].u_column.half[1].operand[29]$_DFF_P_/QN to ...product_high[12]$_DFF_P_/D
  ss     setup  inside the pair -6.6 ps against the slice alone
  ff     hold   all          13.0 ps  east/column[1]...product_high[4]$_DFF_P_/QN to east/column[1]...product_high[5]$_DFF_P_/SI
  ff     hold   crossing    107.7 ps  west/u_port_regs.fill_data[215]$_DFF_P_/QN to east/u_port_regs.fill_data[215]$_DFF_P_/D
  ff     hold   inside the pair +0.0 ps against the slice alone
  PASS: flat abutment

.. list-table::
   :header-rows: 1

   * - corner
     - check
     - pair
     - crossing
     - slice alone, same timer
     - sign-off, slice alone
   * - SS
     - setup
     - +18.7 ps
     - +365.2 ps
     - +25.3 ps
     - +31.5 ps
   * - TT
     - hold
     - +20.2 ps
     - +150.8 ps
     - +20.2 ps
     - +20.1 ps
   * - FF
     - hold
     - +13.0 ps
     - +107.7 ps
     - +13.0 ps
     - +11.9 ps

Hold inside the pair equals hold of the slice alone, so the block needs no
hold margin for its neighbour. Setup inside the pair reads 6.6 ps worse at SS
(9.7 ps at TT) on the router's timer, on accumulator adder paths whose
full-adder carry stages read 10 to 12 ps slower each at the same load and
slew. tools/README.rst records the same cells read about 13 ps slower by this
timer once constants are set; whether that is the cause here was not shown,
and this stays open. The crossing paths are the fill-bus registers, within
0.5 ps of the model-only check. The check was seen to fail on SPEF copies
with one net removed. On the 1.0 layout (``make check-flat-abutment``) it
gives the same figures, since the ECO touched none of these paths.

DRC draws
---------

The sign-off command runs the DRC deck on 36 of the die's 153 windows and
names none in its report. Its working folder keeps each window's clip
(``drc/window*.gds``), and we read each clip's M5 and M6 extent to place it on
the grid of 17 x 9 windows (9.66 x 9.12 um). The cells of the change lie in
windows (0, 5) and (1, 5) (x 6.8 to 17.1 um, y 44.4 to 56.5 um).

``signoff run signoff/mdp_slice_eco.toml --only drc --seed N`` on the ECO
layout for seeds 2 to 8, beside the release run's own draw (r20), placed by
``scripts/drc_windows.py``:

::

  /work/r20/build/signoff/mdp_slice-eco/drc: 36 windows
  build/signoff/eco_drc_2/drc: 36 windows
  ...
  build/signoff/eco_drc_8/drc: 36 windows
  together: 120 of 153 windows
  window (1, 5): build/signoff/eco_drc_6/drc
  window (0, 5): not checked

Every draw passed with no violation (the 17,500 to 18,400 markers of the 13
rules that stock blocks break too are not judged). All seven new cells lie in
window (1, 5), which seed 6 checked clean. The nets routed again reach
outside it, and 33 windows, (0, 5) among them, were in no draw.
