Interface of the MDP slice
==========================

This note specifies what is seen at the ports of ``mdp_slice`` and in its
configuration registers, cycle by cycle. It covers releases 1.0, 1.1 and
1.5. They differ in configuration register 3, reserved in 1.0, which is issue
control in 1.1: its bit 0 turns pairing off, and in 1.5 its bit 1 makes a
read of the stall counter clear it. Where a rule below names one of these
bits, it holds from the release that added it; an older slice behaves as a
newer one with the bit at 0. The testbench and the reference model
are written from it. Everything here is in cycles of ``clk`` and counts edges
from the rising edge at which a command is captured in the west register,
called E0 for that command.

Four slices abut west to east to form one matrix unit. Slice k (k = 0 to 3)
receives on its west ports what slice k-1 drives on its east ports, so it sees
every command, fill beat and index one cycle after slice k-1.

Ports
-----

All ports are synchronous to the rising edge of ``clk``.

.. list-table::
   :header-rows: 1

   * - port
     - dir
     - width
     - edge
     - meaning
   * - ``clk``
     - in
     - 1
     - north
     - the only clock
   * - ``n_rst_n``
     - in
     - 1
     - north
     - synchronous reset, active low
   * - ``n_scan_en``
     - in
     - 1
     - north
     - scan shift enable, 0 in functional operation
   * - ``n_op_valid``
     - in
     - 1
     - north
     - ``n_op_data`` holds the operands of the command captured at this edge
   * - ``n_op_data``
     - in
     - 640
     - north
     - four source slices and the multiplier slice, ordered by 32-bit lane
   * - ``n_ext_valid``
     - out
     - 1
     - north
     - ``n_ext_data`` holds an extracted row or a configuration read
   * - ``n_ext_data``
     - out
     - 128
     - north
     - returned row, held while ``n_ext_valid`` is low
   * - ``n_credit``
     - out
     - 2
     - north
     - number of commands that left the queue at the last edge (0 to 2)
   * - ``w_cmd_valid``, ``e_cmd_valid``
     - in, out
     - 1
     - west, east
     - command stream valid
   * - ``w_cmd_data``, ``e_cmd_data``
     - in, out
     - 64
     - west, east
     - command word
   * - ``w_inst_idx``, ``e_inst_idx``
     - in, out
     - 2
     - west, east
     - instance index; 0 at slice 0
   * - ``w_fill_valid``, ``e_fill_valid``
     - in, out
     - 1
     - west, east
     - L2 fill-return bus valid
   * - ``w_fill_data``, ``e_fill_data``
     - in, out
     - 288
     - west, east
     - L2 fill-return bus data
   * - ``w_scan_in``, ``e_scan_out``
     - in, out
     - 16
     - west, east
     - scan chains; ``e_scan_out`` is 0 in the RTL and driven by the last
       flop of each chain once scan is inserted

Pass-through ports
------------------

``e_cmd_valid``, ``e_cmd_data``, ``e_fill_valid`` and ``e_fill_data`` equal
``w_cmd_valid``, ``w_cmd_data``, ``w_fill_valid`` and ``w_fill_data`` delayed
by exactly one cycle, in every cycle, with or without valid, in reset and out
of it. They have no reset, so they are unknown after power-up until the first
value has been clocked through.

The slice's own index is ``w_inst_idx`` registered once. ``e_inst_idx`` is
that registered index plus one (modulo 4), registered again, so it follows
``w_inst_idx`` by two cycles. The chip ties slice 0's ``w_inst_idx`` to 0.

Operands
--------

Operands travel beside their command. For a dot command, the unit controller
drives ``n_op_valid`` high and the operands on ``n_op_data`` in the cycle in
which slice k's ``w_cmd_valid`` presents that command, so both are captured at
the same edge E0. Slice k therefore receives its operands k cycles after slice
0 does. The slice keeps the operands of the last accepted command that came
with ``n_op_valid`` high, and a DOT presented without ``n_op_valid`` uses
those. ``n_op_valid`` in a cycle without an accepted command is ignored. The
kept operands are unknown after power-up and are not cleared by a reset.

