r04: first sign-off of the routed slice
=======================================

The sign-off command on the r03 layout, with the groups logic, timing, layout
and decks. 19 checks passed; two failed.

::

    FAIL  electrical   12 of 13 items passed
            fail port_buffers: 596 ports meet logic with no buffer or pad between
    FAIL  ir           0 of 2 items passed
            fail drop/VDD: 40.174 % (at most 3), 281 mV at column[3].u_column.pending_operand[118] (151.767, 81.81)
            fail drop/VSS: 19.97 % (at most 3), 140 mV at hold5730 (6.399, 82.08)
    figures: power_mw=87.007 setup_slack_ns=0.020684 hold_slack_ns=0.005934

Slack passed in both modes at every corner (setup +20.7 ps, hold +5.9 ps),
as did equivalence, the RTL comparison, LVS, DRC, routing and the clocks.

Port buffers. The flow had no port buffers, so every port met its flop or
logic directly. The hand-off checks showed the same fault from the other
side: unbuffered fill nets between abutted slices broke the slew limit at
512 pins, and one output shared a flop with a scan output, which gave a
timing model arc 493 ps off. Fix: ``buffer_ports`` after scan stitching
(r05). After it, input pins load at most 1.4 fF, every port arc of the
Liberty models lies within 1 ps of the extracted macro, and routed setup and
hold rose to +23.4 and +8.2 ps.

IR drop. The top rails (VDD at y = 81.81, VSS at y = 82.08) reach no strap:
the M5 straps stop at y = 81.29 below the north pins, and the top VDD rail
hangs on a single via. Elsewhere the average drop is 12 mV and the SRAM row
reaches 61 mV, because each net's M7 strap is 43.2 um from the next and the
0.288 um M6 straps between them carry too much current. The grid is reworked
in the next run.
