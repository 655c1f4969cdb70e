# Hippocampus-MDP slice

`mdp_slice` is one 128-bit column of the INT8 multi-vector dot-product
engine in the server processor's matrix unit. Four slices abut west to east
to form a unit, and the chip holds 64 of them. A slice takes commands from
the west and operands from the north, sums four signed or unsigned INT8
products per 32-bit lane into INT32 accumulator rows held in eight 64x64
two-port SRAMs, and returns rows and queue credits to the north. It issues one
four-vector group (64 multiplies, 16 accumulations) per cycle at 1.0625 GHz
(941 ps) on ASAP7. The command stream and the L2 fill-return bus pass through
with one register stage.

![routed slice](doc/images/mdp_slice_routed.png)

## Release 1.0

Release 1.0 is signed off: `make signoff` from a clean checkout of the
release commit, tagged `v1.0`, gave SIGNOFF PASS with every check of the
sign-off command, both goals, twelve planted faults caught and the committed
views held to the rebuilt ones, and passed every project check (run r17).
[doc/release_notes.rst](doc/release_notes.rst) lists what the release holds,
its known limits and what was not run.

## Targets and results

The layout of commit `8e2fd3c` is the release layout. Its figures come from
run r16 (the sign-off command with `--record` on that layout, and the
project's own checks), and run r17 gave the same figures from a clean
checkout of the release commit `3cc5957`. Later commits leave the layout
byte-identical, and run r18 signed off main at `9fcda5f` with the same
figures. Runs are listed in
[runs/README.rst](runs/README.rst).

| target | limit | measured | run |
|---|---|---|---|
| setup, `func` at 941 ps, SS, 5% OCV, 28 ps uncertainty | >= 0 | +31.5 ps | r16 |
| hold, `func`, FF, 10 ps uncertainty | >= 0 | +12.5 ps | r16 |
| setup and hold, `shift` at 4.0 ns, SS and FF | >= 0 | +1,531 ps, +12.5 ps | r16 |
| throughput, four-vector groups per 1,000 cycles, 8 credits, registered count | >= 990 | 1000 | r16 (bench) |
| die area, frozen outline | 13,478 to 13,479 um2 | 13,478.7 um2 (164.214 x 82.080 um) | r16 |
| clock insertion delay at SS, SRAM pins included | <= 350 ps | 149.4 to 211.2 ps | r16 (own check) |
| clock skew at SS, SRAM pins included, derates counted | <= 80 ps | 61.8 ps | r16 (own check) |
| static IR drop per rail, 1.5 mW per SRAM | <= 3% | VDD 1.25%, VSS 1.23% | r16 |
| SLVT share of cells | <= 32% | 6.4% | r16 (own check) |
| outline, north edge to height | 2:1 | 2.001 | r16 (own check) |
| utilization at the floorplan (routed) | 53% | 53.3% (57.6%) | r16 |
| pins: west and east at identical offsets, nothing south | | 372 pairs identical, 0 south | r16 (own check) |
| signal routing layers | M1 to M7 | M2 to M7 | r16 |
| Liberty port arcs against the extracted macro, SS/TT/FF | <= 10 ps | 1.1 ps worst | r16 (own check) |
| two abutted slices, east to west, models only, every corner | >= 0 | setup +364.7 ps, hold +107.6 ps | r16 (own check) |
| hand-off views as the chip reads them | | 59 items pass | r16 (own check) |
| DRC, LVS, routing | clean | 0 violations (the kit has no antenna rules) | r16 |
| size | about 30,000 cells at 16 lanes (limit 60,000) | 30,192 cells after synthesis, 6,835 flops, 16 lanes | r16 |
| power at TT, bench workload | | 87.5 mW (SRAMs 58.9 mW) | r16 |
| coverage, mutants | | 100% lines and branches; 29 of 30 and 19 of 20 caught | r16 |

Every figure that depends on the SRAMs rests on the kit's typical-only SRAM
model with a 10% derate, and is an estimate.

## Status

RTL and outline are frozen at commit `6a9bfa3` (die 164.214 x 82.080 um);
later RTL changes need a reason from a report, a review or a failing test,
and none has had one. The core has since given one row to the south margin
(162.162 x 81.270 um), inside the frozen die.

Closed:

- Full-size RTL, reference model and testbench: ten bench runs pass, with
  100% line and branch coverage; 29 of 30 mutants and 19 of 20 control
  mutants are caught.
- The plan's review findings R1 to R14, each with its covering run
  ([doc/design_review.rst](doc/design_review.rst)). The controller needs
  8 credits, not the plan's 4 (R12).
- Floorplan, power grid, scan (sixteen chains), clock tree, routing, ECO and
  GDS from `make gds`; hand-off views from `make handoff`, with the abstract,
  the models and the pin table committed in `views/` and held to the rebuilt
  ones by every sign-off run.
- Every sign-off check in both modes at SS, TT and FF, under the final
  limits (60,000 cells, die area goal), and every project check (`make
  project-checks`, listed in [doc/checks.rst](doc/checks.rst)).
- Twelve planted faults, one or more for the bench, the model, the reset
  check and each own check of the layout and the views, each caught on every
  full sign-off run (r16).
- Clock skew 61.8 ps, down from 77.7 ps, with the SRAM clocks at the middle
  of the register arrivals, which the SRAM paths allow (r16).
- No shape of the layout lies outside the die (r16).
- Integration notes for the chip team, read from the views
  ([doc/integration.rst](doc/integration.rst)).

Open, and weaknesses that the checks pass with little margin:

- The SRAM's timing and power views are typical only; every figure through
  the SRAMs is an estimate with a 10% derate.
- DRC runs on 36 of the die's 153 windows, as the sign-off command samples
  them. Six further draws on the release layout (seeds 2 to 7) were clean,
  but the report does not name its windows, so how much of the die the seven
  draws covered together is not known (r17, r18). LVS traces metal to pins, since the kit has no LVS deck.
- Global route leaves 2 gcell edges over an SRAM one track over the router's
  derated capacity; detailed routing is clean (r16).
- The sign-off command's RTL check proves 21,902 of 22,144 compare points and
  leaves 242 dot-product registers to 20,000 random cycles; the placed
  netlist is proved equal to the RTL by the equivalence run of `make ci`.
- The router's timer reads two adder cells about 13 ps slower than
  OpenROAD's once a case analysis is set, so one accumulator path read
  +5.9 ps at SS with the func constraints, against +32.3 ps with the flow's
  constraints and at least +31.5 ps in sign-off (r16; tools/README.rst).
  The flow sets no case analysis, and sign-off times with OpenROAD.
- Two mutants survive: one bank's operand clock gate forced open by its
  enable or its override. They change power only, and the bench sees only
  the ports.
- The lane count is sixteen and not a parameter; an eight-lane slice would
  be a derivative with another issue rule.
- No flat timing of two abutted netlists with their SPEF; the abutment check
  uses the Liberty models.

## Build and test

The test command, which CI runs through `.ci/run`:

    make ci

It checks the bench, coverage and mutants on the RTL, runs synthesis and
placement, proves the placed netlist equal to the RTL, runs the early
sign-off on the placed design, and holds the placement to the floorplan and
scan targets. It took about six minutes on four cores from a clean clone (3887df9).

| target | what it does |
|---|---|
| `make gds` | synthesis, floorplan, placement, clock tree, routing, ECO, GDS (about 3 minutes) |
| `make signoff` | the whole sign-off from a clean checkout: layout, the sign-off command, the project's own checks, hand-off views |
| `make handoff` | GDS, abstract LEF, Liberty at SS, TT and FF, netlist, SPEF, SDC per mode and pin table in `build/handoff/` |
| `make update-views` | copies the abstract, the models and the pin table into `views/` after a layout change |
| `make bench` | the ten bench runs in Verilator |
| `make project-checks` | the project's own checks: floorplan and scan targets, clock tree, thresholds, port structure, scan shift, Liberty arcs, abutment, views as the chip reads them, reset X check |

The project needs the machine's `signoff` command, which is its sign-off;
only its SIGNOFF PASS signs the block off. Synthesis, placement and routing,
simulation and equivalence run on the team's tools, whose versions and
roles are listed in [tools/README.rst](tools/README.rst). Open tools
(OpenROAD, KLayout, Verilator) draw the pictures, merge the GDS and run the
sign-off checks. `build/` holds every result and is never committed.

## Contents

| folder | contents |
|---|---|
| `rtl/` | the Verilog of the slice, one module per file |
| `sim/` | simulation models of the SRAM and the clock-gate cell |
| `model/` | the reference model and its known-answer run |
| `tb/`, `tests/` | the testbench, the reset X check, the scan shift bench, test cases |
| `constraints/` | SDC by mode, clock and interface |
| `flow/` | floorplan, power grid, scan, placement, clock tree, routing, views |
| `scripts/` | the project's own checks |
| `signoff/` | sign-off configuration, locked limits, open items |
| `views/` | the committed hand-off views: abstract LEF, Liberty at SS, TT and FF, pin table (generated by `make update-views`) |
| `doc/` | specification, interface, design review, integration notes |
| `runs/` | the run table and a record of each run that decided something |
| `tools/` | everything that names the team's tools |
