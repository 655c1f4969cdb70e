Integration notes
=================

These notes are for the chip team that places the slice. The slice is placed
64 times: four abutted slices form one matrix unit, and each of the 16 core
clusters has one unit.

Abutment
--------

Slices abut west to east with no gap. The west and east pins of a slice stand
at identical offsets and on identical layers (M4 and M6), so slice k's east
pins land on slice k+1's west pins and need no routing. A 1 um keep-out along
both edges keeps standard cells apart, so neighbours meet only at pins and
rails. Slice 0's west pins are driven by the unit controller and the cluster's
L2 fill-return bus; slice 3's east pins drive the bus on towards the cores.

Size
----

The die is 164.214 x 82.080 um (13,478.7 um2), frozen with the RTL. The
slice holds about 30,000 standard cells at sixteen lanes (30,192 routed) and
eight 64 x 64 two-port SRAMs. The plan's first estimate of about 50,000 cells
was the estimate's error, not a cut in function; the chip's area budget for
the 64 slices follows the die, not the cell count.

Tie slice 0's ``w_inst_idx`` to 0. Each slice registers the index and passes
it on incremented, so the slices number themselves 0 to 3.

Unit controller
---------------

* Start with 8 credits after reset, count ``n_credit`` of slice 0 only, and
  send a command only while a credit is held. With a registered credit count
  the loop takes 5 cycles, so fewer than 5 credits lower the throughput
  (interface, Credits).
* Present slice k's operands k cycles after slice 0's, in the cycle in which
  the command reaches slice k's west register.
* Returns on ``n_ext_*`` of slice k arrive k cycles after those of slice 0;
  deskew them before assembling a 512-bit row.
* Hold ``n_rst_n`` low for at least 8 cycles, with ``w_cmd_valid`` low, and
  give all four slices the same reset in the same cycle.

Clock, reset and scan
---------------------

``clk``, ``n_rst_n`` and ``n_scan_en`` enter on the north edge. The clock pin
is in the middle of the north edge. Insertion delay from the pin to every sink
is at most 350 ps and skew at most 80 ps at SS, so neighbouring instances
balance without a chip-level correction beyond equal arrival at the pins.

Scan runs at up to 250 MHz through sixteen chains from ``w_scan_in`` to
``e_scan_out``. Abutted slices chain naturally from west to east, so a unit
has sixteen chains four slices long.

Power
-----

The slice's supplies are M7 straps, brought out as block pins, which the
chip's M8 grid meets. M8 and M9 are left free over the slice. The chip's grid
and the slice share the static IR-drop budget; the slice's own share is set
in the specification's power section, with 1.5 mW counted per SRAM.

Hand-off views
--------------

``make handoff`` writes the GDS, the abstract LEF, Liberty models at SS, TT
and FF, the netlist, the SPEF, the SDC of each mode and the pin table. The
Liberty models are written one corner per session, from constraints without a
driving cell on the clock, so that their arcs match the extracted macro. Two
abutted slices are timed east to west with these models at every corner.
