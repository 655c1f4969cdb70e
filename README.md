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

Release 1.4 is the standard grade's spare-cell base, `mdp_slice-spare`:
release 1.1's layout with 40 islands of 18 spare cells in its free sites.
Release 1.5, `mdp_slice-metal`, adds counter read-clear (register 3 bit 1)
on it in metal alone, from 13 spares, with only M1 to M4 and V1 to V3
changed. Both keep release 1.1's abstract and pin table.

<img src="doc/images/mdp_slice_routed.png" alt="routed slice" width="480">

## Targets and results

Each column's runs stand in its heading, and a cell names any other run
([runs/README.rst](runs/README.rst) lists every run). Release 1.0's figures
and the ECO's counts are in the [release notes](doc/release_notes.rst).

| target | limit | standard 1.1 (r19, r20) | fast 1.2 (r24, r25) | compact 1.3 (r26 to r28) | spare 1.4 (r30, r31) | metal 1.5 (r32, r33) |
|---|---|---|---|---|---|---|
| setup, `func`, SS, 5% OCV, 28 ps uncertainty | >= 0 (aim +20 ps) | +31.5 ps at 941 ps | +32.9 ps at 842 ps | +37.0 ps at 941 ps | +31.6 ps | +31.6 ps |
| hold, `func`, FF, 10 ps uncertainty (SRAM inputs in parentheses) | >= 0 (aim +10 ps) | +11.9 ps | +11.6 ps (+15.9 ps) | +12.5 ps (+15.7 ps) | +11.7 ps | +11.8 ps |
| setup and hold, `shift` at 4.0 ns, SS and FF | >= 0 | +1,532 ps, +11.9 ps | +1,532 ps, +11.6 ps | +1,539 ps, +12.5 ps | +1,531 ps, +11.7 ps | +1,531 ps, +11.8 ps |
| port budgets, west in 55%, east out 45%, north in 50% and out 45% of the period | met | - | met: 463.1, 378.9, 421.0 and 378.9 ps | met: 518, 423, 470 and 423 ps | met | met |
| four-vector groups per 1,000 cycles, 8 credits (pairable two-vector groups, pairing off and on) | >= 990 | 1000 (1000 and 1000) | 1000 | 1000 (1000 and 1000) | 1000 | 1000 |
| frozen items | unchanged (1.1: but the new sink) | 7 of 7 against 1.0 | 4 of 4 against 1.1 | 2 of 2 against 1.1 | 7 of 7 against 1.1 (logic but spares) | 18 of 18 against 1.4 (M5 to M9 held) |
| die area | 13,478 to 13,479 um2 (compact 12,093 to 12,094 um2) | 13,478.7 um2 (164.214 x 82.080 um) | 13,478.7 um2 | 12,093.2 um2 (155.520 x 77.760 um) | 13,478.7 um2 | 13,478.7 um2 |
| utilization at placement (floorplan check) | 53% -1.5/+4 points (compact 61.7%) | 55.3% (r23) | 55.9% | 61.5% (64.0% final) | 55.3% (58.2% final, 1.1 57.6%) | as 1.4 |
| clock insertion delay at SS, SRAM pins included | <= 350 ps | 149.4 to 211.2 ps | 149.2 to 219.1 ps | 150.0 to 224.0 ps | 149.4 to 211.2 ps | 149.4 to 211.2 ps |
| clock skew at SS, SRAM pins and derates included | <= 80 ps | 61.8 ps | 69.9 ps | 74.0 ps | 61.8 ps | 61.8 ps |
| static IR drop per rail, 1.5 mW per SRAM | <= 3% | VDD 1.25%, VSS 1.23% | VDD 1.31%, VSS 1.29% | VDD 1.83%, VSS 1.03% | VDD 1.25%, VSS 1.23% | VDD 1.25%, VSS 1.24% |
| SLVT share of cells | <= 32% | 6.4% | 6.5% | 5.3% | 6.3% | 6.3% |
| Liberty port arcs against the extracted macro, SS, TT, FF | <= 10 ps | 1.1 ps worst | 1.1 ps worst | 1.6 ps worst | 1.1 ps worst | 1.1 ps worst |
| two abutted slices, models, every corner, setup and hold | >= 0 | +364.7 ps, +107.6 ps | +278.8 ps, +104.4 ps | +336.3 ps, +100.6 ps | +364.7 ps, +107.7 ps | +364.7 ps, +107.7 ps |
| two abutted slices, flat (netlist, SPEF), router's timer, setup at SS and hold at FF | >= 0 | +18.7 ps, +13.0 ps (r22) | +4.5 ps, +11.8 ps | +5.5 ps, +13.1 ps | +18.5 ps, +13.0 ps | +18.5 ps, +13.0 ps |
| abstract and pin table against release 1.0 | equal below line 1 | equal | equal, 15 of 15 items (own func budgets) | pin table equal but the north offsets, each lane over its column (24 items) | equal to 1.1's | equal to 1.1's |
| hand-off views as the chip reads them | | 62 items pass | 62 items pass | 62 items pass | 62 items pass | 62 items pass |
| DRC, LVS, routing | clean | 0 violations (the kit has no antenna rules) | 0 violations | 0 violations | 0 violations | 0 violations |
| cells after synthesis | <= 60,000 | 30,302 | 31,245 | 30,302 | 30,302 and 720 spares | 30,324, 13 spares used |
| power at TT, bench workload | | 87.5 mW (SRAMs 58.9 mW) | 96.9 mW (SRAMs 64.3 mW) | 87.4 mW (SRAMs 58.9 mW) | 87.5 mW | 87.6 mW |
| line and branch coverage, mutants and control mutants caught | | 100%, 29 of 30 and 19 of 20 | 100%, 29 of 30 and 19 of 20 | 100%, 29 of 30 and 19 of 20 | as 1.1 | 100%, 29 of 30 and 19 of 20 |