For lane j (0 to 3) of the slice's 128-bit column:

.. list-table::
   :header-rows: 1

   * - bits of ``n_op_data``
     - operand
   * - ``[160j + 32i +: 32]``, i = 0 to 3
     - lane j of source vector i
   * - ``[160j + 128 +: 32]``
     - lane j of the multiplier vector

A two-vector group uses sources 0 and 1 only.

Command word
------------

Bits not named below are ignored. Reserved operation codes (0, 5, 6, 7) are
accepted, take a queue entry, return a credit and have no other effect.

.. list-table::
   :header-rows: 1

   * - bits
     - DOT (op 1) and ZERO (op 2)
     - EXTRACT (op 3)
     - CONFIG (op 4)
   * - ``[2:0]``
     - op
     - op
     - op
   * - ``[5:4]``
     - core
     - core
     - target instance
   * - ``[6]``
     - four: 1 for a four-vector group, 0 for a two-vector group
     -
     - broadcast
   * - ``[7]``
     - element: 1 for an indexed multiplier element
     -
     - write: 1 to write, 0 to read
   * - ``[9:8]``
     - element index
     -
     - register
   * - ``[10]``
     - sources signed
     -
     -
   * - ``[11]``
     - multiplier signed
     -
     -
   * - ``[16:12]``
     - base
     - ``[17:12]`` row
     -
   * - ``[19:17]``
     - offset
     -
     -
   * - ``[47:32]``
     -
     -
     - write data

ZERO reads core, four, base and offset and ignores the rest.

Rows and banks
--------------

Each core owns 64 rows of 128 bits. A row holds four INT32 accumulators, one
for each 32-bit lane. The rows of a core are split into four quarters of 16
rows, and quarter q is stored in bank q.

A DOT or ZERO names its rows through base and offset. With
``v = (base + offset) mod 16``, source i of the group uses the row
``16q + v`` of the named core, where

* q = i for a four-vector group (i = 0 to 3), and
* q = 2i + base[4] for a two-vector group (i = 0 and 1).

So a four-vector group uses one row in every bank, and a two-vector group uses
banks base[4] and 2 + base[4]. Two two-vector groups use disjoint banks exactly
when bit 4 of their bases differs. Examples: a four-vector group with base 12
and offset 4 uses rows 0, 16, 32 and 48; a two-vector group with base 12 and
offset 4 uses rows 0 and 32; with base 28 and offset 4 it uses rows 16 and 48.

EXTRACT names a row (0 to 63) directly. Inside bank q, the SRAM word of row r
of core c is ``{c, r mod 16}``.

Arithmetic
----------

For a DOT, every lane j of every source i of the group does

``acc[row_i][j] = acc[row_i][j] + sum over b = 0..3 of s(i, j, b) * m(j, b)``

modulo 2^32, where s(i, j, b) is byte b (bits ``8b+7:8b``) of lane j of
source i, and m(j, b) is byte b of the multiplier lane j, or of multiplier lane
``element index`` for every j when element is 1. Each byte is read as signed
or unsigned by its signed bit. ZERO sets all four accumulators of every row of
its group to 0.

The array has no reset. A row reads as unknown until a ZERO or a DOT with known
inputs has written it after power-up.

Queue, issue and pairing
------------------------

The queue has two entries: the west register, which captures every command on
``w_cmd_*``, and the pending stage. A command is accepted when ``w_cmd_valid``
is high and ``n_rst_n`` is high at the edge E0 that captures it.

