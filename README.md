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

## Targets and results

Figures from commit `ab6ab02`: sign-off run r11 (the sign-off command on the
routed layout, SIGNOFF PASS) and the project's own checks on the same layout.
Runs r13 and r14 rebuilt that layout from clean checkouts of commits
`e7fd323` and `d57791b`, with the later testbench and planted faults, and
gave the same figures with SIGNOFF PASS. Runs are listed in
[runs/README.rst](runs/README.rst).

| target | limit | measured | run |
|---|---|---|---|
| setup, `func` at 941 ps, SS, 5% OCV, 28 ps uncertainty | >= 0 | +32.8 ps | r11 |
| hold, `func`, FF, 10 ps uncertainty | >= 0 | +11.3 ps | r11 |
| setup and hold, `shift` at 4.0 ns, SS and FF | >= 0 | +1,548 ps, +11.3 ps | r11 |
| throughput, four-vector groups per 1,000 cycles, 8 credits, registered count | >= 990 | 1000 | r13 (bench) |
| clock insertion delay at SS, SRAM pins included | <= 350 ps | 134 to 212 ps | r11 (own check) |
| clock skew at SS, SRAM pins included, derates counted | <= 80 ps | 77.7 ps | r11 (own check) |
| static IR drop per rail, 1.5 mW per SRAM | <= 3% | VDD 1.18%, VSS 1.30% | r11 |
| SLVT share of cells | <= 32% | 7.6% | r11 (own check) |
| outline, north edge to height | 2:1 | 164.214 x 82.080 um (2.001) | r11 (own check) |
| utilization at the floorplan (routed) | 53% | 53.1% (57.4%) | r11 |
| pins: west and east at identical offsets, nothing south | | 372 pairs identical, 0 south | r11 (own check) |
| signal routing layers | M1 to M7 | M2 to M7 | r11 |
| Liberty port arcs against the extracted macro, SS/TT/FF | <= 10 ps | 0.9 ps worst | r11 (own check) |
| two abutted slices, east to west, models only, every corner | >= 0 | setup +354 ps, hold +105 ps | r11 (own check) |
| DRC, LVS, routing | clean | 0 violations (the kit has no antenna rules) | r11 |
| size | about 30,000 cells at 16 lanes (limit 60,000) | 30,192 cells, 6,835 flops, 16 lanes | r11 |
| power at TT, bench workload | | 87.5 mW (SRAMs 58.9 mW) | r11 |

Every figure that depends on the SRAMs rests on the kit's typical-only SRAM
model with a 10% derate, and is an estimate.

## Status

**Signed off:** the sign-off command gave SIGNOFF PASS on the routed layout
of commit `ab6ab02` (run r11). `make signoff` from a clean checkout of commit
`d57791b` rebuilt the same layout, passed the sign-off command against the
committed record with the extended testbench and eight planted faults caught,
passed every project check and wrote the hand-off views (run r14). RTL and outline are frozen at commit
`6a9bfa3` (core 162.162 x 81.540 um, die 164.214 x 82.080 um); later RTL
changes need a reason from a report, a review or a failing test, and the
second review of the plan needed none.

Closed:

- Full-size RTL, reference model and testbench: ten bench runs pass, with
  100% line and branch coverage; 29 of 30 mutants and 19 of 20 control
  mutants are caught (r13).
- The plan's review findings R1 to R14, each with its covering run
  ([doc/design_review.rst](doc/design_review.rst)). The controller needs
  8 credits, not the plan's 4 (R12).
- Floorplan, power grid, scan (sixteen chains), clock tree, routing, ECO and
  GDS from `make gds`; hand-off views from `make handoff`.
- Every sign-off check in both modes at SS, TT and FF, and every project
  check (`make project-checks`, listed in [doc/checks.rst](doc/checks.rst)).
- Eight planted faults (RTL, model, reset check, netlist, SPEF, chain report
  and DEF damage) each make the bench or their own check fail, on every full
  sign-off run (r14).

Open, and weaknesses that the checks pass with little margin:

- The SRAM's timing and power views are typical only; every figure through
  the SRAMs is an estimate with a 10% derate.
- Clock skew counted with the derates is 77.7 ps against 80 ps.
- Global route leaves 5 gcell edges in the fill band one track over the
  router's derated capacity; detailed routing is clean.
- DRC runs on 36 of the die's 153 windows, as the sign-off command samples
  them; four more draws of 36 (seeds 2 to 5, run r13) were clean too, and
  their overlap was not measured. LVS traces metal to pins, since the kit
  has no LVS deck.
- The design holds 30,192 cells against the planned 50,000: the lane count
  is already sixteen, the top of its range, and is not a parameter.
- Two mutants survive: one bank's operand clock gate forced open by its
  enable or its override. They change power only, and the bench sees only
  the ports.
- The Liberty-arc, abutment and port-structure checks were seen to fail by
  hand only; they have no planted fault.

## Build and test

The test command, which CI runs through `.ci/run`:

    make ci

It checks the bench, coverage and mutants on the RTL, runs synthesis and
placement, proves the placed netlist equal to the RTL, runs the early
sign-off on the placed design, and holds the placement to the floorplan and
scan targets. It takes about ten minutes on four cores.

| target | what it does |
|---|---|
| `make gds` | synthesis, floorplan, placement, clock tree, routing, ECO, GDS (about 3 minutes) |
| `make signoff` | the whole sign-off from a clean checkout: layout, the sign-off command, the project's own checks, hand-off views |
| `make handoff` | GDS, abstract LEF, Liberty at SS, TT and FF, netlist, SPEF, SDC per mode and pin table in `build/handoff/` |
| `make bench` | the ten bench runs in Verilator |
| `make project-checks` | the project's own checks: floorplan and scan targets, clock tree, thresholds, port structure, scan shift, Liberty arcs, abutment, reset X check |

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
| `doc/` | specification, interface, design review, integration notes |
| `runs/` | the run table and a record of each run that decided something |
| `tools/` | everything that names the team's tools |