## Status

Closed:

- Releases 1.0 (commit 3cc5957, run r17), 1.1 (bbf34ed, r19 and r20),
  1.2 (7ce06be, r24 and r25), 1.3 (a48f1d9, r27 and r28), 1.4 (6a6aea7,
  r30 and r31) and 1.5 (4d253cc, r32 and r33), each signed off by `make
  signoff` from a clean checkout, with its views committed and held to
  their rebuild. r33 passed all five configurations and their own checks
  in 87 minutes, with the six DEFs as built before.
- Release 1.5: SIGNOFF PASS of `mdp_slice-metal` with the base
  layers and M5 to M9 frozen against 1.4, no cell added, moved or resized,
  29 nets routed again, every own check on the change, the mapping checked
  against the RTL cone (1,024 cases) and the routed netlist proved equal to
  the 1.5 RTL. The interface change is written down: bits 15:2 of register
  3 are reserved, and the unit controller must write bit 1 as 0 unless it
  wants read-clear.
- RTL frozen at 6a9bfa3 (`rtl/` held by the lock), changed since only by
  the patches of releases 1.1 and 1.5. Twelve bench runs on the 1.5 copy
  cover every line and branch. Review findings R1 to R14, C1 to C5, S1 to
  S8, K1 to K4, B1 to B4 and MC1 to MC4 are each closed by a test or run
  ([doc/design_review.rst](doc/design_review.rst)), every own check is
  listed with a planted fault ([doc/checks.rst](doc/checks.rst)), and the
  integration notes cover every macro
  ([doc/integration.rst](doc/integration.rst)).

Open, and weaknesses with little margin:

- The SRAM view is typical only, with a 10% derate at SS and FF, so every
  figure through the SRAMs is an estimate. LVS traces metal to pins, since
  the kit has no LVS deck.
- DRC samples 36 windows a run. Clean draws covered 120 of the ECO's 153
  windows (r22), 124 of the fast grade's (r25), 125 of the compact die's
  128 (r28), 144 of the spare base's 153 (r31, none of the nine left
  holding a spare) and 134 of 1.5's, every window of the change among them
  (r32).
- 1.5: the mask list names M1 from the DEF's via statements, though the M1
  XOR of the GDS is empty. The floorplan check reads placement DEFs only,
  so it does not run on the change. The chain 10 patterns must be
  generated again.
- Spare base: four islands' flops stand 12 to 15 um from their gates. Its
  stage moved the wiring of 47 routed 1.1 nets, and hold reads 0.25 ps
  below 1.1's on an unchanged path.
- The router's timer reads setup inside a flat pair below the slice alone
  (compact 19.5 ps, fast 21 ps, ECO 6.6 ps) and two adder cells slower
  under a case analysis; sign-off times with OpenROAD
  ([tools/README.rst](tools/README.rst), Known differences).