At each edge, the command in the pending stage, if any, issues. The command in
the west register issues at the same edge, one cycle early, when the two pair:
both are two-vector groups (DOT or ZERO with four = 0), bit 4 of their bases
differs, and pairing is enabled (issue control bit 0 holds 0 in the cycle
that ends at that edge). The first group then uses lane groups 0 and 1 and the second lane
groups 2 and 3. Otherwise the command in the west register moves to the
pending stage and issues at the next edge. A command that issued with the one
ahead of it never enters the pending stage, so it never pairs with the command
behind it.

An accepted command therefore issues at E2, or at E1 when it pairs with the
command ahead of it. Commands issue in stream order, and every command sees the
effect of all commands ahead of it and none behind it.

A conflict is a cycle in which the pending stage and the west register hold two
two-vector groups with the same bit 4 of base while pairing is enabled. The
pending group then issues alone, the stall counter counts one, and the second
group issues at its E2 like any unpaired command. Pairing and conflicts look
only at the command fields and the pairing-disable bit, not at the context
enables.

Pairing disabled (1.1)
~~~~~~~~~~~~~~~~~~~~~~

While issue control bit 0 is 1, no two groups pair and no cycle is a conflict.
Every command issues alone from the pending stage at its E2, as an unpaired
command does with the bit at 0: a two-vector group uses lane groups 0 and 1
and banks base[4] and 2 + base[4], returns one credit at its own issue edge,
and writes its rows at E7. The stall counter does not count and keeps its
value. The bit changes only the edges at which commands issue and return their
credits, and the counter: for a stream that no reset cuts, the array holds the
same rows after the stream with the bit at 1 as with the bit at 0, and every
EXTRACT, and every read of registers 0 and 1, returns the same data in the
same order. Reads of the stall counter and of issue control itself differ,
since they show the counter held and the bit. A stream of
pairable two-vector groups still issues one group a cycle, one at each edge
instead of two at every other edge.

A reset is the exception, because it discards each group by its own write
edge (see Reset). Of two groups that would pair with the bit at 0, the second
issues at its E1 and is written at E6, together with the first group, which is
written at its E7. With the bit at 1 the second group issues at its E2 and is
written at E7. So when ``n_rst_n`` is first sampled low at the second group's
E5, the second group is kept with the bit at 0 and discarded with the bit at 1.

A CONFIG always issues alone from the pending stage, and a write takes effect
at its issue edge. At that edge the command behind it moves from the west
register to the pending stage, so the first pairing decision under the new
value is the one at the next edge, between that command and the one behind
it. Every command ahead of the CONFIG issued under the old value.

Credits
-------

``n_credit`` is a register. After the edge at which commands issue, it holds
how many commands issued there: 1, or 2 for a pair. Every accepted command,
CONFIG and reserved codes included, returns one credit at its issue edge.
Commands dropped in reset return none, and neither does an accepted command
that a reset discards before it issues. The controller starts its count
afresh after a reset. With pairing disabled (1.1) every command returns its
credit alone, at its own issue edge, so ``n_credit`` never shows 2.

The controller starts with 8 credits, counts the credits of slice 0 only, and
sends a command only while it holds a credit. With registered interfaces on
both sides the loop takes 5 cycles. The controller's command register loads a
command at cycle 0, slice 0 captures it at 1 (E0) and issues it at 3 (E2),
``n_credit`` shows the credit after that edge, the controller's credit count
takes it at 4, and the command register can spend it at 5. Five credits
therefore sustain one command a cycle, and 4 give only 800 commands per 1,000
cycles. The count of 8 leaves margin for a controller that registers
``n_credit`` once more before counting it.

The queue never overflows, whatever the credits and whatever the pairing. At
every edge the pending command issues, and the command in the west register
either issues with it or moves to the pending stage, which has just been
emptied. So after any edge the queue holds at most the new command in the
west register and one command in the pending stage. The credits bound the
commands in flight between the controller and slice 0, not the queue. No
slice ever stalls the stream, and every slice returns exactly one credit for
each accepted command, at that command's issue edge in that slice. Counting
slice 0's credits alone is therefore enough. The other slices' credits are not
in general a delayed copy of slice 0's: a targeted write of issue control
(1.1) can leave the slices of one unit with different values of the
pairing-disable bit, and then a command issues at its E1 in one slice and at
its E2 in another. With equal values in all four slices, slice k issues each
command exactly k cycles after slice 0.

