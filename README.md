# Hippocampus-MDP slice

`mdp_slice` is one 128-bit column of the INT8 multi-vector dot-product
engine in the server processor's matrix unit. A slice takes commands from
the west and operands from the north, sums four signed or unsigned INT8
products per 32-bit lane into INT32 accumulator rows held in eight 64x64
two-port SRAMs, and returns rows and queue credits to the north. It issues
one four-vector group (64 multiplies, 16 accumulations) per cycle, and the
command stream and the L2 fill-return bus pass through with one register
stage. There are three hard macros of this function on ASAP7: the standard
grade (releases 1.0 and 1.1, 1.0625 GHz or 941 ps), the 1.1875 GHz grade
`mdp_slice_fast` (release 1.2, 842 ps), which has the same outline, pins
and abstract, and the compact derivative (release 1.3, 941 ps) in a
smaller slot. A unit holds four slices of one kind, abutted west to
east, and the chip places 64 slices.

Release 1.3 adds the compact derivative, `mdp_slice_compact`. It implements
the release 1.1 function and RTL in the cost-reduced part's slot of 155.520 x 77.760 um
(12,093.2 um2), with the standard grade's ports, budgets, pin sides and
layers, and every one of its views keeps the macro name `mdp_slice`.
Because the chip fixes its slot, the compact derivative starts near 62%
utilization at placement instead of the standard macro's 53% (planned
61.7%, held by its floorplan check at -1.5/+4 points). Release 1.3 is
commit a48f1d9: `make signoff` from a clean checkout of it (run r28) gave
SIGNOFF PASS for all three macros at the release bars, and every own check
passed on each layout.

<img src="doc/images/mdp_slice_routed.png" alt="routed slice" width="480">

## Targets and results

Standard grade figures are release 1.1's, from run r19 (the sign-off
command with `--record` on the ECO layout of 97298cf, and the ECO's own
checks) and r20 (a clean checkout of the release commit bbf34ed). Fast
grade figures are from r24 (the same on the fast layout of f630906) and r25
(the release commit 7ce06be). Compact figures are from r26 (the trial) and
r27 (the sign-off command with `--record` on the compact layout of dd6dd17,
DEF a279b718..., and every own check on it) and r28 (the release commit
a48f1d9). Each repeat ran on a byte-identical layout.
The run column gives the standard, fast and compact runs in that order.
Release 1.0's figures are in the release notes, and
[runs/README.rst](runs/README.rst) lists every run.