- Compact VDD drop is 1.83% (61% of the budget), at the westmost SRAM.
  Hold at FF is +11.6 ps (fast), +12.5 ps (compact), +11.7 ps (spare
  base) and +11.8 ps (1.5) against the +10 ps aim.
- The sign-off command's RTL check leaves 241 dot-product registers (ECO,
  compact, spare base, 1.5) and 1,331 compare points (fast) to random runs;
  the flow's equivalence checks prove those netlists equal to the RTL.
- Two mutants survive (an operand clock gate forced open; power only).
  Global route leaves 2 gcell edges over an SRAM one track over (r16), and
  the lane count is not a parameter.

## Build and test

The test command, which CI runs through `.ci/run`:

    make ci

It runs a line per macro. The standard line runs the bench, coverage and
mutants on the 1.0 RTL and the patched 1.1 copy, and the fast and compact
lines their lock, design and bench. Each then runs synthesis and placement,
proves the placed netlist equal to the RTL, runs the early sign-off and
holds placement to the floorplan targets. The standard line then builds the
1.0 and 1.1 layouts, the spare base and the 1.5 change, with the island
tables, mappings, own checks of the base, the masks and the 1.5 netlist's
equivalence; a fourth line runs the 1.5 copy's function and mutants. It
took 1,246 s from a clean clone of 852dfca (r33).

| target | what it does |
|---|---|
| `make gds`, `eco-layout`, `fast-gds`, `compact-gds` | a layout to GDS, 1.0 in about 3 minutes (the 1.1 ECO on it in about 1 more), fast in about 6, compact in about 3 |
| `make signoff` | every macro, the spare base and the 1.5 change from a clean checkout at the release bars, five lines side by side, with every own check, the 1.0 hash and the views held |
| `make signoff-fast`, `signoff-compact`, `signoff-spare`, `signoff-metal`, `signoff-1.0` | one alone (1.0 as r17 ran it) |
| `make spare-layout`, `spare-islands`, `check-spare-mapping`, `spare-picture` | the spare base on the 1.1 layout, its island table and spare list, the reference mapping, its picture |
| `make metal-layout`, `metal-islands`, `check-metal-mapping`, `metal-layers`, `metal-picture` | the 1.5 change on the base, its tables, mapping, mask list and picture |
| `make handoff`, `eco-`, `fast-`, `compact-`, `spare-`, `metal-handoff` | GDS, LEF, Liberty at SS, TT and FF, netlist, SPEF, SDC per mode and pin table, in the macro's build folder |
| `make update-views`, `update-eco-views` and the like | copy them into the committed views (`check-fast-views` and the like hold these to 1.0's or 1.1's abstract and pin table) |
| `make bench`, `eco-bench` | the bench in Verilator on 1.0 or on the patched copy |
| `make project-checks`, `eco-`, `fast-`, `compact-`, `spare-`, `metal-project-checks` | the own checks on a layout ([doc/checks.rst](doc/checks.rst)) |

The project needs the machine's `signoff` command, which is its sign-off;
only its SIGNOFF PASS signs the block off. Synthesis, placement and routing,
simulation and equivalence run on the team's tools, whose versions and
roles are listed in [tools/README.rst](tools/README.rst). Open tools
(OpenROAD, KLayout, Verilator) draw the pictures, merge the GDS and run the
sign-off checks. `build/` holds every result and is never committed.

## Contents

| folder | contents |
|---|---|
| `rtl/` | the slice's Verilog (release 1.0, locked) |
| `sim/`, `model/`, `tb/`, `tests/` | SRAM and clock-gate models, reference model, testbench, reset X check, scan shift bench, test cases |
| `constraints/` | SDC by mode, clock and interface |
| `flow/` | layout scripts, the 1.1 ECO stage, the spare stage and the metal stage |
| `scripts/` | the project's own checks |
| `signoff/` | sign-off configurations and locked limits |
| `views/` | the committed 1.0 views |
| `eco/`, `fast/`, `compact/`, `spare/`, `metal/` | each later macro's patches or design description, constraints, settings and views (`grades.mk` has the rules that fast and compact share) |
| `doc/` | specification, interface, design review, checks, integration, release notes |
| `runs/` | the run table and a record of each run that decided something |
| `tools/` | everything that names the team's tools |