Pipeline and latencies
----------------------

.. list-table::
   :header-rows: 1

   * - event
     - edge
   * - command and operands captured
     - E0
   * - command issues (unpaired or first of a pair)
     - E2
   * - second group of a pair issues
     - E1
   * - credit on ``n_credit``
     - issue edge
   * - group's rows written into the array
     - issue edge + 5 (E7, or E6 for the second of a pair)
   * - ``n_ext_valid`` and ``n_ext_data`` of an EXTRACT or CONFIG read
     - E6

``n_ext_valid`` is high for exactly one cycle per return. ``n_ext_data`` keeps
its last returned value while ``n_ext_valid`` is low, and is unknown until the
first return after power-up. No two returns ever meet,
because EXTRACT and CONFIG never pair and so issue at distinct edges.

Requests on one row
-------------------

Every command reads the array as left by all commands ahead of it in the
stream. In particular:

* A DOT or ZERO into a row written by any earlier group, at any distance in
  issue cycles (1, 2, 3 or more), accumulates onto that group's result.
  Distances 1 to 3 are served by forwarding inside the bank; from distance 4 on
  the SRAM already holds the value.
* An EXTRACT of a row returns the row after every earlier command, at any
  distance, and does not change it.
* Four-vector and two-vector groups that name the same row in any order, at
  any distance, behave alike: the row is accumulated in one place in its bank.
* The two groups of a pair never share a bank, so their order is free.
* Each bank takes at most one read and one write per edge. When the SRAM reads
  and writes one word at the same edge it returns the old data; the slice
  forwards the new data, so this is not visible at the ports.

Configuration
-------------

A CONFIG acts on this slice when broadcast is 1 or target instance equals the
slice's own index; otherwise it only takes an entry and returns a credit. A
write takes effect at its issue edge, so every command behind it in the stream
sees the new value and every command ahead of it the old one. A read addressed
to this slice returns ``{112'b0, value}`` on ``n_ext_data`` at E6, with value
zero-extended to 16 bits. Reads and extracts share one return pipeline, so
their returns arrive in command order at any spacing, one for each EXTRACT and
for each read addressed to this slice.

.. list-table::
   :header-rows: 1

   * - register
     - name
     - bits
     - reset
     - read
     - write
   * - 0
     - context enables
     - 4, one per core
     - ``4'b1111``
     - value
     - value from write data ``[3:0]``
   * - 1
     - clock-gate overrides
     - 6, one per gating group
     - 0
     - value
     - value from write data ``[5:0]``
   * - 2
     - conflict-stall counter
     - 16
     - 0
     - conflicts counted ahead of the read since the last clear
     - clears the counter; the data is ignored
   * - 3
     - 1.0: reserved; 1.1: issue control
     - 1.0: none; 1.1: 1, bit 0 pairing disable; 1.5: 2, bit 1 counter
       read-clear
     - 0
     - ``{14'b0, read-clear, pairing disable}`` (1.1: ``{15'b0, pairing
       disable}``; 1.0: 0)
     - bits 1 and 0 from write data ``[1:0]``; data ``[15:2]`` reserved,
       written as 0 (1.1: bit 0 only, data ``[15:1]`` ignored; 1.0: ignored)

A DOT or ZERO that names a core whose context enable is 0 issues, pairs and
returns its credit as usual but leaves the array unchanged. The enable is read
at the group's issue edge, so a group that issued before a write that clears
its enable still writes its rows at issue + 5. EXTRACT reads any core, enabled
or not, and always returns its row.

The stall counter counts conflicts and stops at 16'hFFFF. No cycle is a
conflict while pairing is disabled, so the counter then holds its value.

