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

Figures from commit `ff39d9e`: sign-off run r09 (the sign-off command on the
routed layout) and the project's own checks on the same layout (run r08).
Runs are listed in [runs/README.rst](runs/README.rst).

| target | limit | measured | run |
|---|---|---|---|
| setup, `func` at 941 ps, SS, 5% OCV, 28 ps uncertainty | >= 0 | +32.8 ps | r09 |
| hold, `func`, FF, 10 ps uncertainty | >= 0 | +7.6 ps | r09 |
| setup and hold, `shift` at 4.0 ns, SS and FF | >= 0 | +1,549 ps, +7.6 ps | r09 |
| throughput, four-vector groups per 1,000 cycles | >= 990 | 1000 | r09 (bench) |
| clock insertion delay at SS, SRAM pins included | <= 350 ps | 134 to 212 ps | r08 |
| clock skew at SS, SRAM pins included | <= 80 ps | 77.6 ps | r08 |
| static IR drop per rail, 1.5 mW per SRAM | <= 3% | VDD 1.17%, VSS 1.30% | r07, r09 |
| SLVT share of cells | <= 32% | 7.9% | r08 |
| outline, north edge to height | 2:1 | 164.214 x 82.080 um (2.001) | r08 |
| utilization at the floorplan (routed) | 53% | 53.1% (57.0%) | r08, r09 |
| pins: west and east at identical offsets, nothing south | | 372 pairs identical, 0 south | r08 |
| signal routing layers | M1 to M7 | M2 to M7 | r09 |
| Liberty port arcs against the extracted macro, SS/TT/FF | <= 10 ps | 0.9 ps worst | r08 |
| two abutted slices, east to west, models only, every corner | >= 0 | setup +354 ps, hold +96 ps | r08 |
| DRC, LVS, routing, antenna | clean | 0 violations | r09 |
| size | about 50,000 cells | 30,192 cells, 6,835 flops, 16 lanes | r09 |
| power at TT, bench workload | | 87.4 mW (SRAMs 58.9 mW) | r09 |

Every figure that depends on the SRAMs rests on the kit's typical-only SRAM
model with a 10% derate, and is an estimate.

## Status

RTL and outline are frozen at commit `6a9bfa3` (core 162.162 x 81.540 um,
die 164.214 x 82.080 um); later RTL changes need a reason from a report, a
review or a failing test.

Closed:

- Full-size RTL, reference model and testbench; nine bench runs pass, with
  100% line and branch coverage and 29 of 30 and 17 of 20 mutants caught.
- Floorplan, power grid, scan (sixteen chains), clock tree, routing and GDS
  from `make gds`.
- The sign-off command passes every check on the routed layout in both modes
  at every corner (run r09), apart from `record`, which needs the committed
  record of a `--record` run.
- The project's own checks (`make project-checks`) all pass.

Open:

- The block is not signed off until one run gives SIGNOFF PASS; see
  `signoff/pending`.
- The SRAM's timing and power views are typical only, so every figure that
  rests on them is an estimate.
- Clock skew at SS is 77.6 ps against 80 ps, counted with the derates; the
  margin is small.

## Build and test

The test command, which CI runs through `.ci/run`:

    make ci

It checks the bench, coverage and mutants on the RTL, runs synthesis and
placement, proves the placed netlist equal to the RTL, runs the early
sign-off on the placed design, and holds the placement to the floorplan and
scan targets. It takes about ten minutes on four cores.

| target | what it does |
|---|---|
| `make gds` | synthesis, floorplan, placement, clock tree, routing, GDS (about 3 minutes) |
| `make signoff` | the whole sign-off from a clean checkout: layout, the sign-off command, the project's own checks, hand-off views |
| `make handoff` | GDS, abstract LEF, Liberty at SS, TT and FF, netlist, SPEF, SDC per mode and pin table in `build/handoff/` |
| `make bench` | the nine bench runs in Verilator |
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