| target | limit | standard 1.1 | fast 1.2 | compact 1.3 | run |
|---|---|---|---|---|---|
| setup, `func`, SS, 5% OCV, 28 ps uncertainty | >= 0 (aim +20 ps) | +31.5 ps at 941 ps | +32.9 ps at 842 ps | +37.0 ps at 941 ps | r19, r20 / r24, r25 / r26, r27, r28 |
| hold, `func`, FF, 10 ps uncertainty | >= 0 (aim +10 ps) | +11.9 ps | +11.6 ps | +12.5 ps | r19, r20 / r24, r25 / r26, r27, r28 |
| setup and hold, `shift` at 4.0 ns, SS and FF | >= 0 | +1,532 ps, +11.9 ps | +1,532 ps, +11.6 ps | +1,539 ps, +12.5 ps | r19, r20 / r24 / r27 |
| hold into the SRAM inputs, FF | | - | +15.9 ps | +15.7 ps | r24 / r27 |
| port budgets, west in 55%, east out 45%, north in 50% and out 45% of the period | met | - | met: 463.1, 378.9, 421.0 and 378.9 ps | met: 518, 423, 470 and 423 ps | r24 / r27 |
| throughput, four-vector groups per 1,000 cycles, 8 credits | >= 990 | 1000 | 1000 | 1000 | r19, r20 / r24 / r27 (bench) |
| pairable two-vector groups per 1,000 cycles, pairing disabled and enabled | | 1000 and 1000 | - | 1000 and 1000 | r19, r20 / r27 (bench) |
| ECO: cells added, removed, moved, resized | 7 to 11, 0, 0, recorded | 7, 0, 0, 0 | n/a | n/a | r19, r20 |
| ECO: nets routed again | 18 to 26 | 18 (M1 to M4) | n/a | n/a | r19, r20 |
| frozen items | unchanged (1.1: but the new sink) | 7 of 7 against 1.0: ports, pins, pin order, outline, placement, clock tree | 4 of 4 against 1.1: ports, pins, pin order, outline | 2 of 2 against 1.1: ports, pin order | r19, r20 / r24 / r27 |
| die area | 13,478 to 13,479 um2 (compact 12,093 to 12,094 um2) | 13,478.7 um2 (164.214 x 82.080 um) | 13,478.7 um2 | 12,093.2 um2 (155.520 x 77.760 um) | r19, r20 / r24 / r27 |
| utilization at placement (floorplan check) | 53% -1.5/+4 points (compact 61.7%) | 55.3% | 55.9% | 61.5% (64.0% final) | r23 / r23, r24 / r26, r27 |
| clock insertion delay at SS, SRAM pins included | <= 350 ps | 149.4 to 211.2 ps | 149.2 to 219.1 ps | 150.0 to 224.0 ps | r19, r20 / r24 / r27 (own check) |
| clock skew at SS, SRAM pins and derates included | <= 80 ps | 61.8 ps | 69.9 ps | 74.0 ps | r19, r20 / r24 / r27 (own check) |
| static IR drop per rail, 1.5 mW per SRAM | <= 3% | VDD 1.25%, VSS 1.23% | VDD 1.31%, VSS 1.29% | VDD 1.83%, VSS 1.03% | r19, r20 / r24 / r27 |
| SLVT share of cells | <= 32% | 6.4% | 6.5% | 5.3% | r19, r20 / r24 / r27 (own check) |
| Liberty port arcs against the extracted macro, SS, TT, FF | <= 10 ps | 1.1 ps worst | 1.1 ps worst | 1.6 ps worst | r19, r20 / r24 / r27 (own check) |
| two abutted slices, models, every corner | >= 0 | setup +364.7 ps, hold +107.6 ps | setup +278.8 ps, hold +104.4 ps | setup +336.3 ps, hold +100.6 ps | r19, r20 / r24 / r27 (own check) |
| two abutted slices, flat from netlist and SPEF, router's timer | >= 0 | setup +18.7 ps at SS, hold +13.0 ps at FF | setup +4.5 ps at SS, hold +11.8 ps at FF | setup +5.5 ps at SS, hold +13.1 ps at FF | r22 / r24 / r27 (own check) |
| abstract and pin table against release 1.0 | equal below line 1 | equal | equal, 15 of 15 items (own func budgets) | pin table equal but the north offsets, each lane over its column (24 items) | r19, r20 / r24 / r27 (own check) |
| hand-off views as the chip reads them | | 62 items pass | 62 items pass | 62 items pass | r19, r20 / r24 / r27 (own check) |
| DRC, LVS, routing | clean | 0 violations (the kit has no antenna rules) | 0 violations, 124 of 153 DRC windows in clean draws | 0 violations, 125 of 128 DRC windows in clean draws | r19, r20 / r24, r25 / r27, r28 |
| cells after synthesis (about 30,000 at 16 lanes) | <= 60,000 | 30,302 (the layout holds 1.0's cells and 7 more) | 31,245 | 30,302 (the 1.1 netlist) | r19, r20 / r24 / r27 |
| power at TT, bench workload | | 87.5 mW (SRAMs 58.9 mW) | 96.9 mW (SRAMs 64.3 mW) | 87.4 mW (SRAMs 58.9 mW) | r19, r20 / r24 / r27 |
| line and branch coverage, mutants and control mutants caught | | 100%, 29 of 30 and 19 of 20 (second draw 30 of 30 and 18 of 20) | 100%, 29 of 30 and 19 of 20 | 100%, 29 of 30 and 19 of 20 | r19, r21 / r24 / r27 |

Every figure through the SRAMs is an estimate, because the kit's SRAM model
is typical only and is used at every corner with a 10% derate.

## Status

Closed:

- Releases 1.0 (commit 3cc5957, run r17), 1.1 (bbf34ed, r19 and r20),
  1.2 (7ce06be, r24 and r25) and 1.3 (a48f1d9, r27 and r28), each signed off by `make signoff` from a clean
  checkout, with its views committed and held to their rebuild
  ([doc/release_notes.rst](doc/release_notes.rst)).
- Release 1.3: SIGNOFF PASS of `mdp_slice_compact` (32 checks, record
  held), every own check on the compact layout, the routed netlist proved
  equal to the RTL, views committed in `compact/views/`, review findings K1
  to K4 closed, and the 1.0, 1.1 and fast layouts rebuilt byte for byte
  (r28).
- RTL and outline frozen at 6a9bfa3 (`rtl/` held by the lock). Register 3
  of release 1.1 is the one RTL change since, the patch `eco/rtl.patch`.
- Eleven bench runs on the 1.1 copy (ten on 1.0) with every line and branch
  covered, and review findings R1 to R14, C1 to C5, S1 to S8 and K1 to K4,
  each closed by a test or run ([doc/design_review.rst](doc/design_review.rst)).
- Every sign-off check in both modes at SS, TT and FF on the ECO, fast and
  compact layouts, with frozen checks, planted faults and every own check
  ([doc/checks.rst](doc/checks.rst)), and integration notes for the three
  macros ([doc/integration.rst](doc/integration.rst)).

Open, and weaknesses that the checks pass with little margin:

- Compact flat pair on the router's timer: setup inside the pair reads
  +5.5 ps at SS, 19.5 ps below the slice alone, because that timer adds a
  term for adder inputs that switch together on two arcs of the pair only.
  OpenSTA reads the pair and the slice alike at +28.9 ps (tools/README.rst,
  Known differences). Hold inside the pair equals the slice alone.
- Compact static drop on VDD is 1.83% (61% of the budget), at the westmost
  SRAM, whose nearest VDD strap stands past its east edge.
- In the compact derivative, 546 hold buffers of the channels' own cells
  stay in the SRAM channels, as in the fast grade.
- The SRAM views are typical only, so the SRAM figures are estimates.
- DRC samples 36 of the 153 windows a run. Clean draws covered 120 windows
  of the ECO layout (r22) and 124 of the fast layout (r25), and coverage of
  the 1.0 draws was not measured. The compact die has 128 windows; 25 clean
  draws covered 125 (r28), and three windows that lie over SRAMs and halos,
  which the deck draws rarely, were in no draw. LVS traces metal to pins, because the kit
  has no LVS deck.
- Flat pairs on the router's timer: setup inside the pair reads 21 ps below
  the slice alone on the fast grade (+4.5 ps at SS, where OpenSTA gives
  +44.4 ps, so the gap is the timer's) and 6.6 ps below on the ECO (adder
  paths, reason not found, r22). The same timer reads two adder cells
  about 13 ps slower than OpenROAD under a case analysis, which the flow
  does not set. Sign-off times the slice with OpenROAD (tools/README.rst,
  Known differences).
- Hold at FF is +11.6 ps (fast) and +12.5 ps (compact) against the aim of
  +10 ps, on scan links inside accumulator registers.
- In the fast grade, 789 hold buffers of the accumulators stay in the SRAM
  channels and only those of other cells are moved out, a reading of the
  plan's rule that keeps those nets short.
- The sign-off command's RTL check leaves 241 dot-product registers of the
  ECO and of the compact derivative (20,000 cycles) and 1,331 of 22,147 compare points of the fast grade
  (E3 product registers among them) to random runs. The flow's equivalence
  checks prove the ECO, fast, compact and placed 1.0 netlists equal to their
  RTL.
- The frozen check leaves fill and decap out and fails an exception that
  matches no change, so the ECO lists no fill prefix, although the change's
  plan asked for one.
- Global route leaves 2 gcell edges over an SRAM one track over the derated
  capacity. Detailed routing is clean (r16).
- Two mutants survive (one bank's operand clock gate forced open), and they
  change power only.
- The lane count is sixteen and not a parameter. An eight-lane slice would
  be a derivative with another issue rule.

## Build and test

The test command, which CI runs through `.ci/run`:

    make ci

It checks the bench, coverage and mutants on the 1.0 RTL and on the patched
1.1 copy, runs synthesis and placement of 1.0, proves the placed netlist
equal to the RTL, runs the early sign-off on the placed design, and holds
the placement to the floorplan and scan targets. The fast grade and the
compact derivative run in a second and a third line, each with its lock,
design, bench, placement, equivalence of the placed netlist, early run and
floorplan check. It took 589 s from a clean clone of 3a743fe with an empty
HOME and the machine otherwise idle.

| target | what it does |
|---|---|
| `make gds` | release 1.0: synthesis, floorplan, placement, clock tree, routing, ECO, GDS (about 3 minutes) |
| `make eco-layout` | release 1.1: the patched copy, the ECO stage on the 1.0 database, the final stage and GDS (about 1 minute after `make gds`) |
| `make fast-gds` | the fast grade: synthesis at 842 ps, floorplan, placement, clock tree, routing, repair round, GDS (about 6 minutes) |
| `make compact-gds` | the compact derivative: synthesis at 941 ps, floorplan, placement, clock tree, routing, repair round, GDS (about 3 minutes) |
| `make signoff` | all three macros from a clean checkout: the standard grade as released (the 1.0 layout held to its hash, the ECO, the sign-off command on the ECO configuration at the release bars, every own check on the ECO layout, the 1.0 views held to their rebuild), then `make signoff-fast` and `make signoff-compact` |
| `make signoff-fast`, `make signoff-compact` | the fast grade or the compact derivative alone: its layout, the sign-off command at the release bars, the routed netlist against the RTL, every own check on its layout (`make fast-project-checks`, `make compact-project-checks`) |
| `make signoff-1.0` | the sign-off of release 1.0 alone, as run r17 ran it |
| `make handoff`, `make eco-handoff` | GDS, abstract LEF, Liberty at SS, TT and FF, netlist, SPEF, SDC per mode and pin table of 1.0 (`build/handoff/`) or 1.1 (`build/eco/handoff/`) |
| `make fast-handoff`, `make update-fast-views`, `make check-fast-views` | the fast grade's hand-off views (`build/fast/handoff/`), their copy into `fast/views/`, and the drop-in check against release 1.0's abstract and pin table |
| `make compact-handoff`, `make update-compact-views`, `make check-compact-views` | the compact derivative's hand-off views (`build/compact/handoff/`), their copy into `compact/views/`, and the pin check against release 1.0's pin table |
| `make update-views`, `make update-eco-views` | copy the abstract, the models and the pin table into `views/` or `eco/views/` |
| `make bench`, `make eco-bench` | the bench runs in Verilator on 1.0, or on the patched copy |
| `make project-checks`, `make eco-project-checks` | the project's own checks on the 1.0 or the ECO layout: clock tree, thresholds, port structure, scan shift, Liberty arcs, abutment, views as the chip reads them, reset X check (and, for the ECO, flat timing of two abutted slices and its abstract and pin table against 1.0's) |
| `make eco-picture`, `make eco-layers` | the ECO's picture with its cells framed; the nets and layers whose wiring the ECO changed |

The project needs the machine's `signoff` command, which is its sign-off;
only its SIGNOFF PASS signs the block off. Synthesis, placement and routing,
simulation and equivalence run on the team's tools, whose versions and
roles are listed in [tools/README.rst](tools/README.rst). Open tools
(OpenROAD, KLayout, Verilator) draw the pictures, merge the GDS and run the
sign-off checks. `build/` holds every result and is never committed.

## Contents

| folder | contents |
|---|---|
| `rtl/` | the Verilog of the slice, one module per file (release 1.0, held by the lock) |
| `sim/` | simulation models of the SRAM and the clock-gate cell |
| `model/` | the reference model and its known-answer run |
| `tb/`, `tests/` | the testbench, the reset X check, the scan shift bench, test cases |
| `constraints/` | SDC by mode, clock and interface |
| `flow/` | floorplan, power grid, scan, placement, clock tree, routing, views, the 1.1 ECO stage and its picture |
| `scripts/` | the project's own checks |
| `signoff/` | sign-off configurations of 1.0, of the 1.1 ECO, of the fast grade and of the compact derivative, locked limits of every macro |
| `views/` | the committed 1.0 hand-off views: abstract LEF, Liberty at SS, TT and FF, pin table (generated by `make update-views`) |
| `eco/` | release 1.1: the RTL, model and bench patches, the design description of the patched copy, the start's hash and the committed 1.1 views (generated by `make update-eco-views`) |
| `fast/` | the 1.1875 GHz grade: design description, constraints, layout settings and the committed views (generated by `make update-fast-views`) |
| `compact/` | the compact derivative: design description, constraints, layout settings and the committed views (generated by `make update-compact-views`) |
| `grades.mk` | the make rules shared by the fast grade and the compact derivative |
| `doc/` | specification, interface, design review, checks, integration notes, release notes |
| `runs/` | the run table and a record of each run that decided something |
| `tools/` | everything that names the team's tools |