Issue control (1.1) is written, read and reset like the other registers: by
broadcast or by target, taking effect at the write's issue edge, and to 0 at
the first edge in reset. Release 1.1 stores bit 0 only, and bits 15:1 read 0.

Counter read-clear (1.5)
~~~~~~~~~~~~~~~~~~~~~~~~

Release 1.5 stores bit 1 of register 3 as well. While it is 1, a read of
register 2 that acts on this slice returns the count and clears the counter
at the read's issue edge, so software can sample the counter without a
clearing write and without losing the conflicts that fall between the two.

* The read returns the count from before the clear, through the same return
  pipeline and at the same latency as any other read.
* A broadcast read clears the counter of every slice that it acts on.
* A write of register 2 still clears the counter, whatever bit 1 holds.
* A read of registers 0, 1 or 3, a read with bit 1 at 0 and a read aimed at
  another slice leave the counter as it is.
* No conflict is lost, because a conflict needs a DOT or ZERO at the issue
  stage, and no CONFIG issues in the same cycle.

This is an interface change. Release 1.1 ignores write data ``[15:1]`` of
register 3, so a unit controller may have written anything there. On release
1.5 such a write can turn read-clear on. The unit controller must write bit 1
as 0 unless it wants read-clear, and bits ``[15:2]`` as 0, since they are
reserved for later releases. With bit 1 at 0 the slice behaves as release 1.1.

Clock-gate override bit g forces the clocks of gating group g on. The overrides
change power only, never function. The groups are:

.. list-table::
   :header-rows: 1

   * - bit
     - group
   * - 0
     - north operand register
   * - 1
     - pending operand register
   * - 2
     - lane stages (issue, multiply, reduce)
   * - 3
     - crossbar and addend registers
   * - 4
     - bank result and last-write registers
   * - 5
     - extract register

Reset
-----

``n_rst_n`` is registered at the port. The slice is in reset in every cycle that
follows an edge at which ``n_rst_n`` was sampled low. The first edge in reset
is therefore the edge after the one that first samples ``n_rst_n`` low. At that
edge every command in the queue and the pipeline is discarded, and the
configuration registers, the stall counter, ``n_credit`` and ``n_ext_valid``
return to their reset values.

* A command captured at an edge at which ``n_rst_n`` is low is dropped and
  returns no credit, and operands that come with it are not kept. The
  controller must hold ``w_cmd_valid`` low during reset.
* A command captured at the first edge at which ``n_rst_n`` is high again is
  accepted and behaves as in any other cycle.
* Outputs from edges up to and including the first edge that samples
  ``n_rst_n`` low belong to commands accepted before the reset, and are valid.
* The first edge in reset still writes the rows of the group due at that
  edge. A group due later (issue + 5) is discarded and leaves its rows as they
  were. An unpaired group therefore has its full effect when ``n_rst_n`` is
  first sampled low at its E6 or later, and none when it is sampled low at E5
  or earlier. A reset never leaves a row unknown.
* With pairing disabled (1.1), each group is discarded or kept by its own
  write edge at E7, so the second group of what would have been a pair with
  the bit at 0 is discarded when ``n_rst_n`` is first sampled low at its E5
  (see Pairing disabled).
* Issue control returns to 0 (pairing enabled) at the first edge in reset.
* The pass-through ports and the instance index keep running in reset, so a
  unit reset does not disturb fill traffic to the cores.

``n_rst_n`` must be held low for at least 8 cycles, so that the instance index
and the pass-through valids have settled in all four slices. One slice on its
own acts fully on a reset of a single cycle.

Scan
----

With ``n_scan_en`` high every flop shifts on ``clk``. Sixteen chains run from
``w_scan_in[c]`` to ``e_scan_out[c]``. The ASAP7 scan flop has an inverted
output, so a chain holds its data inverted or not according to its position;
the scan shift test accounts for that. Functional operation needs
``n_scan_en`` low. Shift runs at up to 250 MHz.
